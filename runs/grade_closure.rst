Release 2.0 closure
===================

Both levels of the 125 MHz grade were taken from the trial's RTL and settings (run H5) through the clock tree, routing, the final stage and sign-off, on seven threads (``make grade-lane-final grade-lane-gds grade-lane-routed-views grade-top-final grade-top-gds``).
Run H6 is the first full pass, and H7 the top built again with its pins fixed.

H6, the first full pass
-----------------------

The lane routed without a router violation and signed off with setup +0.257 ns at slow and hold +0.037 ns at fast (``signoff run signoff/read_lane_125.toml``), every check passing but the mutants listed in ``tb/pending`` and the comparison with recorded figures, which had no row yet.
Its worst setup path is ``scan_in`` into a copy-store counter's scan input against the 5.8 ns budget, as in release 1.0 (+0.267 ns at 8.695 ns against 6.5 ns), and its worst hold an SRAM data input (+0.02 ns in the flow's report).
Placed at +0.606 ns with sign-off's wire capacitance, the lane kept +0.317 ns at slow after the flow's extraction and +0.257 ns at sign-off.
Routed, it has 18,877 cells and 295,838 um2, 59.6% of the core with the SRAMs, within the level check's 60%.

The top lost its placed margin at the clock tree, as the trial had allowed for.
The paths from the lanes' ``vf_data`` into the header queue went from +0.639 ns placed to +0.110 ns after the tree (parasitics from placement), because the lane's registers and the top's, balanced to the same mean arrival of about 3.3 ns, are reached through branches that share nothing below the root, so the derates put the launch late and the capture early over the whole insertion:

::

   2.162    2.162   clock network delay (propagated)
   2.048    4.210 ^ u_lane1/vf_data[16] (read_lane)
   0.531    4.740 ^ place12308/X (sg13g2_buf_2)
   0.777    5.517 ^ place12307/X (sg13g2_buf_4)
   ...
  10.318            data arrival time
   3.050   11.050   clock network delay (propagated)
            0.110   slack (MET)

The global routes read 0.2 to 0.7 ns worse again (``u_lane1/scan_in`` at -0.72 ns after the repair of the route stage), and three units of overflow beside ``u_lane2``'s clock pin made every global route of the repair stage run its 100 congestion iterations (25 minutes against 7 in release 1.0).
The route-repair stage ended at -0.208 ns on its estimate, and the first extraction gave +0.397 ns at slow and +0.030 ns of hold at fast.
The final ECO, which repairs hold alone (``ROUTE_ECO_DESIGN = 0``), found nothing to repair: no cell was added, resized or moved and no net changed, and its router session, which draws the 235 trunk-rule nets anew, left none of the 18 violations that the route-repair stage had left.
Sign-off gave setup +0.433 ns at slow and hold +0.021 ns at fast, with DRC, LVS, antennas, routing and IR drop passing.

``frozen`` failed on 162 pins: every formatter and rewrite pin on the west edge was 2.94 um south of release 1.0's.
The floorplan placed that pin window above the grade's north lanes, which start 3.78 um lower since the lane is one row shorter, and the fixed height of the lanes was only added above them.
The window now starts two lane heights and two channels of release 1.0 above the south lanes, and the signal pins of H7's floorplan equal release 1.0's, all 362 of them.

Own checks on H6, at 8.0 ns, all passed: both trunk reports (every trunk segment on Metal4 and Metal5 at 0.40 um or more), the scan shift through the lane's 4 chains and the top's 20, the four-state reset simulation, flat timing (setup +0.170 ns at slow into ``u_lane3``, hold +0.027 ns at fast) and the level checks (lane 59.6% routed, 56.0% on the placed netlist, channels 34.56 and 34.02 um).

H7, the top with release 1.0's pins
-----------------------------------

The top was built again from its floorplan on H6's lane.
Its global routes left no overflow this time, so the route-repair stage took 9 minutes, and it ended at -0.148 ns on its estimate against H6's -0.208 ns.
The final ECO added one hold buffer (1 cell, 2 nets) and its router session left no violation.

H7's first sign-off failed ``electrical`` by 0.01 ns: ``wire13243/A`` and the antenna diode beside it had 0.91 ns of transition at slow against 0.9 ns, on a long net that an ``sg13g2_buf_8`` of the route-repair stage drives.
The final ECO therefore sizes up the buffers that drive a slew miss in the grade, with no new cell or net (``route_eco.tcl``), which the design review allows there (finding G2).
Run again on H7's routed database, the final stage sized up two buffers, added the same hold buffer (3 cells new, resized or moved, 6 nets changed) and left no pin over a limit.

.. list-table:: the top's setup at slow and hold at fast by stage (ns)
   :header-rows: 1

   * - stage
     - H6 setup
     - H6 hold
     - H7 setup
     - H7 hold
   * - placed (sign-off RC, ideal clocks)
     - +0.639
     -
     - as H6
     -
   * - after the tree (from placement)
     - +0.110
     - +0.053
     - +0.101
     - +0.050
   * - global route, after its repairs
     - -0.208
     - +0.120
     - -0.148
     - +0.120
   * - extracted, before the final ECO
     - +0.397
     - +0.030
     - +0.436
     - +0.038
   * - after the final ECO (flow)
     - +0.401
     - +0.026
     - +0.441
     - +0.040
   * - sign-off
     - +0.433
     - +0.021
     - +0.441
     - +0.052

