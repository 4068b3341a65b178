Release 1.2 power recovery
==========================

Release 1.2 gates the clocks of the register groups that release 1.1's ``workload`` run shows idle, at both levels, as the implementation chapter plans it from the breakdown in :doc:`power_1_1`.
Every run here builds the copy ``build/lp12`` on seven threads (``make lp-lane-final lp-top-final``), with sign-off on the levels that reached GDS.
Power figures are the sign-off's, on the ``workload`` run at ``typ_1p20V_25C``, unless a row says that it is the own estimate.

Trial at placement
------------------

Run L1 placed the top with its 32 gates on a lane that had only its SRAM capture gates, to see what the gates cost the top's timing before the lane's gates were written.
The top's placed slack fell from release 1.0's +0.102 ns to -0.344 ns, on the lane counts:

::

   0.589 v u_lane1/vf_kind[1] (read_lane)
   ...
   2.388 ^ u_rewrite_buffer/_3346_/Y (sg13g2_nor2_2)
   3.057 v u_lane_counters/_5056_/Y (sg13g2_nand3_1)
   ...
   8.420   data arrival time
  -0.344   slack (VIOLATED)

The count's enable, decoded from ``vf_kind``, had joined the carry chain of each 32-bit count.
With the gate as the counts' only load enable (run L2), the worst path moved to the order list at -0.299 ns: the order gate's enable read ``header_entry``, the header path's last net, and its load slowed that net.
With the order gate opened by ``header_ready`` alone (run L3), the top placed at -0.060 ns on ``ring_mode`` and the order list, the paths that were worst in release 1.0 too.

Run L4 added the lane's 22 gates.
The lane placed at +0.423 ns against release 1.0's +0.446 ns, routed at +0.258 ns with hold +0.042 ns at fast, and signed off at 10.299 mW against R6's 14.9227 mW.
Its sign-off failed ``gatesim`` only: in ``testmode`` from a random start, the top's counters read random values after both resets, because a register with an asynchronous reset behind a closed gate never took its reset in simulation when the reset was held from power-up.
Every gate in front of such registers now also opens while the reset is asserted, and the top of L4 was stopped after its clock tree (+0.047 ns at slow), which had already read as release 1.0's had (+0.085 ns).

The own power estimate (``make power-estimate``, implementation chapter, Power estimate) came after L4's lane was routed, so L4 and L5 were judged by the sign-off figure.
Read again on L5's lane, the estimate gives these figures against the sign-off's 10.2986 mW.

.. list-table::
   :header-rows: 1

   * - database
     - clock
     - sequential
     - combinational
     - total
   * - L5 lane after the tree
     - 3.710
     - 3.924
     - 2.836
     - 10.592 (+2.8%)
   * - L5 lane placed, tree per sink of L5's tree
     - 3.710
     - 3.958
     - 2.794
     - 10.584 (+2.8%)
   * - L5 lane placed, tree per sink of release 1.0's tree
     - 5.519
     - 3.958
     - 2.794
     - 12.393 (+20.3%)

A placed level counts its tree by clock sinks, so before the tree is built it counts a gated sink as fully as a free one, and with release 1.0's figure for a sink it overstates the gated lane's tree by half.
The sequential and combinational parts, which the gates decide, read within 2% at placement.

Closure
-------

Run L5 built the lane again with the gates' reset rule and signed it off: ``signoff run signoff/read_lane_lp.toml --record`` gave SIGNOFF PASS with 10.2986 mW, setup +0.205 ns at slow, hold +0.041 ns at fast, mutants 26 of 30 and 19 of 20.
The lane was not built again after L5: every later change was the top's, and the lane's placed and global-routed databases of L6 and L8 equal L5's byte for byte.

The top of L5 stopped in global placement: ``scan: no register with a reset to end the chain on``.
The stitch cuts the top's registers into bands from south to north, and the third band held only data words without a reset once the pending words were gated.
A band without a register that can end a chain now takes the nearest one from the band above or below (L6: ``u_rewrite_output/staged_first``).

