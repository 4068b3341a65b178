Routed lane
===========

``read_lane`` was taken from its placed database through the clock tree, routing, fill and GDS (``make lane-final lane-gds``, 8 threads), and then through the whole sign-off run on ``1_synth.v``, ``6_final.odb`` and ``6_final.gds``.
Timing below is with 5% on-chip variation, the aged derates and extracted parasitics after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast (ns)
     - hold WNS slow / fast (ns)
     - cells
     - utilization
   * - placed, ideal clocks
     - +0.562 / +1.273
     - -0.261 / -0.104
     - 17,162
     - 57.7%
   * - clock tree, repaired
     - +0.219 / +1.207
     - +0.143 / +0.050
     - 18,009
     - 59.4%
   * - global route, repaired
     - +0.008 / +1.222
     - +0.149 / +0.050
     - 18,081
     - 59.5%
   * - routed, extracted
     - +0.281 / +1.242
     - +0.139 / +0.034
     - 18,101
     - 59.5%
   * - sign-off (slow / typical / fast)
     - +0.290 / +0.924 / +1.261
     - +0.156 / +0.082 / +0.034
     -
     -

Global routing ended with no overflow (Metal2 57%, Metal3 43%, Metal4 19%, Metal5 5% used), and detailed routing with no violation after two antenna rounds (14 diodes, then 6).

Clock tree
----------

The SRAM clock pins are taken off ``clk`` before the tree is built, and each SRAM is then fed by its own buffer from the tree net that puts it about 0.7 ns ahead of the registers:

::

   cts: u_store/g_bank\[0\].u_sram/u_macro clock at 0.902 ns slow, 0.692 ns ahead of the registers
   cts: u_store/g_bank\[1\].u_sram/u_macro clock at 0.914 ns slow, 0.680 ns ahead of the registers
   cts: CLOCK_TRUNK on 234 nets
   [INFO RSZ-0032] Inserted 132 hold buffers.

Every one of the 76 switching inputs of each SRAM meets hold without its own delay cell, the worst at +0.07 ns (``g_bank[1]`` ``A_DIN[37]``).
The library's hold times at these slews are 0.6 to 0.85 ns rather than the 1.15 to 1.25 ns that the review's R9 budgeted, so the delay-cell budget was not spent.

The first global route stopped with ``Signal 11 ... est::MakeWireParasitics::layerRC``, because the trunk rule named only Metal4 and Metal5.
The clock tree stage now adds Metal1 to Metal3 to the rule at their minimum width, so that the short pin escapes have a rule.

Trunks
------

``make lane-trunks`` reports ``trunks: 234 nets, 1420 segments, 2800 vias``: 495 segments on Metal4 (10,902 um) and 344 on Metal5 (9,936 um), all at least 0.40 um wide.
581 short segments on Metal2 and Metal3 (1,816 um, about 8% of the trunk length, the longest 16 um) are pin escapes within 20 um of a pin of their own net, since every clock pin is on Metal1.
The report fails on a lower-layer segment farther from a pin, and on a database with one 0.20 um Metal4 segment added to ``clk`` (``make lane-trunks-fails``).
Whether the pin escapes meet the requirement that trunks above the leaf level lie on Metal4 and Metal5 is listed as an open question in the closing of this run.

Sign-off
--------

The whole run passed every check of the lane.
Its figures include a clock latency of 1.48 ns, a skew of 0.39 ns, a port skew of 0.22 ns and a static drop of 0.08% with the supplies fed over the lane's TopMetal1 pins.
The run that writes ``runs/signoff.csv`` is ``signoff run signoff/read_lane.toml --record``.



Second pass
-----------

The lane was routed again in the next session, from the same stages under their new names (``hold_shift.tcl``, ``global_route.tcl``, ``detail_route.tcl``, ``finish.tcl``, ``final_timing.tcl``, ``routed_views.tcl``), after the scan stitching began to end every chain on a register with a reset.
``signoff run signoff/read_lane.toml --record`` passed every check again (run R2), on the GDS that the top's run reads:

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - setup slack, slow
     - +0.290 ns
     - +0.269 ns
   * - hold slack, fast
     - +0.034 ns
     - +0.035 ns
   * - clock latency, skew
     - 1.48 ns, 0.39 ns
     - 1.48 ns, 0.38 ns
   * - static IR drop
     - 0.08%
     - 0.08%
   * - cell area
     - 290,533 um2
     - 290,516 um2