The final ECO repaired hold in both runs, and in H7 also sized the two slew drivers, with no new cell or net for either; the worst setup path did not change (+0.441 ns in the flow's report before and after).
The trial's worst paths kept their margin to sign-off: in the lane ``byte_first`` into ``u_store/head_opening`` went from +0.606 ns placed to +1.034 ns after extraction, and the equalizer's ``history`` into the carry-save words to +0.981 ns; at the top the lanes' ``vf_valid`` and ``vf_data`` into the header queue went from +0.639 ns placed to +0.636 ns after extraction.
The top's worst path after extraction is inside ``u_rewrite_buffer``'s area search (``free`` into ``free``, +0.441 ns), and the lane's are its port paths against the 5.8 ns budget (+0.293 ns).

Sign-off of H7 with the sized drivers (``signoff run signoff/reschen_raw_125.toml --record``) passed 29 checks, ``frozen`` among them (ports, pins, pin order and outline equal release 1.0's), with setup +0.441 ns at slow, hold +0.052 ns at fast, IR drop 0.13%, no pin over a limit, and DRC and LVS clean.
``levels`` is open because the lane's own run is OPEN on its listed mutants.
The ``mutants`` check of that run did not start its bench ("prlimit: failed to execute ... Text file busy", a script run while it was still being written, with three flows loading the machine), and ``--only mutants`` run again right after gave OPEN, 25 of 30 caught, as listed.

Own checks on H7, at 8.0 ns, all passed: the top's trunk report (731 segments on Metal4 and 577 on Metal5, at 0.40 um or more), the scan shift through 20 chains, the four-state reset simulation, flat timing (setup +0.441 ns at slow, hold +0.028 ns at fast, the top on the lane's view within 0.1 ns) and the level checks (top 72.2%, lane 59.6%).

Not run on H7 with the own checks: the lane's trunk report, which H6 ran on the same lane.

H8, the release run
-------------------

H8 is ``make fresh-signoff RELEASE=2.0 FRESH=/work/rc13 HANDOFF_RUN=H8``: ``make signoff-grade`` in a fresh clone of ``2a7b275`` beside the checkout with an empty build folder, the grade on 7 threads and release 1.0's top beside it on 8.
Commit ``393bc36``, which adds only the records of H7 (``runs/``, the README and two chapters), was pulled into the clone while its build ran, so that its sign-off compared H7's recorded figures.
The build took 2,672 s (45 minutes) for both grade levels and release 1.0's levels at once.
Both grade levels came out equal to H6's lane and H7's top byte for byte (DEF and netlists), and release 1.0's levels equal to release 1.0's (the build folder of T24).

The script ran the lane's sign-off beside the top's, and the top's run looked for the lane's own finished run before it existed.
The lane gave SIGNOFF OPEN with only ``mutants`` open and its record compared (setup +0.257 ns, hold +0.037 ns).
The top's first run failed ``lvs`` ("nothing shows that this macro is clean"), ``levels`` ("no run of its own has judged this GDS"), ``record`` (power 29.1 mW without the lanes' 16.84 mW each, against 96.47 recorded) and ``drc``, which without the lane's signed-off run also checked the lane's layout inside the top and flagged 8,192 ``metal1_pin`` shapes off the 5 nm grid there, and took 106 minutes.
Every other check of that run passed, ``frozen`` and ``electrical`` among them, with H7's figures: setup +0.441 ns at slow and hold +0.052 ns at fast.
``scripts/signoff_grade.sh`` now signs the lane off first, and the top's sign-off was run again in the same clone once the lane's run had ended: SIGNOFF OPEN with 30 checks passing, ``drc``, ``lvs``, ``frozen``, ``electrical`` and ``record`` among them, and only ``mutants`` (as listed) and ``levels`` (which follows the lane's OPEN) open.
The own checks of H8 all passed on the rebuilt levels: trunk reports at both levels, scan shift, four-state reset simulation, flat timing and level checks.
``make grade-handoff`` built the grade's hand-off (59 files, the manifest naming release 2.0 and commit ``393bc36``), whose manifest and timing excerpt are ``runs/grade_handoff_manifest.txt`` and ``runs/grade_handoff_timing.txt``.
``signoff run --release`` was not run on the grade, since the listed mutant rows are open items and its bars allow none.

H10, a release run during release 1.2's work
--------------------------------------------

H10 is ``make fresh-signoff RELEASE=2.0`` in a fresh clone of ``d95111e`` beside the checkout with an empty build folder, the grade on 7 threads beside release 1.0's top on 8, at a lower priority than release 1.2's runs beside it.
The build took 3,965 s.
Both grade levels came out equal to H6's lane and H7's top byte for byte (DEF, by the SHA-256 sums in ``runs/grade_handoff_manifest.txt``), and release 1.0's levels equal to T21's.
``read_lane_125`` and ``reschen_raw_125`` gave SIGNOFF PASS under ``--release`` with ``lock``, ``record`` and, at the top, ``frozen`` compared (setup +0.257 and +0.441 ns, hold +0.037 and +0.052 ns), and every own check and the hand-off passed, 10 of 10 steps.

H12, a release run on the route repair through the canonical stage
------------------------------------------------------------------

H12 is ``make fresh-signoff RELEASE=2.0`` in a fresh clone of ``22a08ae``, whose flow runs the top's route repair stage through ``scripts/canonical_stage.sh`` for release 1.0's top and for the grade's, alone on the machine but for release 1.1's run T29 in its sign-off steps, with an empty build folder, the grade on 7 threads beside release 1.0's top on 8.
The build took 2,702 s, and both route repair stages ran on one thread through the script.
Both grade levels came out equal to H6's lane and H7's top byte for byte (DEF), and release 1.0's levels equal to T21's.
``read_lane_125`` and ``reschen_raw_125`` gave SIGNOFF PASS under ``--release`` with ``lock``, ``record`` and, at the top, ``frozen`` compared (setup +0.257 and +0.441 ns, hold +0.037 and +0.052 ns), and every own check and the hand-off passed, 10 of 10 steps.
