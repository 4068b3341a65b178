Release 2.0 trial at placement
==============================

The 125 MHz grade was planned from release 1.1's routed levels timed again with ``clk`` at 8.0 ns (run H0), then synthesized and placed at 8.0 ns five times (runs H1 to H5) with scan flops, clock gates, 5% OCV, the aged derates and uncertainty, each time with the grade's patch as it then stood (``make grade-top-place``).
The top is placed on the placed lane's abstract and timing view, with an ideal clock at the lane's pins.

Each placed figure is given twice.
"Flow" is the placement stage's own report, with the platform's nominal wire capacitance, as release 1.0's placed figures were.
"Sign-off RC" is the same database timed with the slow corner's wire capacitance scaled by 1.12, as every stage from the clock tree on and sign-off time it (``load_corners.tcl``).
From H3 on both give each SRAM's clock pin the advance that its tree builds (0.69 ns in the lane, 0.51 ns at the top), as the placement stage does.

Release 1.1 at 8.0 ns (H0)
--------------------------

Release 1.0's routed lane, timed with the old 6.5 ns port budget at 8.0 ns, misses by 0.43 ns, and only on port paths (``scan_in`` into the copy store's time-out counters, ``wc_data`` into the down bus registers, ``adc_data`` into the input registers, ``rst_n``).
The lane's own part of a port path is one buffer and a register, so the budget was derived again (5.8 ns for the top, 1.94 ns for the lane), after which the same paths keep the +0.26 ns that they had at 8.695 ns.
Its worst register paths are the equalizer's (+0.30 ns from a tap register to ``early_sum_odd``, +0.44 ns from ``history``), and the detectors' add-compare-select loop keeps +3.47 ns.

The routed top misses by 0.335 ns on ``fmt_data`` into the formatter beat's ID check, where four hold delay cells stand before a 16-bit comparison:

::

   3.500    6.529 v input external delay
   0.649    7.182 v hold14199/X (sg13g2_dlygate4sd3_1)
   0.676    7.858 v hold13735/X (sg13g2_dlygate4sd3_1)
   0.660    9.135 ^ u_write_distributor/hold13752/X (sg13g2_dlygate4sd3_1)
   0.812   10.159 v u_write_distributor/hold13753/X (sg13g2_dlygate4sd3_1)
           10.253   data arrival time
           -0.335   slack (VIOLATED)

It also misses by 0.144 ns from each lane's ``vf_valid`` through the rewrite buffer's commit (2.7 ns) and the header bypass into the order list of ``u_rewrite_output`` (3.5 ns), 560 endpoints in all.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - run
     - change
     - report that asked for it
   * - H1
     - ``clk`` at 8.0 ns, lane port budget 5.8 ns; ``fmt_id`` held with the beat and compared after the register; the header bypass of ``u_rewrite_output`` removed (one cycle on the verify path)
     - H0's port paths, ``fmt_data`` to ``hold_id_match`` and ``vf_valid`` to ``order_area``
   * - H2
     - equalizer sum in carry-save form, added in the second stage; verdict beats counted a cycle later; order entry written past the tail whatever ``rw_ready``; ring mode worked out for both values of ``rw_ready``; placement sizing with a setup margin
     - H1: equalizer ``history`` to ``late_sum_even`` -0.090 ns; ``vf_kind`` to ``lane_counters`` -0.231 ns; ``rw_ready`` to ``ring_mode`` -0.203 ns and to ``order_area`` -0.004 ns
   * - H3
     - SRAM clock advance at placement; a block's last beat counted without the first beat's room and ID checks; the commit's room compared from the held count alone
     - H2: the placement repair stopped at the 128 SRAM reads that no repair can shorten; ``copies_held`` to ``copies_held`` -0.331 ns
   * - H4
     - header queue entries written by their distance from the tail; the stalled ring term without its adder; lane sizing margin 0.7 ns
     - H3: ``vf_valid`` to ``ring_mode`` +0.332 ns; lane ``byte_first`` to ``u_compare/burst`` +0.291 ns
   * - H5
     - top sizing margin 1.0 ns
     - H4: ``vf_valid`` to the header queue +0.397 ns

Every change of H1 to H4 passed the 12 runs of the locked testbench at ``+period_ns=8.0`` and 8.695, with a worst verify latency of 49 cycles (``gaps``) against 48 in release 1.1.

Results
-------

.. list-table:: worst placed slack at slow (ns)
   :header-rows: 1

   * - run
     - lane, flow
     - lane, sign-off RC
     - top, flow
     - top, sign-off RC
     - top through lane pins, sign-off RC
   * - H1
     - +0.169
     - -0.090
     - -0.037
     - -0.231
     - -0.231
   * - H2
     - +0.263
     - +0.261
     - -0.059
     - -0.331
     - +0.402
   * - H3
     - +0.583
     - +0.291
     - +0.586
     - +0.332
     - +0.332
   * - H4
     - +0.723
     - +0.606
     - +0.675
     - +0.397
     - +0.397
   * - H5
     - as H4
     - as H4
     - +0.775
     - +0.639
     - +0.639

H5 ends the trial.
The lane has +0.606 ns at slow with sign-off's wire capacitance (``byte_first`` into ``u_store/head_opening``), and the equalizer +0.78 ns.
The top's worst path, +0.639 ns, runs from ``u_lane1/vf_data`` into the header queue.
Both meet the margins that release 1.0 lost between placement and sign-off, +0.3 ns in the lane and +0.6 ns through the lanes' pins, by either measure.

.. list-table:: SRAM paths of H5 at slow, sign-off RC, with the advance (ns)
   :header-rows: 1

   * - level
     - read into ``read_data``
     - address
     - data in
     - enables (``A_MEN``, ``A_WEN``, ``A_REN``)
   * - lane, both SRAMs
     - +0.951
     - +3.257
     - +5.412
     - +2.457
   * - top, both SRAMs
     - +0.774
     - +2.002
     - +1.334
     - +1.301

The reads keep what the corrected derivation gives (+0.95 ns in the lane and +0.78 ns at the top), and the inputs, which lose the advance, keep more than a nanosecond.
SRAM input hold at fast needs the built tree and is given in the closure record.

Area
----

The lane's budget at 56% is 266,000 um2 of synthesized cells, about two rows above release 1.0 within the locked die-area goal.
The carry-save equalizer took the synthesized lane from 260,419 um2 (H1, the same as release 1.0) to 258,351 um2 (H2 to H5), so the floorplan came out one row shorter (266 rows, core 994.56 x 1,005.48 um, 55.9%).
Placed, the lane of H5 has 17,848 cells and 275,805 um2, 57.6% of the core with the SRAMs, against 57.7% in release 1.0.
The top's outline, pins and lane positions are release 1.0's.

Not run in the trial: clock trees, hold, routing and extracted timing, which are in the closure record.
The equalizer's unit testbench (``tb/unit/equalizer_tb.sv`` with ``golden_dsp.py`` vectors, seeds 1 to 5) reports the same 20 mismatches on release 1.1's equalizer and on the grade's, so it gives no verdict on either; the grade's outputs equal release 1.1's on every vector.
