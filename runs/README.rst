Runs
====

Each row is one implementation run that decided something.
Timing is at ``slow_1p08V_125C`` with 5% on-chip variation, the aged derates and the setup uncertainty, with ideal clocks before the clock tree.
Hold, overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - ``read_lane``
     - synthesis, TAPS 5
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`first_synthesis`
   * - S2
     - ``read_lane``
     - synthesis, TAPS 7
     - 
     - 
     - 
     - 
     - 
     - 230,778 without SRAMs
     - :doc:`first_synthesis`
   * - P1
     - ``read_lane``
     - detailed placement
     - +0.562
     - 0
     - not run
     - not run
     - not run
     - 255,988 at floorplan
     - :doc:`trial_placement`
   * - P2
     - ``reschen_raw``
     - detailed placement, before the overflow counter fix
     - -0.409
     - -2.30
     - not run
     - not run
     - not run
     - 374,367
     - :doc:`trial_placement`
   * - P3
     - ``reschen_raw``
     - detailed placement
     - +0.042
     - 0
     - not run
     - not run
     - not run
     - 374,367
     - :doc:`trial_placement`
   * - R1
     - ``read_lane``
     - routed, GDS, whole sign-off run
     - +0.290
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 290,533
     - :doc:`lane_routed`
   * - R2
     - ``read_lane``
     - routed again with the chains ending on registers with a reset, GDS, whole sign-off run
     - +0.269
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 290,516
     - :doc:`lane_routed`
   * - R3
     - ``read_lane``
     - routed again with every chain ending on a quiet register, GDS, whole sign-off run
     - +0.312
     - 0
     - +0.032 (fast)
     - 0
     - 0
     - 290,538
     - :doc:`lane_routed`
   * - G1 to G7
     - ``reschen_raw``
     - global route, seven routes to no overflow
     - -0.080 after repair (G7)
     - -3.91
     - +0.074 (fast)
     - 14,011 to 0
     - not run
     - 
     - :doc:`top_routed`
   * - T0
     - ``reschen_raw``
     - detailed route (3 violations left), GDS, whole sign-off run
     - -1.057
     - 
     - +0.028 (fast)
     - 0 before detailed routing
     - 8,283 markers
     - 399,609
     - :doc:`top_routed`
   * - T1
     - ``reschen_raw``
     - design repair on the global routes of T0, detailed route (211 violations left), GDS, whole sign-off run
     - -0.434
     - -2.40
     - +0.028 (fast)
     - 2 before detailed routing
     - 15 markers
     - 403,795
     - :doc:`top_routed`
   * - R4
     - ``read_lane``
     - routed again with the flow at sign-off's corners (maximum RC at slow, minimum at fast), GDS, whole sign-off run
     - +0.225
     - 0
     - +0.009 (fast)
     - 0
     - 0
     - 290,366
     - :doc:`lane_routed`
   * - T2
     - ``reschen_raw``
     - rebuilt from synthesis on R4, cell-free mouths of the centre channel, detailed route (30 violations left), GDS, whole sign-off run
     - +0.517
     - 0
     - -0.019 (fast)
     - 0 before detailed routing
     - 2 markers
     - 410,214
     - :doc:`top_routed`
   * - T3
     - ``reschen_raw``
     - rebuilt from the grid with T2's fixes; stopped in the global-route stage (GRT-0116 in the second design repair's incremental route), not routed
     - -1.228 on the global routes before repair
     - -27.26
     - +0.063 (fast)
     - 0 after the first repair
     - not run
     - 
     - :doc:`top_routed`
   * - T4
     - ``reschen_raw``
     - T3 again from global placement with the scan fix and a full global route after each repair; detailed route (49 violations), GDS, sign-off run (not recorded)
     - +0.031 (flow's final report)
     - 0
     - +0.025 (fast, flow's final report)
     - 0 after the repairs
     - not reached (sign-off's grid and LVS found VDD in parts)
     - 
     - :doc:`top_routed`
   * - T5
     - ``reschen_raw``
     - T4 with the channel's VDD strap whole and port buffers beside their ports; stopped in the route-repair stage
     - -2.164 after the global-route stage's repair
     - -1,078.7
     - +0.058 (fast)
     - 0 after the first repair
     - not run
     - 
     - :doc:`top_routed`
   * - T6
     - ``reschen_raw``
     - T4's placement with the channel's VDD strap whole at 1,032.74 um; stopped in the route-repair stage
     - -3.248 after the second design repair on the global routes
     - -523.41
     - +0.065 (fast)
     - 4 after the second repair
     - not run
     - 
     - :doc:`top_routed`
   * - T7
     - ``reschen_raw``
     - T4's placement with the channel's pair where T2 had it; stopped after the global-route stage
     - -2.915 after the global-route stage's repair
     - -991.0
     - +0.058 (fast)
     - 
     - not run
     - 
     - :doc:`top_routed`
   * - T4b
     - ``reschen_raw``
     - T4's routed database with the channel's VDD strap joined (``grid_bridge.tcl``), GDS, sign-off run recorded
     - +0.028
     - 0
     - +0.023 (fast)
     - 0 router violations
     - 0 markers
     - 415,494
     - :doc:`top_routed`
   * - T8
     - ``reschen_raw``
     - the flow from the grid on, T4's grid; the route-repair stage differed from T4's and stopped (``DPL-0036``), then ran again and was stopped before detailed routing
     - -1.883 after the second design repair on the global routes
     - -3.53
     - +0.064 (fast)
     - 1 after the second repair
     - not run
     - 
     - :doc:`top_routed`
   * - T4e
     - ``reschen_raw``
     - T4's final database through the final-stage ECO with its incremental route started before the edits; routed clean, not signed off
     - -2.885 (flow's final report)
     - -4.87
     - +0.027 (fast)
     - 
     - 0 router violations
     - 
     - :doc:`top_routed`
   * - T9
     - both
     - the release run: ``make signoff`` in a fresh clone of ``d45c5f7`` (ECO on); lane SIGNOFF PASS as R4, top SIGNOFF FAIL (19 clock nets open after the ECO)
     - -1.298 (sign-off); +0.126 before the ECO (flow)
     - -46.79
     - +0.027 (fast)
     - 4 after the route stage's antenna repair
     - 43 (sign-off: 16 M4.d, 26 M5.d, 1 TM1.b)
     - 416,720
     - :doc:`top_routed`
   * - T10
     - ``reschen_raw``
     - commit ``b9c5e59`` from detailed placement: input buffers over 500 um from their ports beside them, ECO off; antenna rounds resumed from the first pass; sign-off FAIL (19 clock nets open, 1 antenna net, hold, IR drop)
     - +0.103 (sign-off)
     - 0
     - -0.025 (fast, sign-off)
     - 2 after the route stage's antenna repair
     - 42 (sign-off: 15 M4.d, 26 M5.d, 1 TM1.b)
     - 416,510
     - :doc:`top_routed`
   * - E1, E2
     - ``reschen_raw``
     - T10's first pass routed again in a new session: with nothing changed 19 clock nets open (E1); with the trunk-rule nets' wires taken off first, none (E2)
     - 
     - 
     - 
     - 
     - 0 router violations (both)
     - 
     - :doc:`top_routed`
   * - T11
     - ``reschen_raw``
     - commit ``12b8746`` from the grid: VDD pin below the south lanes, slew rounds on the global routes, ECO off; sign-off FAIL on one hold endpoint, 21 slews open
     - +0.140 (sign-off)
     - 0
     - -0.021 (fast, sign-off)
     - 1 after the route-repair stage's routes
     - 0 (sign-off)
     - 416,646
     - :doc:`top_routed`
   * - T12
     - both
     - the release run: ``make signoff`` in a fresh clone of ``12b8746``; lane SIGNOFF PASS as R4, top the same as T11 in every sign-off figure
     - +0.140 (sign-off)
     - 0
     - -0.021 (fast, sign-off)
     - 1
     - 0 (sign-off)
     - 416,646
     - :doc:`top_routed`
   * - T11e
     - ``reschen_raw``
     - T11's routed database through the final stage with the hold ECO (``ROUTE_ECO = 1``, ``ROUTE_ECO_DESIGN = 0``); **SIGNOFF OPEN**, only the 21 slew misses open
     - +0.139 (sign-off)
     - 0
     - +0.039 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 416,684
     - :doc:`top_routed`
   * - A1 to A5
     - ``reschen_raw``
     - first global route of T11's clock tree database with five sets of layer adjustments; Metal2 and Metal4 at half (A5): no net round the lanes, against 61 at full tracks
     - 
     - 
     - 
     - 0 (A5)
     - 
     - 
     - :doc:`top_routed`
   * - T13
     - ``reschen_raw``
     - commit ``6b52633`` from the global route (A5's adjustments): route stage stopped in its third antenna round, 107 router violations on TopMetal1 over the north lanes
     - +0.059 (global routes)
     - 
     - +0.120 (fast, global routes)
     - 0
     - 107 (router)
     - 
     - :doc:`top_routed`
   * - E3
     - ``reschen_raw``
     - TopMetal1 tracks beside the supply straps closed on T13's database: 80 router violations on T13's guides (E3a), none after a new global route (E3b)
     - 
     - 
     - 
     - 0
     - 0 (E3b, router)
     - 
     - :doc:`top_routed`
   * - T14
     - ``reschen_raw``
     - T13 with the strap tracks closed (``73f7340``); **SIGNOFF OPEN**, only 29 slews at slow open (worst 1.132 ns)
     - +0.413 (sign-off)
     - 0
     - +0.048 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 408,055
     - :doc:`top_routed`
   * - T14d
     - ``reschen_raw``
     - T14's final database through the ECO with its design repair: slews up to 2.02 ns, the design repair stays off
     - +0.389 (flow)
     - 0
     - +0.043 (fast, flow)
     - 
     - 0 (router)
     - 
     - :doc:`top_routed`
   * - T15
     - ``reschen_raw``
     - T14 with every layer at full tracks, beside T14: its first design repair stopped four times on ``DPL-0036``, not run again
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_routed`
   * - T16
     - ``reschen_raw``
     - T14 with TopMetal1's RC in the estimates (``a13caf1``); **SIGNOFF PASS**, 30 checks
     - +0.441 (sign-off)
     - 0
     - +0.036 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 409,432
     - :doc:`top_routed`
   * - T17
     - ``reschen_raw``
     - the release run: ``make signoff`` in a fresh clone of ``1bb2197``; lane SIGNOFF PASS as R4, top **SIGNOFF PASS** with T16's DEF and figures; lane trunk report failed as in R4
     - +0.441 (sign-off)
     - 0
     - +0.036 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 409,432
     - :doc:`top_routed`
   * - R5
     - ``read_lane``
     - routed in the release run T18 with the trunk steps off Metal4 redrawn on added guides; **SIGNOFF PASS**, trunk report passes
     - +0.225 (sign-off)
     - 0
     - +0.010 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 290,366
     - :doc:`lane_routed`
   * - T18
     - ``reschen_raw``
     - the release run: ``make signoff`` in a fresh clone of ``1816423``; lane R5, top **SIGNOFF PASS** with T17's DEF; every own check passes
     - +0.441 (sign-off)
     - 0
     - +0.036 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 409,432
     - :doc:`top_routed`
   * - T19
     - both
     - the release run of ``c55141d`` (F8 fixed, spare cells): stopped in the lane's global route on ``GRT-0116`` after timing repair
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_routed`
   * - T20
     - both
     - the release run of ``8d893c2``: routed at both levels, SIGNOFF FAIL on spare flops without a clock, 3 slew misses at the top and the record
     - +0.258 / +0.391 (sign-off)
     - 0
     - +0.030 / +0.039 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 296,270 / 415,530
     - :doc:`top_routed`
   * - R6
     - ``read_lane``
     - routed in the release run T21, the final RTL with 17 spare groups; **SIGNOFF PASS** with ``--record``
     - +0.267 (sign-off)
     - 0
     - +0.019 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 296,344
     - :doc:`lane_routed`
   * - T21
     - ``reschen_raw``
     - the release run of ``15e8ab6``: top with 28 spare groups and the fanout limit on its nets; every check but ``record`` passed, then **SIGNOFF PASS** with ``--record``; every own check passes
     - +0.338 (sign-off)
     - 0
     - +0.065 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 411,776
     - :doc:`top_routed`
   * - T22
     - both
     - release 1.0: ``make signoff`` in a fresh clone of ``91ee5cb`` on T21's build folder, **SIGNOFF PASS** at both levels with the record compared, every own check passes; ``signoff run --release`` passes at both levels
     - +0.267 / +0.338 (sign-off)
     - 0
     - +0.019 / +0.065 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 296,344 / 411,776
     - :doc:`top_routed`
   * - T23
     - both
     - release 1.0's levels built again by ``make`` in a fresh clone of ``fc4970d`` with an empty build folder (41 minutes on 8 threads): DEF and netlists of both levels equal to T21's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 296,344 / 411,776
     - :doc:`eco1`
   * - X1
     - ``reschen_raw``
     - release 1.1's ECO on T21's top, patch mapped for the least total wire: routed clean, then stopped on one antenna net (``lane_request_offset[4]``, cumulative ratio 207.7 against 200) that jumpers did not mend
     - 
     - 
     - 
     - 
     - 0 router violations
     - 411,776
     - :doc:`eco1`
   * - X2, X3
     - ``reschen_raw``
     - trials of the ECO: a jumper repair on the global routes (the router began at 1,188 violations, taken out); the trunk-rule clock nets kept through the router session (98 of 104 came back shorter than released, so they are drawn anew)
     - 
     - 
     - 
     - 
     - 0 router violations (both)
     - 411,776
     - :doc:`eco1`
   * - X4
     - ``reschen_raw``
     - release 1.1's ECO: 6 spare cells, 22 nets new, reconnected or redrawn (20 by sign-off's count), no cell added, moved or removed, antennas clean; ``reschen_raw_eco1`` passes every check, ``frozen`` too, and with ``--record`` gives **SIGNOFF PASS**; every own check passes on its top
     - +0.337 (sign-off)
     - 0
     - +0.064 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 411,776
     - :doc:`eco1`
   * - T24
     - both
     - release 1.1: ``make signoff`` in a fresh clone of ``86e1911`` with an empty build folder (108 minutes on 8 threads): release 1.0's levels equal to T21's, the ECO equal to X4, **SIGNOFF PASS** on ``read_lane``, ``reschen_raw`` and ``reschen_raw_eco1`` with the record compared, every own check passes on both tops
     - +0.267 / +0.338 / +0.337 (sign-off)
     - 0
     - +0.019 / +0.065 / +0.064 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 296,344 / 411,776 / 411,776
     - :doc:`eco1`
   * - H0
     - both
     - release 1.1's routed levels timed again at 8.0 ns, with the old lane budget of 6.5 ns
     - -0.43 / -0.335
     - -22.93 / -6.60
     - 
     - 
     - 
     - 
     - :doc:`grade_trial`
   * - H1 to H5
     - both
     - 125 MHz grade placed at 8.0 ns, five rounds of RTL and placement changes; H5 ends the trial
     - H5: +0.606 / +0.639 (sign-off RC)
     - 0
     - 
     - 
     - 
     - lane 258,351 synthesized
     - :doc:`grade_trial`
   * - H6
     - both
     - 125 MHz grade to GDS on 7 threads; lane: SIGNOFF OPEN with only the listed mutants open, recorded; top: ``frozen`` fails on 162 west pins 2.94 um south of release 1.0's
     - +0.257 / +0.433 (sign-off)
     - 0
     - +0.037 / +0.021 (fast, sign-off)
     - 0 / 3 at global route
     - 0 (sign-off)
     - 295,838 / 423,360
     - :doc:`grade_closure`
   * - H7
     - ``reschen_raw``
     - the grade's top again with release 1.0's pins; first sign-off fails ``electrical`` on 2 pins at 0.91 ns, the final stage run again with slew sizing; SIGNOFF OPEN with only the listed mutants open and ``levels`` open on the lane, recorded; ``frozen`` and every other check pass
     - +0.441 (sign-off)
     - 0
     - +0.052 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 422,078
     - :doc:`grade_closure`
   * - H8
     - both
     - release 2.0: ``make fresh-signoff RELEASE=2.0`` in a fresh clone of ``2a7b275`` with an empty build folder (records commit ``393bc36`` pulled in during the build), 7 threads beside release 1.0's top on 8; both grade levels equal to H6 and H7, release 1.0's levels equal to T24's; lane SIGNOFF OPEN (mutants listed); the top's first sign-off ran beside the lane's and failed for want of its run, run again after it: SIGNOFF OPEN with only the listed mutants and ``levels`` open, record, ``frozen`` and DRC passing; every own check and the hand-off pass
     - +0.257 / +0.441 (sign-off)
     - 0
     - +0.037 / +0.052 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 295,838 / 422,078
     - :doc:`grade_closure`
   * - H9
     - both
     - release 2.0.1 on the grade, the steps of ``make fresh-signoff RELEASE=2.0`` in two parts: the build step of ``make signoff-grade`` in a fresh clone of ``3c7bba0`` with an empty build folder, 7 threads beside release 1.0's top on 8, then ``a32ea83`` pulled in and ``make signoff-grade SIGNOFF_BARS=--release`` in that clone; both grade levels equal to H6 and H7 and release 1.0's levels equal to T21's, byte for byte; SIGNOFF PASS at both levels under ``--release`` with ``lock``, ``record`` and ``frozen`` compared; every own check and the hand-off pass
     - +0.257 / +0.441 (sign-off)
     - 0
     - +0.037 / +0.052 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 295,838 / 422,078
     - :doc:`bench_2_0_1`
   * - T25
     - both
     - releases 1.0 and 1.1 with release 2.0.1's bench, the steps of ``make fresh-signoff RELEASE=1.1`` in two parts: the build and ECO steps of ``make signoff`` in a fresh clone of ``3c7bba0`` with an empty build folder, 8 threads, then ``44d95a6`` (the bench of ``a32ea83``) pulled in and ``make signoff SIGNOFF_BARS=--release`` in that clone; release 1.0's levels equal to T21's and the ECO equal to X4, byte for byte; SIGNOFF PASS on ``read_lane``, ``reschen_raw`` and ``reschen_raw_eco1`` under ``--release`` with ``lock``, ``record`` and ``frozen`` (ECO) compared; every own check on both tops and the hand-off pass
     - +0.267 / +0.337 (sign-off)
     - 0
     - +0.019 / +0.064 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - as T21 and X4
     - :doc:`bench_2_0_1`
   * - L1
     - ``reschen_raw``
     - release 1.2 trial: the top's 32 gates on a lane with its SRAM capture gates only; placed
     - -0.344 (placed)
     - -0.96
     - 
     - 
     - 
     - 
     - :doc:`power_1_2`
   * - L2
     - ``reschen_raw``
     - the lane counts take the gate as their only enable; placed
     - -0.299 (placed)
     - -4.59
     - 
     - 
     - 
     - 
     - :doc:`power_1_2`
   * - L3
     - ``reschen_raw``
     - the order gate opened by ``header_ready``; placed
     - -0.060 (placed)
     - -0.06
     - 
     - 
     - 
     - 
     - :doc:`power_1_2`
   * - L4
     - both
     - the lane's 22 gates; lane routed and signed off (``gatesim`` failed on a reset held from power-up, 10.299 mW), top stopped after its clock tree
     - +0.258 (lane, flow) / +0.047 (top, tree)
     - 0
     - +0.042 (lane, fast)
     - 
     - 
     - 
     - :doc:`power_1_2`
   * - L5
     - both
     - gates open during their registers' reset; ``read_lane_lp`` SIGNOFF PASS with ``--record``, 10.2986 mW; the top stopped in global placement (scan band without a reset register)
     - +0.205 (lane, sign-off)
     - 0
     - +0.041 (lane, fast, sign-off)
     - 0
     - 0 (sign-off)
     - 301,158 (lane)
     - :doc:`power_1_2`
   * - L6
     - ``reschen_raw``
     - scan bands take a register with a reset; the first design repair on global routes needs more than four legalization passes; with eight, routed and signed off: 30 checks pass, ``frozen`` fails on 170 west pins; 46.983 mW, own part 5.789 mW
     - +0.558 (sign-off)
     - 0
     - +0.062 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 428,150
     - :doc:`power_1_2`
   * - L7
     - ``reschen_raw``
     - the west pin window from release 1.0's lane height; stopped on one unit of overflow after the timing repair on global routes
     - +0.316 (placed)
     - 0
     - 
     - 1
     - 
     - 
     - :doc:`power_1_2`
   * - L8
     - ``reschen_raw``
     - up to ``ROUTE_REPAIR_OVERFLOW`` units pass there; stopped after the antenna repair (EST-0005)
     - 
     - 
     - 
     - 1
     - 
     - 
     - :doc:`power_1_2`
   * - L9
     - ``reschen_raw``
     - every net routed again after the antenna repair: the lanes' buses sent round the die; stopped in the route repair stage
     - -2.941 (global routes)
     - -1177.42
     - 
     - 1
     - 
     - 
     - :doc:`power_1_2`
   * - L10
     - ``reschen_raw``
     - the antenna repair left to the route repair stage: the detours come from the first route with overflow allowed; -0.979 ns after the route repair stage, stopped
     - -2.442 (global routes)
     - -952.87
     - 
     - 1
     - 
     - 
     - :doc:`power_1_2`
   * - L11
     - ``reschen_raw``
     - scratch copy: no timing repair in the global-route stage; the estimate after its antenna repair crashed (signal 11)
     - -0.664 (global routes)
     - -51.90
     - 
     - 0
     - 
     - 
     - :doc:`power_1_2`
   * - L12
     - ``reschen_raw``
     - scratch copy: timing and antennas repaired by the route repair stage alone (``GLOBAL_ROUTE_REPAIR = 0``); routed with release 1.0's pins; ``reschen_raw_lp`` SIGNOFF PASS with ``--record`` (commit ``1241874``), 46.907 mW, own part 5.713 mW
     - +0.555 (sign-off) / +0.605 (flat)
     - 0
     - +0.052 (fast, sign-off) / +0.039 (flat)
     - 0
     - 0 (sign-off)
     - 425,490
     - :doc:`power_1_2`
   * - LR1
     - both
     - release run ``make fresh-signoff RELEASE=1.2`` of ``60d3e28``: lane equal to L5 byte for byte, top equal to L12 up to its route repair, which placed buffers elsewhere (session started on seven threads) and stopped on 8 units of overflow after the antenna repair
     - 
     - 
     - 
     - 8
     - 
     - 
     - :doc:`power_1_2`
   * - L13
     - ``reschen_raw``
     - ``e5d90df``, the route repair started on one thread; went apart from its twin in LR2 in the first design repair (another folder), stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_1_2`
   * - L14
     - ``reschen_raw``
     - ``d95111e``, the route repair through ``canonical_stage.sh``; ``reschen_raw_lp`` SIGNOFF PASS with ``--record`` (commit ``658b251``), 46.909 mW; the own trunk report failed on a 1.88 um Metal3 jog that the final ECO drew
     - +0.509 (sign-off)
     - 0
     - +0.047 (fast, sign-off)
     - 3 (route repair)
     - 0 (sign-off)
     - 425,921
     - :doc:`power_1_2`
   * - LR3
     - both
     - release run of ``d95111e``, records of L14 pulled in: lane and top equal to L5 and L14 byte for byte; SIGNOFF PASS on both under ``--release`` with ``lock``, ``record`` and ``frozen`` compared; own checks pass but the top's trunk report and the hand-off (the jog of L14); flat +0.565 and +0.039 ns
     - +0.205 / +0.509 (sign-off)
     - 0
     - +0.041 / +0.047 (fast, sign-off)
     - 
     - 0 (sign-off)
     - as L5 and L14
     - :doc:`power_1_2`
   * - L15
     - ``reschen_raw``
     - ``93f7791``, L14 up to the final ECO, which now draws trunk strays anew on the trunk layers (one net, one round); trunk report passes; ``reschen_raw_lp`` SIGNOFF PASS with ``--record`` (commit ``75b9947``), 46.909 mW, own part 5.7147 mW
     - +0.509 (sign-off)
     - 0
     - +0.047 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 425,921
     - :doc:`power_1_2`
   * - H10
     - both
     - release 2.0, ``make fresh-signoff RELEASE=2.0`` of ``d95111e`` with an empty build folder, the grade on 7 threads beside release 1.0's top on 8: both grade levels equal to H6 and H7 and release 1.0's levels equal to T21's, byte for byte; SIGNOFF PASS at both levels under ``--release`` with ``lock``, ``record`` and ``frozen`` compared; every own check and the hand-off pass (10 of 10 steps)
     - +0.257 / +0.441 (sign-off)
     - 0
     - +0.037 / +0.052 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - as H6 and H7
     - :doc:`grade_closure`
   * - T26
     - both
     - releases 1.0 and 1.1, ``make fresh-signoff RELEASE=1.1`` of ``1241874``: release 1.0's lane equal to T21's, its top with another layout from the route repair on; ``read_lane`` SIGNOFF PASS, ``reschen_raw`` SIGNOFF FAIL on ``electrical`` (11 pins over the slew limit), the ECO stopped on its rerouted-nets check (26 nets); stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_1_2`
   * - LR4
     - both
     - release run ``make fresh-signoff RELEASE=1.2`` of ``93f7791`` with an empty build folder, 7 threads beside release 1.0's top on 8, L15's records of ``75b9947`` pulled in: lane and top equal to L5 and L15 byte for byte, release 1.0's levels equal to T21's; SIGNOFF PASS on both under ``--release`` with ``lock``, ``record`` and ``frozen`` compared; every own check and the hand-off pass (14 of 14 steps); flat +0.565 and +0.039 ns
     - +0.205 / +0.509 (sign-off)
     - 0
     - +0.041 / +0.047 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 301,158 / 425,921
     - :doc:`power_1_2`
   * - T27
     - ``reschen_raw``
     - release 1.0's route repair stage through ``canonical_stage.sh`` (one thread, link of fixed length, fixed environment) on global routes built again from T21's clock tree database in a scratch clone: T21's global route database byte for byte, 6.5 minutes
     - 
     - 
     - 
     - 0
     - 
     - as T21
     - :doc:`power_1_2`
   * - T28
     - ``reschen_raw``
     - as T27 from another folder: T21's global route database byte for byte
     - 
     - 
     - 
     - 0
     - 
     - as T21
     - :doc:`power_1_2`
   * - H11
     - ``reschen_raw_125``
     - the grade's route repair stage through ``canonical_stage.sh`` on global routes built again from H7's clock tree database: H7's global route database byte for byte
     - 
     - 
     - 
     - 0
     - 
     - as H7
     - :doc:`power_1_2`
   * - T29
     - both
     - releases 1.0 and 1.1, ``make fresh-signoff RELEASE=1.1`` of ``0596d2e`` (the route repair as released) alone on the machine, empty build folder, 8 threads, 80 minutes: release 1.0's levels equal to T21's and the ECO equal to X4's, byte for byte; SIGNOFF PASS on ``read_lane``, ``reschen_raw`` and ``reschen_raw_eco1`` under ``--release`` with ``lock`` and ``record`` compared and ``frozen`` passing; every own check and the hand-off pass (12 of 12 steps)
     - +0.267 / +0.338 / +0.337 (sign-off)
     - 0
     - +0.019 / +0.065 / +0.064 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - as T21 and X4
     - :doc:`power_1_2`
   * - H12
     - both
     - release 2.0, ``make fresh-signoff RELEASE=2.0`` of ``22a08ae`` (the route repair through ``canonical_stage.sh``), empty build folder, the grade on 7 threads beside release 1.0's top on 8, 67 minutes: both grade levels equal to H6 and H7 and release 1.0's levels equal to T21's, byte for byte; SIGNOFF PASS at both levels under ``--release`` with ``lock``, ``record`` and ``frozen`` compared; every own check and the hand-off pass (10 of 10 steps)
     - +0.257 / +0.441 (sign-off)
     - 0
     - +0.037 / +0.052 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - as H6 and H7
     - :doc:`grade_closure`
   * - L16
     - ``reschen_raw``
     - release 1.2, L15 with two antenna diodes from the final ECO beside the gates of ``vf_data[80]`` (commit ``b303691``), whose strict antenna ratios were 330.2 and 331.7; the strict deck then marks none; ``reschen_raw_lp`` SIGNOFF PASS with ``--record`` (commit ``ed84d4e``), 46.909 mW, own part 5.7147 mW; trunks, scan, reset, flat (+0.565 and +0.039 ns), level checks and window pass in the checkout
     - +0.509 (sign-off)
     - 0
     - +0.047 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 425,932
     - :doc:`power_1_2`
   * - LR5
     - both
     - release run ``make fresh-signoff RELEASE=1.2`` of ``b303691`` with an empty build folder, 7 threads beside release 1.0's top on 8, L16's records of ``ed84d4e`` pulled in, 112 minutes: lane and top equal to L5 and L16 byte for byte, release 1.0's levels equal to T21's; SIGNOFF PASS on both under ``--release`` with ``lock``, ``record`` and ``frozen`` compared; every own check and the hand-off pass (14 of 14 steps); flat +0.565 and +0.039 ns
     - +0.205 / +0.509 (sign-off)
     - 0
     - +0.041 / +0.047 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 301,158 / 425,932
     - :doc:`power_1_2`
   * - T30
     - both
     - releases 1.0 and 1.1, ``make fresh-signoff RELEASE=1.1`` of ``bf8e9ca`` (the route repair through ``canonical_stage.sh``) alone on the machine, empty build folder, 8 threads, 85 minutes: release 1.0's levels equal to T21's and the ECO equal to X4's, byte for byte; SIGNOFF PASS on ``read_lane``, ``reschen_raw`` and ``reschen_raw_eco1`` under ``--release`` with ``lock`` and ``record`` compared and ``frozen`` passing; every own check and the hand-off pass (12 of 12 steps)
     - +0.267 / +0.338 / +0.337 (sign-off)
     - 0
     - +0.019 / +0.065 / +0.064 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - as T21 and X4
     - :doc:`power_1_2`
   * - K1
     - ``reschen_raw``
     - release 3.0, the compact top in 723 rows on L5's lane, from its synthesis to the clock tree; the strip's rows 37.7% used at placement; the root chain sized from one measurement left the lanes' registers 0.27 ns ahead
     - -0.029 (placed) / -0.186 (clock tree)
     - -0.59 (placed)
     - 
     - 0 (global route)
     - 
     - 
     - :doc:`compact_3_0`
   * - K2
     - ``reschen_raw``
     - K1 with the root chain measured after every step and the lanes' registers 0.15 ns ahead; the route repair stopped on 8 units of overflow where a repair buffer in the centre channel's clock window drew a net over ``u_lane3``
     - -0.274 (clock tree)
     - 
     - 
     - 8 (route repair)
     - 
     - 
     - :doc:`compact_3_0`
   * - K3
     - ``reschen_raw``
     - K2 with the route repair's new cells kept out of the clock window; routed; sign-off failed ``slack`` (a 1.33 ns hold delay cell on ``u_lane3``'s ``vf_data[16]``) and ``electrical`` (36 pins of the scan enable's tree up to 1.098 ns); the strict antenna deck marked 2 shapes, none over 220
     - -0.055 (sign-off)
     - -0.29
     - +0.052 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 426,141
     - :doc:`compact_3_0`
   * - K4
     - ``reschen_raw``
     - K3 with the route repair's hold repair leaving 0.1 ns of setup and its slew margin at 50%; routed; +0.296 ns on the extraction before the final ECO
     - +0.007 (global route)
     - 0
     - +0.114 (fast, global route)
     - 0
     - 
     - 
     - :doc:`compact_3_0`
   * - K5
     - ``reschen_raw``
     - release 3.0, K4 with the final ECO sizing up the drivers of slew misses and repairing setup by sizing; flat +0.266 and +0.040 ns, lanes 0.148 ns ahead at slow; floorplan check, trunks, scan shift, reset, flat timing and level checks pass
     - +0.301 (flow)
     - 0
     - +0.078 (fast, flow)
     - 0
     - 
     - 
     - :doc:`compact_3_0`
   * - K6
     - ``reschen_raw``
     - release 3.0, K5 with the final ECO's routes kept out of the lanes' edge bands (K5's sign-off failed ``drc`` on one M4.b marker beside ``u_lane3``); ``reschen_raw_compact`` SIGNOFF PASS with ``--record`` (commit ``fb008dd``), 46.868 mW, own part 5.6742 mW; floorplan check, trunks, scan shift, reset, flat (+0.266 and +0.040 ns), level checks and the strict antenna deck pass in the checkout
     - +0.301 (sign-off)
     - 0
     - +0.081 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 430,846
     - :doc:`compact_3_0`
   * - KR2
     - both
     - release 3.0, ``make fresh-signoff RELEASE=3.0`` of ``cabfbb5`` with an empty build folder, 7 threads beside release 1.0's top on 8, K6's records of ``fb008dd`` and the hand-off fix of ``79405a7`` pulled in, 85 minutes: the compact top equal to K6 and the lane to L5 (LR5's hand-off), release 1.0's top equal to T21, byte for byte; SIGNOFF PASS on ``read_lane_lp`` and ``reschen_raw_compact`` under ``--release`` with ``lock``, ``record`` and ``frozen`` compared; 14 of 15 steps, the lane hand-off comparison failing on the GDS's and SPEF's write times and passing when run again without them
     - +0.205 / +0.301 (sign-off)
     - 0
     - +0.041 / +0.081 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 301,158 / 430,846
     - :doc:`compact_3_0`
   * - F1
     - ``read_lane``
     - release 1.3, from synthesis on the repaired RTL; sign-off failed ``electrical`` on the root of ``u_store/window_clk`` driving 16 leaf buffers, and ``design`` on the bench's 19 runs (at most 12)
     - +0.243 (flow)
     - 0
     - +0.029 (fast, flow)
     - 
     - 0
     - 
     - :doc:`repairs`
   * - F2
     - ``read_lane``
     - release 2.1 at 8.0 ns, from synthesis; ``read_lane_125`` SIGNOFF PASS with ``--record``, 17.072 mW
     - +0.276 (sign-off)
     - 0
     - +0.029 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 299,697
     - :doc:`repairs`
   * - F4
     - ``reschen_raw``
     - release 2.1 on F2; the route repair stopped four times on ``DPL-0036``, its buffers of long nets in the centre channel's window
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`repairs`
   * - F6
     - ``reschen_raw``
     - F4 with eight passes of the route repair: through after six, then 6 units of overflow beside the window, against 4 let through
     - 
     - 
     - 
     - 6
     - 
     - 
     - :doc:`repairs`
   * - F7
     - ``reschen_raw``
     - F6 with the window closed to the repair's new cells: no overflow; the final report -0.169 ns from ``rw_ready`` into ``ring_mode``
     - -0.169 (flow)
     - -0.17
     - +0.057 (fast, flow)
     - 0
     - 
     - 
     - :doc:`repairs`
   * - F12, F13
     - ``reschen_raw``
     - F7's final ECO with setup sizing (-0.232 ns), then with a ``sg13g2_dlygate4sd3_1`` on ``ring_mode``'s clock (+0.374 ns, one pin at 1.06 ns of transition)
     - +0.374 (flow)
     - 0
     - +0.029 (fast, flow)
     - 
     - 
     - 
     - :doc:`repairs`
   * - F14, F15, F17
     - ``reschen_raw``
     - the final ECO with a repeater on the slew miss of a ``sg13g2_buf_16`` (F15: one for the net, whose sign-off failed the port skew limit on ``ring_mode``'s clock by 0.093 ns) and two ``sg13g2_dlygate4sd1_1`` on ``ring_mode`` (F17); ``reschen_raw_125`` SIGNOFF PASS with ``--record``
     - +0.264 (sign-off)
     - 0
     - +0.045 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 423,830
     - :doc:`repairs`
   * - F5, F8
     - ``reschen_raw``
     - release 3.1's compact top on F1: the trunk report failed on a 5.48 um Metal3 jog of ``clknet_0_clk``; F8's final ECO with guides beside the stray left none
     - +0.069 (flow)
     - 0
     - +0.074 (fast, flow)
     - 
     - 
     - 
     - :doc:`repairs`
   * - F9
     - ``read_lane``
     - F1 from its tree, with a clock buffer's loads over the fanout limit shared among new buffers; ``read_lane_lp`` SIGNOFF PASS with ``--record``, 10.389 mW
     - +0.197 (sign-off)
     - 0
     - +0.030 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 304,714
     - :doc:`repairs`
   * - F10, F16
     - ``reschen_raw``
     - release 1.3's top on F9; the routes left 18 pins over the transition limit, and F16's final ECO sizes their drivers and puts repeaters on three nets; ``reschen_raw_lp`` SIGNOFF PASS with ``--record``
     - +0.626 (sign-off)
     - 0
     - +0.047 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 419,125
     - :doc:`repairs`
   * - F11, F18 to F22
     - ``reschen_raw``
     - release 3.1's compact top on F9; F18's final ECO left a trunk stray off its guides and F19's none; flat timing on F19 read -0.014 ns on ``u_lane2``'s outputs, F20's ECO sizes setup to 0.2 ns on the lanes' views, F20 to F22 leave one trunk stray (listed), F22's level checks read u_lane2's clock 0.065 ns off its view (listed), and F22 sizes up the driver of a tree net that holds a spare flop, after F21's sign-off failed the clock transition check at typ on it; ``reschen_raw_compact`` SIGNOFF PASS with ``--record``, 47.026 mW
     - +0.150 (sign-off)
     - 0
     - +0.047 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 421,400
     - :doc:`repairs`
   * - N1
     - ``read_lane``
     - release 1.4's lane from synthesis; its sign-off failed ``electrical`` on an SRAM data input at 0.614 ns against 0.595
     - +0.178 (flow)
     - 0
     - -0.000 (fast, flow)
     - 
     - 
     - 
     - :doc:`repairs_1_4`
   * - N2
     - ``read_lane``
     - release 2.2's lane from synthesis at 8.0 ns; a scan input missed hold after detailed routing
     - +0.296 (flow)
     - 0
     - -0.024 (fast, flow)
     - 
     - 
     - 
     - :doc:`repairs_1_4`
   * - N3
     - ``read_lane``
     - N1 from its global route with the second repair round; the SRAM input still at 0.61 ns
     - +0.200 (flow)
     - 0
     - +0.031 (fast, flow)
     - 
     - 
     - 
     - :doc:`repairs_1_4`
   * - N4
     - ``read_lane``
     - N2 from its global route with the second repair round; ``read_lane_125`` SIGNOFF PASS with ``--record``, 17.135 mW
     - +0.264 (sign-off)
     - 0
     - +0.041 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 300,886
     - :doc:`repairs_1_4`
   * - N5
     - ``read_lane``
     - N1 from its global route with the second repair round and the SRAM input drivers sized; ``read_lane_lp`` SIGNOFF PASS with ``--record``, 10.346 mW
     - +0.177 (sign-off)
     - 0
     - +0.038 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 306,479
     - :doc:`repairs_1_4`
   * - N6
     - ``reschen_raw``
     - release 1.4's top on N5 from synthesis, the clock buffers held through the route repair; ``reschen_raw_lp`` SIGNOFF PASS with ``--record``, 46.924 mW
     - +0.512 (sign-off)
     - 0
     - +0.031 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 418,393
     - :doc:`repairs_1_4`
   * - N7
     - ``reschen_raw``
     - release 2.2's top on N4 from synthesis, as N6; ``reschen_raw_125`` SIGNOFF PASS with ``--record``
     - +0.272 (sign-off)
     - 0
     - +0.041 (fast, sign-off)
     - 0
     - 0 (sign-off)
     - 421,578
     - :doc:`repairs_1_4`
   * - N8
     - ``reschen_raw``
     - release 3.2's compact top on N5; stopped in the route repair on a held cell off the legalizer's rows (DPL-0004)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`repairs_1_4`
   * - N9
     - ``reschen_raw``
     - N8 from its global route, the held cells legalized again; the final ECO's stray repair cleared two trunk strays; level checks and trunk report pass; ``reschen_raw_compact`` SIGNOFF FAIL on ``clocks`` (176 ps at typ on two registers of a tree net above the leaves, against 150)
     - +0.224 (flow)
     - 0
     - +0.046 (fast, flow)
     - 3 units before detailed routing
     - 
     - 
     - :doc:`repairs_1_4`
   * - N10
     - ``reschen_raw``
     - N9's final stage again, the drivers of the register tree's nets that hold registers sized up; ``reschen_raw_compact`` SIGNOFF PASS (N5, N10)
     - +0.212 (sign-off)
     - 0
     - +0.035 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 421,766
     - :doc:`repairs_1_4`
   * - NR1
     - both
     - release 1.4's release run in a fresh clone of ``7e68b54``: 16 of 16 steps pass, ``read_lane_lp`` and ``reschen_raw_lp`` SIGNOFF PASS under ``--release``, lane and top equal to N5 and N6
     - +0.177 and +0.512 (sign-off)
     - 0
     - +0.038 and +0.031 (fast, sign-off)
     - 
     - 0 (sign-off)
     - 
     - :doc:`repairs_1_4`

The bench's seed sweeps B1 (before the fix of finding F8) and B2 (after it) are recorded in :doc:`bench_seeds`, and the mutant draws and gate-level runs M1 of release 2.0.1's bench in :doc:`bench_2_0_1`.