L6 stopped in the repair on global routes (``route: repair_design stopped 4 times``), where the legalizer had left 12, 6, 2 and 1 buffers over the lanes in four passes; the first repair gets eight, as the later ones had.
Routed and extracted, L6's top kept setup +0.558 ns at slow and hold +0.081 ns at fast in the flow, and its sign-off passed 30 checks, with 46.983 mW and mutants 30 of 30 and 20 of 20.
It failed ``frozen`` on 170 pins: the formatter and rewrite pins on the west edge were 6.72 um north of release 1.0's, because their window started above the north lanes, and the lane is one row taller than release 1.0's.
The window now starts at release 1.0's lane height, as in the grade (run L7).

L7 stopped on one unit of overflow in the route after the timing repair on global routes, where a repair buffer's net from a lane's port jogs across the centre channel at mid-height:

::

   violation type: Horizontal congestion
   srcs: net:net12554
   comment: capacity:0 usage:1 overflow:1
   bbox = (1044.0000, 1627.2000) - (1051.2000, 1634.4000) on Layer -

That route now passes up to ``ROUTE_REPAIR_OVERFLOW`` units, as the top's later repairs do, and the detailed router clears them (run L8).

L8 routed again after the repair with that overflow, and then stopped after the antenna repair on ``EST-0005`` (no global routes to estimate from): the antenna repair's own routes had dropped the congested route.
L9 routed every net again after the antenna repair, and the route came back with the lanes' buses sent round the die: -2.94 ns on the global routes against L6's -0.38 ns, with a lane's ``vf_data`` driving 0.79 pF through ``place12676``.
L10 left the antenna repair to the route repair stage when overflow remained, and the route after the timing repair already carried the detours (-2.44 ns, ``place12621`` driving 1.04 pF from ``u_lane1/vf_data[13]``), so the first route with ``-allow_congestion`` is their cause, not the second.
The route repair stage brought L10 only to -1.61 ns after its design repair.
L11, in a scratch copy, left the top's whole timing repair to the route repair stage (no repair and no second route in the global-route stage); its antenna repair on the first global route then crashed the parasitic estimate (signal 11 in ``MakeWireParasitics::layerRC``), as in release 1.0's run T2 before the diode-only repair.
The lane took every one of these scripts without overflow, and its global route, detailed route and final DEF stayed L5's.

The top has a route repair stage of its own (``top_route_repair.tcl``), which repairs design rules, timing and antennas on its global routes and routes every net again after each repair, with up to ``ROUTE_REPAIR_OVERFLOW`` units allowed.
Run L12 left the top's timing and antenna repairs to that stage alone (``GLOBAL_ROUTE_REPAIR = 0`` in the top's ``route.mk``), so that the global-route stage keeps the first route, which has no overflow.
The route repair stage then left no overflow and no detour, and took the top from -0.664 ns on the first global routes to +0.073 ns at slow with hold +0.233 ns, against release 1.0's -0.020 ns there.
Routed and extracted, L12's top has setup +0.538 ns at slow and hold +0.051 ns at fast in the flow, and the final ECO added one hold buffer.
The lane's global-route stage takes the released path when the variable is unset, and its layout stayed L5's.

The route repair from another folder
------------------------------------

The first release run, LR1 (``make fresh-signoff RELEASE=1.2`` in a fresh clone of ``60d3e28``), rebuilt L5's lane byte for byte and the top equal to L12 up to the route repair stage: netlist, placement, tree and global route had the same bytes and reports.
In the route repair stage, its first design repair left other buffers where the legalizer failed (``wire12808`` among them, where L12 had ``wire13716``), and the routes went apart from there: 8 units of overflow after the antenna repair, against the stage's limit of 4, stopped the build.
The stage sets the session to one thread, but the session was started on seven.
Probes ran the stage on L12's global route up to the end of its first design repair and compared every cell's place (scratch scripts, not kept):