The routed view session gives a mean register arrival of 1.289 ns at the slow corner, 0.832 ns at the typical and 0.581 ns at the fast one, with ``clk`` driven ideally; the sign-off figure of 1.48 ns counts the SDC's driving cell on ``clk``.

Third pass (run R3)
-------------------

The four-state reset run on the routed top (run T0) found each lane's chain 3 ending on ``down_data[16]``: a register with a reset, but one that loads the down bus in every cycle and so takes the unknown value of the top's write-copy registers, which have no reset.
``scan_stitch.tcl`` now ends each chain on a quiet register, one whose D input reads, through logic and other registers, only registers with a reset (no input port, no SRAM, no register without a reset).
The lane's 2,155 scan registers include 790 quiet ones; the four chains now end on ``u_store/g_time[61].value[6]``, ``u_store/tick[6]``, ``u_store/g_time[22].value[1]`` and ``u_detector_even/survivor_one[0]``.
With this lane's netlist and the T0 top's, ``make reset-xcheck-routed`` prints ``XCHECK PASS: every control output and handshake is known after reset``.

The lane was routed again from global placement (``make lane-final lane-gds lane-routed-views``, 6 threads), and ``signoff run signoff/read_lane.toml --record`` passed every check (run R3, 7 min 40 s):

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup slack, slow
     - +0.269 ns
     - +0.312 ns
   * - hold slack, fast
     - +0.035 ns
     - +0.032 ns
   * - clock latency, skew
     - 1.48 ns, 0.38 ns
     - 1.49 ns, 0.39 ns
   * - static IR drop
     - 0.08%
     - 0.08%
   * - cell area
     - 290,516 um2
     - 290,538 um2

The routed view session gives a mean register arrival of 1.292 ns at the slow corner (1.289 ns in R2).
The abstract is the same as R2's, pin for pin, so the top's placement stands on it.

Fourth pass (run R4)
--------------------

