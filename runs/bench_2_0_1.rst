Release 2.0.1: the bench
========================

Release 2.0 was SIGNOFF OPEN at both grade levels on ``mutants`` alone, 25 of 30 caught against the bar of 26, and four of the survivors lay in lines that the grade changed.
Release 2.0.1 adds checks to the existing runs of ``tb/reschen_raw_tb.sv``, each written from a behaviour that the interface chapter or the specification states, and no release's RTL, constraints or flow changes.
The testbench is shared by the five configurations, with release 1.1's register rule in its patch and release 2.0's verify latency budget and header cycle in the grade's.

Run M1 is the mutant draws and gate-level runs of the new bench on the built netlists of every release, from commit ``5bca544`` (the bench as released at ``a32ea83``, later commits change documents and patches' offsets only).
Each mutant draw is ``signoff run signoff/NAME.toml --only mutants -j 4 [--seed N]`` from the checkout, each in a folder of its own.

Survivors of the default draws
------------------------------

The default draws of release 2.0's bench left 5 survivors in ``read_lane``, 6 in ``read_lane_125``, 3 in ``reschen_raw`` and ``reschen_raw_eco1`` and 7 in ``reschen_raw_125``, 13 distinct mutants in all.
Eleven are now caught, each by a check that was first seen failing on it in the mutated design rebuilt with the new bench, and M1's mutant runs show each failing in its log (``mutants/runs/NUMBER.log.cmd``, the first error below), and two are listed in ``tb/pending``, in three rows under keys of the project's own.

.. list-table::
   :header-rows: 1

   * - mutant
     - configurations (number)
     - answer
     - first error on the mutant
   * - ``reset_sync``: ``test_mode`` stuck at 0 in the lane's reset bypass
     - ``read_lane`` (12), ``read_lane_125`` (12)
     - ``testmode``: a track whose comma reaches the pins at the first edge with ``rst_n`` high must be found (interface, Resets and Framing)
     - ``UNMATCHED 0 after a track from the first edge of rst_n high: register 11c reads 00000000, expected 00000001``
   * - ``copy_store``: ``start_pending`` inverted with ``time_stale``
     - ``read_lane`` (25), ``read_lane_125`` (25)
     - ``framing``: copy arrival sweep, a copy held at its block's start is assigned and no later copy is (interface, Copies and Verdicts)
     - ``lane 0 left a missed block's copy unassigned when its last beat came 41 cycles after the block's first sample pair, but assigned one that came 42 cycles after: 39:held 40:held 41:late 42:held 43:late 44:late``
   * - ``decoder_8b10b``: ``group_minus`` stuck at 1 in the choice of ``fits_plus``
     - ``read_lane`` (30), ``read_lane_125`` (32)
     - ``framing``: valid control groups at byte 0 that equal the copy's byte are not errored (interface, Framing)
     - ``control groups at byte 0: 1 headers of lane 0 never came, first id 013b``
   * - ``copy_store``: the slot comparison in the enable of slot 36's write-time gate stuck at 1 (control)
     - ``read_lane`` (99), ``read_lane_125`` (99)
     - ``equalizer``: two lone copies in slots 36 and 37 time out within their window (interface, Copies)
     - ``lone copy 023c of lane 0 timed out with DISTANCE 0 and returned 2022 cycles after its last beat``
   * - ``equalizer`` (grade): a sample bit inverted in a partial product of the carry-save sum
     - ``read_lane_125`` (1)
     - ``equalizer``: detector margins of two under a one-unit tap (interface, Equalizer and detector)
     - ``unexpected header: lane 1 id 01a6 data 000000000000667e last 0``
   * - ``decoder_8b10b``: bit 0 of the constant 27 in lane 3's ``control_seven``
     - ``reschen_raw`` (7), ``reschen_raw_eco1`` (7), ``reschen_raw_125`` (6)
     - ``framing``: as for ``group_minus``
     - ``header of lane 3: expected id 0147 data 0000000000000101 last 0, seen id 0145 data 0000000000000101 last 0``
   * - ``ahb_slave``: ``pending`` never reset
     - ``reschen_raw`` (18), ``reschen_raw_eco1`` (18), ``reschen_raw_125`` (18)
     - ``ahbreset``: a write driven through ``hresetn`` is taken once, in the first cycle after it, with its own data (interface, Resets)
     - ``THRESHOLD written across hresetn: register 110 reads 00000603, expected 00000205``
   * - ``copy_store``: ``refill_busy`` stuck at 0 in lane 1's refill request (control)
     - ``reschen_raw`` (94), ``reschen_raw_eco1`` (94), ``reschen_raw_125`` (96)
     - ``equalizer``: 36 time-outs released by a ``DISTANCE`` write return their first copy within 131 cycles (interface, Copies, and the specification's copy store)
     - ``lane 1 returned the first of 36 copies timed out by a lower DISTANCE 197 cycles after the write``
   * - ``write_distributor`` (grade): ``hold_valid & !register_take`` stuck at 1 in ``copy_done``
     - ``reschen_raw_125`` (11)
     - ``chanreset``: copies whose last beat meets a register beat on the down bus are each counted once (interface, Where requests meet and Registers)
     - ``COPIES_HELD reads 02021903 after copies met register beats, expected 02020203``
   * - ``rewrite_buffer`` (grade): ``area_release`` inverted for one area
     - ``reschen_raw_125`` (21)
     - ``chanreset``: lanes in step under stalls of ``rw_ready``, with data areas taken again while a block waits (interface, Rewrite stream)
     - ``data beat 3 of lane 3 id 0165: expected 4f6f9264a3c2b937, seen head 3 id 0165 data f3e9eedbf71d5fa5 last 0``
   * - ``rewrite_output`` (grade): the distance check of the header queue's load stuck at 1 (control)
     - ``reschen_raw_125`` (90)
     - ``chanreset``: the headers of lanes in step leave in lane order (interface, Rewrite stream); the lockstep read sweep of ``bridge`` catches it too, and M1's log of the mutant shows that run
     - ``header of lane 3: expected id 0165 data 0000000000000101 last 0, seen id 0164 data 0000000000000101 last 0`` (``chanreset``), ``header of lane 3: expected id 01a2 data 0000000000000101 last 0, seen id 01a1 data 0000000000000101 last 0`` (``bridge``, M1)
   * - ``sync_framer``: bit 1 of ``track_pairs`` stuck at 0 in its comparison with 5
     - ``read_lane`` (2), ``read_lane_125`` (2)
     - listed: the count takes only 0 to 5, for which the comparison is unchanged, and the tool's proof stopped undecided at 8 frames
     - none
   * - ``lane_counters`` (grade): bit 25 of a lane's ``FLAGGED`` stuck at 0
     - ``reschen_raw_125`` (12)
     - listed: the read-only count has no preset, write or saturation, and reaches bit 25 only after 33,554,432 flagged verdicts
     - none

The grade's four survivors in changed lines are the equalizer's partial product, ``copy_done``, ``FLAGGED`` bit 25 and the queue's load. Three are caught, and the fourth is a long counter's high bit.
Two earlier reasons for leaving a survivor did not hold (design review V5): ``refill_busy`` delays a run of time-outs by about three cycles a copy, and ``pending`` shows with an address phase driven through ``hresetn``.

Mutant draws
------------

Caught of 30 over all modules and of 20 in control logic, against bars of 26 and 14.
The release 2.0 bench's figures come from run H8 for the grade's default draws, from T24 and X4 for release 1.0's and 1.1's, and from the draws of that bench made at the start of this work for the others.

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - release 2.0's bench
     - new bench (M1)
     - survivors left
   * - ``read_lane``
     - default
     - 26, 19
     - 29, 20
     - 2
   * - ``read_lane``
     - seed 2
     - 23, 19
     - 27, 20
     - 13, 28, 29
   * - ``read_lane``
     - seed 3
     - 25, 17
     - 27, 19
     - 1, 23, 24, 103 (control)
   * - ``reschen_raw``
     - default
     - 28, 19
     - 30, 20
     - none
   * - ``reschen_raw_eco1``
     - default
     - 28, 19
     - 30, 20
     - none
   * - ``reschen_raw_eco1``
     - seed 2
     - 25, 16
     - 26, 18
     - 13, 26, 29, 30, 92 and 102 (control)
   * - ``reschen_raw_eco1``
     - seed 3
     - not drawn
     - 29, 18
     - 17, 101 and 109 (control)
   * - ``read_lane_125``
     - default
     - 25, 19
     - 29, 20
     - 2
   * - ``read_lane_125``
     - seed 2
     - 24, 17
     - 28, 19
     - 13, 26, 100 (control)
   * - ``read_lane_125``
     - seed 3
     - 26, 17
     - 29, 19
     - 23, 103 (control)
   * - ``reschen_raw_125``
     - default
     - 25, 18
     - 29, 20
     - 12
   * - ``reschen_raw_125``
     - seed 2
     - 24, 16
     - 25, 18
     - 5, 13, 26, 30, 31, 92 and 102 (control)
   * - ``reschen_raw_125``
     - seed 3
     - 29, 17
     - 29, 18
     - 17, 100 and 108 (control)

Every draw meets both bars with the new bench but one, the draw of ``reschen_raw_125`` with seed 2, which catches 25 of 30 over all modules against the bar of 26 (18 of 20 in control logic). That draw took 744 s, the others 148 to 531 s.
The seed draws' survivors that no check catches were each traced to a reason, given in the verification chapter's table of surviving mutants: a lost reset whose flop is written before it is read (``down_valid``, ``vf_data``, a slot's write time, a tap register), a state that only scan could load, a counter whose extra wrap repeats a track end that has already acted, a saturation level above every value that changes a decision, and partial-product bits of the equalizer that no single-tap coefficient set carries across a rounding step at a detector tie.

Gate-level runs
---------------

``signoff run signoff/NAME.toml --only gatesim -j 4`` on the built netlists of each configuration (release 1.0's levels of run T24, release 1.1's ECO of X4, the grade's levels of H6 and H7), every run on the synthesized and final netlists from three random starts and from all ones:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - time
   * - ``read_lane``
     - PASS, 24 of 24 items (12 runs on two netlists)
     - 138 s
   * - ``reschen_raw``
     - PASS, 24 of 24
     - 148 s
   * - ``reschen_raw_eco1``
     - PASS, 24 of 24
     - 98 s
   * - ``read_lane_125``
     - PASS, 24 of 24
     - 153 s
   * - ``reschen_raw_125``
     - PASS, 24 of 24
     - 151 s

The release runs H9 and T25 ran ``gatesim`` again inside each level's sign-off.

Bench time
----------

The sign-off command's ``bench`` check measures the simulation time of all twelve runs together (``rtl_simulation_s``), against its limit of 40 s.
The figures are from the release runs, on a machine that was running other sign-offs beside them.

.. list-table::
   :header-rows: 1

   * - configuration
     - all twelve runs
     - run
   * - ``read_lane``
     - 6.82 s
     - T25
   * - ``reschen_raw``
     - 9.52 s
     - T25
   * - ``reschen_raw_eco1``
     - 7.42 s
     - T25
   * - ``read_lane_125``
     - 8.39 s
     - H9
   * - ``reschen_raw_125``
     - 8.50 s
     - H9


Release runs
------------

The layouts were rebuilt while the checks were written, and the sign-off ran once the bench was final.
Each release run is the two steps of ``make fresh-signoff``: its build step in a fresh clone of ``3c7bba0`` (release 2.0's records) beside the checkout with an empty build folder, and then, with the final bench pulled into the clone, the same make target again, which left every layout stage in place because the stages follow the content of their inputs and no input of a layout changed.
Each sign-off was judged by the release bars (``SIGNOFF_BARS=--release``), with ``lock`` compared against the specification's limits and ``record`` against ``runs/signoff.csv``.

H9 is release 2.0.1 on the grade: ``make signoff-grade``'s build in ``/work/rc14``, 7 threads for the grade beside release 1.0's top on 8 (73 minutes), then ``a32ea83`` pulled in and ``make signoff-grade SIGNOFF_BARS=--release HANDOFF_RUN=H9``.
The DEF and the synthesized and final netlists of both grade levels are equal to H6's and H7's byte for byte, and release 1.0's top, the start of the ``frozen`` comparison, is equal to T21's.
The hand-off's files differ from H8's only in the GDS files' timestamps and the SPEF files' ``*DATE`` lines (``runs/grade_handoff_manifest.txt``), and its timing excerpt is H8's.

.. code-block:: text

   pass  build (4 s)
   pass  read_lane_125 (323 s)
   pass  reschen_raw_125 (921 s)
   pass  lane-trunks (2 s)
   pass  top-trunks (2 s)
   pass  scan-shift (196 s)
   pass  reset-xcheck (45 s)
   pass  flat-timing (96 s)
   pass  level-checks (5 s)
   pass  handoff (198 s)
   10 passed, 0 failed

   SIGNOFF PASS read_lane_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS reschen_raw_125: 32 passed; not applicable: rebuilt, faults
   PASS  record       17 of 17 items passed

Flat timing of H9 is H7's: setup +0.441 ns at slow and hold +0.028 ns at fast.

T25 is releases 1.0 and 1.1 with the new bench: ``make signoff``'s build and ECO steps in ``/work/rc15``, 8 threads (83 minutes for release 1.0's levels, the ECO and the hand-off), then ``44d95a6`` (the bench of ``a32ea83``) pulled in and ``make signoff SIGNOFF_BARS=--release HANDOFF_RUN=T25``.
Release 1.0's DEF and netlists at both levels are equal to T21's and the ECO's to X4's, byte for byte, and the hand-off differs from T24's only in timestamps and ``*DATE`` lines (``runs/handoff_manifest.txt``), with the same timing excerpt.

.. code-block:: text

   pass  build (2 s)
   pass  eco (280 s)
   pass  read_lane (308 s)
   pass  reschen_raw (760 s)
   pass  reschen_raw_eco1 (607 s)
   pass  lane-trunks (1 s)
   pass  top-trunks (2 s)
   pass  scan-shift (126 s)
   pass  reset-xcheck (26 s)
   pass  flat-timing (66 s)
   pass  level-checks (3 s)
   pass  eco-checks (259 s)
   12 passed, 0 failed

   SIGNOFF PASS read_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS reschen_raw: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS reschen_raw_eco1: 32 passed; not applicable: rebuilt, faults

Release 1.0's flat timing is T21's: setup +0.381 ns at slow and hold +0.012 ns at fast.
The mutant check inside each release run's sign-off drew the default draw and gave M1's figures, and ``gatesim`` and ``coverage`` (100% at every level) passed in each.

Weaknesses and what was not run
-------------------------------

* The draw of ``reschen_raw_125`` with seed 2 misses the bar by one mutant (25 of 30). Its survivors are listed with their reasons in the verification chapter, and two of them (lane 1's ``vf_valid`` and a carry bit of the grade's equalizer) could be shown by a stimulus that no run has yet.
* A tap coefficient without its reset (``read_lane`` and ``read_lane_125``, seed 3) survived the reset-value reads, and the cause was not found.
* The lone time-out check covers the write-time entries of slots 36 and 37 only. Every slot would take about 512 cycles more each.
* The copy arrival sweep places its copies 39 to 44 cycles after a block's first sample pair, a window measured on this RTL (the same in releases 1.0, 1.1 and 2.0). An RTL that moves the decoding of byte 0 would make the sweep fail as a bench fault ("saw one outcome only").
* The check of ``pending`` drives an address phase during ``hresetn``, which an AHB-Lite master does not do. The interface chapter now states what the slave does with it, and every release keeps that rule.
* The release runs were made in two parts, since the layouts were rebuilt while the checks were written. The stages follow the content of their inputs, and no layout input changed between the two parts, which the byte-equal DEF and netlists confirm.
* The mutated designs were run with the new bench at RTL only. ``read_lane_125`` and ``reschen_raw_125`` were not drawn with seeds beyond 3, and release 1.0's top with no seed but the default.