* five trials in sessions started on seven threads and set to one, in one folder, with and without address randomization, gave five placements, 27 to 291 cells apart;
* three trials in sessions started on one thread, in the clone's folder, gave one placement; two in the checkout's copy gave another, and one in the clone's folder with one more environment variable gave a third;
* three trials through ``canonical_stage.sh``, which reaches the repository through a link of fixed length in a fresh temporary folder and gives the stage only a fixed environment, gave one placement from the checkout's copy and from the clone's, under two different link names.

Commit ``e5d90df`` started the stage on one thread; its build in the checkout (L13) and its release run LR2 went apart in the first design repair, as the probes then showed, and both were stopped.
Commit ``d95111e`` runs the stage through ``canonical_stage.sh``.
Run L14 is the top built so in the checkout from the global route on, on L5's lane, and LR3 is the release run of the same commit.

Release 1.0's top has the same stage as released, started on eight threads and set to one.
Its release runs had rebuilt it byte for byte each time (T21, T23, T24, H8, and LR1's build of release 1.0's top), but a fresh clone of ``1241874`` run for release 1.1 in this session (``make fresh-signoff RELEASE=1.1``, under a load of about 20) placed the route repair's buffers elsewhere, and its top then failed ``electrical`` (11 pins over the slew limit, 1.07 ns against 0.9 ns) and the release 1.1 ECO's check that no untouched net changed (26 nets rerouted against 22).
Since commit ``d95111e`` gave one placement in every folder, release 1.0's stage was tried through the same script on its own global routes, built again from T21's clock tree database in a scratch clone with the same reports as T21's.
Two trials from two folders (T27 and T28) wrote T21's global route database byte for byte, and a trial of the grade's stage on global routes built again from H7's clock tree (H11) wrote H7's.
Release 1.0's flow therefore runs its route repair stage through the script too (now ``scripts/canonical_stage.sh``, which release 1.2's copy takes from it), with its released layout; the release notes give the fresh-clone runs since.
Before that change, run T29 (``make fresh-signoff RELEASE=1.1`` of ``0596d2e``, alone on the machine) took the stage as released and rebuilt T21's top byte for byte, as three of the five earlier clones had; its release 1.0 and 1.1 levels gave SIGNOFF PASS under ``--release`` (release notes, Release 1.1).
Run T30, the same of ``bf8e9ca`` with the stage through the script, rebuilt the same bytes and passed the same way.

Where release 1.2 stands
------------------------

The lane of L5 and the top of L14, with release 1.0's pins, are release 1.2's levels.

L12's top was signed off first. Its first sign-off passed every check that finished, ``frozen`` on ports, pins, pin order and outline among them, but ``lvs`` stopped with an error on the lane: L9 had written the lane's GDS again, with the same DEF as L5 but other bytes, so no lane sign-off named that GDS, and for the same reason that run counted no lane power.
After the lane was signed off again on its present GDS (SIGNOFF PASS, every recorded figure equal), ``signoff run signoff/reschen_raw_lp.toml --record`` on L12's top gave SIGNOFF PASS (commit ``1241874``) with setup +0.555 ns at slow, hold +0.052 ns at fast and 46.907 mW, and the own checks had passed on L12 in its scratch copy.
L12 could not be built again from another folder (above), so its record was replaced by L14's.

L14 is the checkout's build of commit ``d95111e``: the lane again equal to L5, byte for byte, and the top from the global route on.
The route repair stage left 4, 4 and 3 units of overflow after its design, second design and timing repairs and 3 after the antenna and slew repairs, within the stage's limit of 4, and took the top from -0.664 ns on the first global routes to -0.044 ns at slow, hold +0.210 ns.
Routed and extracted, the flow read setup +0.501 ns at slow and hold +0.043 ns at fast, and the final ECO changed one cell.
``signoff run signoff/read_lane_lp.toml`` on the lane's new GDS gave SIGNOFF PASS with every recorded figure equal, and ``signoff run signoff/reschen_raw_lp.toml --record`` on L14's top gave SIGNOFF PASS (commit ``658b251``): 31 checks passed, ``frozen``, ``drc``, ``lvs``, ``levels`` and ``goals`` among them, with setup +0.509 ns at slow, hold +0.047 ns at fast, 46.909 mW with each lane at its own run's 10.2986 mW, and mutants 30 of 30 and 20 of 20.
The release run LR3 of the same commit, with L14's records pulled into its clone, rebuilt the lane and the top equal to L5 and L14 byte for byte (DEF and netlists) and gave SIGNOFF PASS on both under ``--release``, with ``lock``, ``record`` and ``frozen`` compared.
Its own checks passed but two: the scan shift through all 20 chains, the four-state reset run, flat timing (setup +0.565 ns at slow, hold +0.039 ns at fast), the level checks (lane 59.7% routed), the top's own power target, the replay window and the lockstep runs (396 of 396); the top's trunk report failed on ``clknet_0_u_rewrite_buffer/pending_clk[5]``, which had a 1.88 um segment on Metal3 between two Metal4 segments at (994.94, 2871.86), and the hand-off, which runs that report, failed with it.
The trunk report of L14's detailed route had passed: the jog came from the final ECO, which takes the wires of every trunk-rule net off and draws them anew.