The sign-off run times the slow corner with maximum RC and the fast one with minimum RC, and on this kit that is the nominal extraction with its capacitance scaled by 1.12 and 0.88 (the top's run T1 showed it; see :doc:`top_routed`).
From R4 on, every estimate of the flow from the clock tree on takes those factors (``load_corners.tcl``), and ``corner_spef.tcl`` writes the final extraction at each corner (``6_final_slow.spef``, ``6_final_fast.spef``), which the final reports, the routed views and flat timing read.
The lane was routed again from its clock tree (``make lane-gds lane-routed-views lane-views``, 8 threads, about 8 minutes), and a second time from global routing after a change to ``global_route.tcl`` that leaves the lane's settings as they were; the second run gave the same figures.
``signoff run signoff/read_lane.toml --record`` passed every check both times (run R4):

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - setup slack, slow
     - +0.312 ns
     - +0.225 ns
   * - hold slack, fast
     - +0.032 ns
     - +0.009 ns
   * - clock latency, skew
     - 1.49 ns, 0.39 ns
     - 1.56 ns, 0.29 ns
   * - static IR drop
     - 0.08%
     - 0.08%
   * - cell area
     - 290,538 um2
     - 290,366 um2

The flow's own final report of R4 reads +0.185 ns of setup at slow and +0.011 ns of hold at fast on the corner extractions, against +0.225 ns and +0.009 ns at sign-off.
Hold at fast has 9 ps to spare; the repair on the global routes left +0.050 ns there, and detailed routing took 39 ps of it.
The routed view session gives a mean register arrival of 1.375 ns at the slow corner (1.292 ns in R3), since the view now reads the slow extraction.

In the session of runs T4 to T6 the lane was rebuilt twice from global placement, because ``scan_stitch.tcl`` and then ``detail_place.tcl`` changed in ways that leave the lane's settings as they were (the port-buffer move is off at both levels).
Both rebuilds gave R4's figures in the flow's final report, and ``signoff run signoff/read_lane.toml --record`` on the second passed every check with the same figures as R4 (setup +0.225 ns at slow, hold +0.009 ns at fast, IR drop 0.08%), so ``runs/signoff.csv`` did not change.

Fifth pass (run R5)
-------------------

R4's trunk report failed on 4 segments of ``clknet_4_6_0_clk_regs`` on Metal3 at (536, 569), 8 um and more from the net's pins.
There the trunk's Metal4 wire steps 1.44 um sideways round the via stack that joins the Metal1 rails to a VDD strap on TopMetal1, and the net's guide at that place holds Metal4 alone.
The router made the step on Metal3, off the guide:

::

   trunks: clknet_4_6_0_clk_regs has a segment on Metal3 at 536.06 569.00
   trunks: clknet_4_6_0_clk_regs has a segment on Metal3 at 537.02 569.00
   trunks: clknet_4_6_0_clk_regs has a segment on Metal3 at 535.58 568.58
   trunks: clknet_4_6_0_clk_regs has a segment on Metal3 at 536.06 568.58

With ``TRUNK_STRAY_REROUTE = 1`` (lane only), the route stage looks for such segments after the antenna rounds, in the same session.
A net that has one gets a guide on the trunk layer of the segment's direction (Metal5 for a Metal3 step) over each guide box that the segment lies in, loses its wires, and is routed again.
Obstructions over the segments were tried first, on the lane's global routes as T17 rebuilt them (R4's, 7 threads): the router made the step on Metal3 again beside them, so a router call does not honour obstructions made after an earlier call in the same session.
With the guide, one round took the step to Metal5 and left every other trunk as it was.
A trial of the same step on a database read back from disk also rerouted 4 other clock nets, which then needed the step themselves, so the step is kept inside the route stage's session.

Run R5 is the lane of the release run T18 (``make signoff`` in a fresh clone of ``1816423``, 8 threads):

::

   route: detailed route in 249 s
   route: 4 trunk segments off the trunk layers on clknet_4_6_0_clk_regs, 4 guides added, drawn anew
   route: detailed route and 2 rounds of antenna repair in 505 s
   trunks: 237 nets, 1464 segments, 2832 vias
   trunks: 570 pin escapes below Metal4, 1772.5 um
   trunks: every segment on Metal4 and Metal5 at double width or more

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow
     - +0.225 ns
     - +0.225 ns
   * - hold slack, fast
     - +0.009 ns
     - +0.010 ns
   * - clock latency, skew
     - 1.56 ns, 0.29 ns
     - 1.56 ns, 0.29 ns
   * - trunk segments off Metal4 and Metal5 away from a pin
     - 4
     - 0
   * - wire length
     - 863,347 um
     - 863,353 um
   * - mean register arrival, slow view
     - 1.375 ns
     - 1.376 ns

The top built on R5's views in T18 has the same DEF and netlist as T17's, which was built on R4's.
The picture ``lane_routed.png`` is R5, streamed from its GDS.

Run R6 is the lane of the release run T21 (``make signoff`` in a fresh clone of ``15e8ab6``, 8 threads), the first on the final RTL with its 17 spare groups, sized again at 56% with them.
Its core is 994.56 x 1,009.26 um, one 11.34 um taller than R5's, and ``signoff run --record`` on its files gives SIGNOFF PASS with setup +0.267 ns at slow, hold +0.019 ns at fast, 0.06% of IR drop, clock latency 1.46 ns and skew 0.35 ns.

::

   floorplan: spare cells 2653 um2 of the cells
   floorplan: cells 260419 um2, macros 300205 um2, core 994.56 x 1009.26 um, utilization 55.9%
   spare cells: 17 groups of 12 cells, 2653 um2, grid pitch 197.6 um over 17 free sites
   trunks: 541 pin escapes below Metal4, 1621.3 um
   trunks: every segment on Metal4 and Metal5 at double width or more