L15 (commit ``93f7791``) is L14 up to that ECO, whose stage now draws each trunk segment left off the trunk layers anew on them, as the detailed route stage of the lane does (``trunk_strays.tcl``): one net in one round, after which none was left, and the trunk report passed.
``signoff run signoff/reschen_raw_lp.toml --record`` on L15's top gave SIGNOFF PASS (commit ``75b9947``): 31 checks passed, with setup +0.509 ns at slow, hold +0.047 ns at fast and 46.909 mW.
``make lp-power-target`` on L5's and L15's reports, which name the same lane GDS, reads the top's own part at 5.7147 mW against 20.69 mW, and ``make power-window-lp`` reads the replay window at 70.0% of release 1.1's in the lane, 56.9% at the top with its lanes and 24.0% in the top's own part.

The strict antenna deck and L16
-------------------------------

After LR4, the kit's antenna deck made strict, so that a diode or a driver counts only where it joins the net at or below the checked metal, was run on L15's GDS and, for comparison, on L5's, T21's and H7's (KLayout, one thread, about 10 minutes a top). The deck is written from the kit's at run time by ``checks/strict_antenna/run.sh``, which fails on a marker over 220; ``make lp-strict-antenna`` runs it on release 1.2's routed top. The script failed on L15's GDS (4 gate shapes over 220) and passed on L16's (none marked).
L5, T21 and H7 gave no marker.
L15 gave 16 markers at 4 gate shapes, on four layers each, all on ``vf_data[80]``: ``u_lane2``'s output ``vf_data[16]``, whose Metal4 reaches the gates of ``fanout13833`` at (1,125.5, 2,277.7) and ``fanout13834`` at (1,124.3, 2,470.8) with cumulative ratios of 330.2 and 331.7 (Metal4 alone 328.2) against the limit of 200, where up to 220 is taken as standing.
In L5's DEF the lane's output buffer ``output642`` reaches the pin through Metal2, Metal3 and a short Metal4 stub, then a Metal5 jumper from x = 806.4 to 971.5 um, and then 282 um of Metal4 to the pin at the lane's north edge.
Until Metal5 is made, that Metal4 and the top's Metal4 wire to the two buffers carry no diffusion.
The two buffers are the route repair's, added after ``global_route.tcl`` had placed a diode beside each gate that a lane output drives; the sign-off's ``antenna`` check and the kit's deck count the driver on the whole net and pass it.

Run L16 (commit ``b303691``) is L15 with a diode beside each gate of the nets in the copy's ``flow/reschen_raw/antenna_eco_nets.txt``, placed by the final ECO stage: two ``sg13g2_antennanp`` beside the two buffers, at (1,125.6, 2,279.3) and (1,125.6, 2,468.3), with ``vf_data[80]`` routed again and the trunk-rule nets drawn anew as in every run of that stage (one trunk stray, drawn anew on the trunk layers).
Its netlist is L15's with the two diodes, and the strict deck gives no marker on its GDS.
``signoff run signoff/reschen_raw_lp.toml --record`` on L16's top gave SIGNOFF PASS (commit ``ed84d4e``): 31 checks passed, with setup +0.509 ns at slow, hold +0.047 ns at fast, 46.909 mW and 425,932 um2 of cells, 11 um2 more than L15.
In the checkout, its trunk report, the scan shift, the four-state reset run, flat timing (setup +0.565 ns at slow, hold +0.039 ns at fast), the level checks (top 72.7% routed), the top's own power target (5.7147 mW) and the replay window (70.0%, 56.9% and 24.0% of release 1.1's, as L15's) passed; the lockstep runs, which read only the RTL, were not run again there.

The release run LR5 (``make fresh-signoff RELEASE=1.2`` in a fresh clone of ``b303691`` beside the checkout with an empty build folder, release 1.2 on 7 threads beside release 1.0's top on 8, with L16's records of ``ed84d4e`` pulled in during its build) took 4,557 s to build and 112 minutes in all.
It rebuilt the lane and the top equal to L5 and L16 byte for byte (DEF and netlists), and release 1.0's levels equal to T21's, both tops' route repair stages running through ``scripts/canonical_stage.sh``.
``read_lane_lp`` and ``reschen_raw_lp`` gave SIGNOFF PASS under ``--release``, with ``lock`` and ``record`` compared at both and ``frozen`` at the top (30 and 32 checks passed).
Every own check passed, 14 of 14 steps: both trunk reports, the scan shift, the four-state reset run, flat timing (setup +0.565 ns at slow, hold +0.039 ns at fast), the level checks (lane 59.7% routed, top 72.7%), the top's own power target (5.7147 mW), the replay window (70.0%, 56.9% and 24.0% of release 1.1's), the lockstep runs (396 of 396) and the hand-off, whose manifest (59 files, naming release 1.2, run LR5 and commit ``ed84d4e``) is ``runs/lp_handoff_manifest.txt``; its timing excerpt came out equal to LR4's.
The strict antenna deck is not a step of the release run; ``make lp-strict-antenna`` passed on L16's GDS in the checkout, whose DEF LR5's equals.

The release run LR4 (``make fresh-signoff RELEASE=1.2`` in a fresh clone of ``93f7791`` beside the checkout with an empty build folder, release 1.2 on 7 threads beside release 1.0's top on 8, with L15's records of ``75b9947`` pulled in during its build) took 3,853 s to build.
It rebuilt the lane and the top equal to L5 and L15 byte for byte (DEF and netlists), and release 1.0's levels equal to T21's.
``read_lane_lp`` and ``reschen_raw_lp`` gave SIGNOFF PASS under ``--release``, with ``lock`` and ``record`` compared at both and ``frozen`` at the top (30 and 32 checks passed).
Every own check passed, 14 of 14 steps: both trunk reports, the scan shift through 4 lane chains and 20 top chains, the four-state reset run, flat timing (setup +0.565 ns at slow, hold +0.039 ns at fast), the level checks (lane 59.7% routed, top 72.7%), the top's own power target (5.7147 mW), the replay window (70.0%, 56.9% and 24.0% of release 1.1's), the lockstep runs (396 of 396) and the hand-off, whose manifest (59 files, naming release 1.2, run LR4 and commit ``75b9947``) and timing excerpt are ``runs/lp_handoff_manifest.txt`` and ``runs/lp_handoff_timing.txt``.

.. list-table:: release 1.1 against release 1.2 (sign-off, ``workload`` run, ``typ_1p20V_25C``)
   :header-rows: 1

   * - figure (mW)
     - lane R6
     - lane L5
     - top's own part X4
     - top's own part L15
     - top X4
     - top L15
   * - total
     - 14.9227
     - 10.2986 (-31.0%)
     - 24.3486
     - 5.7147 (-76.5%)
     - 84.0392
     - 46.9090 (-44.2%)
   * - clock network
     - 5.3085
     - 3.5509
     - 9.3084
     - 2.5244
     - 
     - 
   * - sequential
     - 6.7749
     - 3.8942
     - 13.6813
     - 1.6043
     - 
     - 
   * - combinational
     - 2.7163
     - 2.7306
     - 1.1363
     - 1.3635
     - 
     - 
   * - macro (SRAMs)
     - 0.1229
     - 0.1229
     - 0.2226
     - 0.2226
     - 
     - 
   * - replay window
     - 15.3800
     - 10.7605 (-30.0%)
     - 24.4662
     - 5.8598 (-76.0%)
     - 85.9863
     - 48.9019 (-43.1%)

The window figures are ``make power-window-lp`` on L5's lane and L15's top against release 1.1's recorded windows (``runs/power_window_1_1.json``), from 17,926.8 to 410,986.0 ns: the lane at 70.0% of release 1.1's, the top with its lanes at 56.9% and the top's own part at 24.0%, against the limit of 85%.
L6's top, with other west pins, had read 46.9835 mW in all and 5.7892 mW in its own part, and L12's 46.9069 and 5.7127 mW.
The full breakdown of release 1.2 is ``make power-breakdown-lp`` on the same reports (``build/power/power_1_2.rst``).
By unit, the lane's copy store fell from 2.70 to 0.89 mW, the register file from 0.32 to 0.11 mW, the block comparison from 0.36 to 0.13 mW and the output stage from 0.18 to 0.05 mW, and the lane's clock buffers from 546 cells and 4.68 mW to 623 cells and 2.65 mW; the equalizer, whose registers load on most cycles, stayed at 2.82 mW.
At the top, the rewrite output fell from 5.19 to 0.57 mW, the rewrite buffer from 4.88 to 1.19 mW, the lane counters from 2.94 to 0.05 mW and the top-level cells from 9.89 to 3.16 mW, and the top's clock buffers from 541 cells and 8.96 mW to 829 cells and 2.06 mW: the gates split the tree into more, smaller branches, most of which stand still.
The plan had estimated 5.2 mW of saving in the lane and 15.3 mW in the top's own part; the sign-off measured 4.62 mW (L5) and 18.63 mW (L15).

Worst paths
-----------

From the sign-off's timing reports of L5 (``read_lane_lp``) and L15 (``reschen_raw_lp``), mode ``func``.

.. list-table::
   :header-rows: 1

   * - level and check
     - slack (ns)
     - start
     - end
   * - lane, setup at slow
     - +0.205
     - ``scan_in[3]``
     - ``u_store/g_time[44].value[5]``
   * - lane, setup at slow
     - +0.243
     - ``scan_in[0]``
     - ``u_input/sample_odd[3]``
   * - lane, setup at slow
     - +0.317
     - ``wc_valid``
     - ``down_valid``
   * - lane, hold at fast
     - +0.041
     - ``u_equalizer/history[21]``
     - ``u_detector_odd/flat_branch[4]``
   * - lane, hold at fast
     - +0.042
     - ``u_equalizer/filled[1]``
     - ``u_equalizer/sum_valid``
   * - top, setup at slow
     - +0.509
     - ``fmt_data[11]``
     - ``u_write_distributor/hold_id_match``
   * - top, setup at slow
     - +0.630
     - ``u_lane3`` (a lane output)
     - ``u_rewrite_output/order_area[127]``, behind the order list's gate
   * - top, hold at fast
     - +0.047
     - ``fmt_head[1]``
     - ``u_write_distributor/hold_head[1]``
   * - top, hold at fast
     - +0.050
     - ``rw_ready``
     - ``u_rewrite_output/rw_data[21]``

The lane's worst setup paths are its scan and port paths against the port budget; its worst hold paths are inside the equalizer and detector at fast.
At the top, the worst setup paths are the formatter's inputs and the lanes' outputs into the rewrite output's order list, whose clock runs through the list's gate; the worst hold paths are the formatter's and ``rw_ready``'s inputs, against the port budgets.

Pictures
--------

.. figure:: lp_lane_routed.png

   Release 1.2's lane, run L5, routed (from its GDS, ``flow/scripts/image.py``).

.. figure:: lp_top_routed.png

   Release 1.2's top, run L16, routed, with release 1.0's outline and pins (from its GDS, ``flow/scripts/image.py``).
