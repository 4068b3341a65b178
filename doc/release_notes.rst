Release notes
=============

Releases 1.4, 2.2 and 3.2
-------------------------

Releases 1.4, 2.2 and 3.2 are releases 1.3, 2.1 and 3.1 with the repairs of design review findings J1 and J2, and they replace them for chip integration.
Releases 1.3, 2.1 and 3.1 keep the fault of J1 and stay buildable from their own commits.

What changed
~~~~~~~~~~~~

* Verdicts: a block whose ID is invalid at byte 2 gets a flagged verdict against the copy that it took at its start, whatever the thresholds, so that it never passes a copy (J1). The interface chapter's Verdicts and the reference model state the rule.
* The testbench replays the new case ``unreadid`` as the last part of ``missed``; the repaired ``noise`` case and the lane's unit bench expect the blocks with an invalid ID flagged. The part ``waiting`` takes the number of copies, the track starts and the phase of the writes, and ``tb/waiting_sweep.py`` sweeps them.
* The tops' route repair holds every clock buffer in place through all its legalizations (J2), and release 3.2's frees and legalizes again a held cell that fails the rows check after the first repair.
* The lane's global route stage repairs slew and hold again on the repaired routes and sizes up the buffers that drive SRAM inputs over 0.35 ns on placement's estimate.

These are ``repair/release_1_4.patch`` and ``repair/release_2_2.patch`` on the copies of releases 1.2 and 2.0, and ``compact/release_3_2.patch`` on release 3.0's compact flow, each holding the repairs of the previous repaired release too.

What is unchanged
~~~~~~~~~~~~~~~~~

* The ports, register map, clocks, modes, budgets, floorplans, outlines, pins, grids, clock structures and library grade of releases 1.3, 2.1 and 3.1.
* The sign-off configurations and their locked limits: ``read_lane_lp`` and ``reschen_raw_lp`` for release 1.4, ``read_lane_125`` and ``reschen_raw_125`` for release 2.2, and ``read_lane_lp`` and ``reschen_raw_compact`` for release 3.2.

Levels and runs
~~~~~~~~~~~~~~~

Every level was laid out again from its synthesis (``runs/repairs_1_4.rst``): release 1.4's lane in run N5 and top in N6, release 2.2's lane in N4 and top in N7, and release 3.2's compact top in N10 on N5.
Each signed off with ``--record``, and the own checks passed on each, with the trunk reports without pin escapes failing as ``tb/pending`` lists; the figures are in the README.
The hand-offs of all three releases are recorded in ``runs/``.
Release 1.4's release run NR1, in a fresh clone of ``7e68b54``, passed all 16 steps with SIGNOFF PASS under ``--release`` at both levels, and rebuilt N5 and N6 byte for byte; no release run was made of releases 2.2 and 3.2.

What is open
~~~~~~~~~~~~

* The clock trunks' pin escapes on Metal2 and Metal3 at single width (design review, G4), listed in ``tb/pending``.
* The verify latency behind copies that wait (design review, G5), behind the flagged blocks of lower-numbered lanes, and of a block left unassigned, refused while two verdicts wait, behind copies still undecided or with its valid ID misread, with the figures of the verification chapters and the README (design review, J3 and J6).
* The tops' surviving mutant of a lane's ``DISTANCE`` bit in ``D + 21`` (verification chapter of the copies).
* The kit's antenna deck made strict fails release 1.4's and 2.2's tops on buffers of five ``vf_data`` nets each (design review, J5), listed in ``tb/pending``.

Releases 1.3, 2.1 and 3.1
-------------------------

Releases 1.3, 2.1 and 3.1 are releases 1.2, 2.0.1 and 3.0 with the repairs of design review findings G1 to G3, and they replace them for chip integration.
Releases 1.0 to 3.0 keep the three faults and stay buildable from their own commits; HEAD's copies of releases 1.2 and 2.0 carry the repairs.

What changed
~~~~~~~~~~~~

* Block assignment: a valid ID that names no copy of the window leaves its block unassigned, even when it took the head copy at its start, and counts it in ``UNMATCHED``.
* Early ends: a block that a comma ends before its byte 2 is dropped, as one that the track end ends, so a slip of any size leaves the flywheel's block no verdict.
* The rewrite buffer: every flagged verdict keeps its data in one of 48 areas, a lane that needs an area while all are used is held back, and the top takes read data beats whatever ``vf_ready`` is, with the lane parking a refused beat for them. The no-data bit and ``RW_OVERFLOW`` read 0.
* The time-out limit is ``D + 21``, or 4094 when that is larger, so every ``DISTANCE`` gives a time-out.
* The interface chapter, specification, protocol model chapter and reference model state these rules, and close nine rules that the interface left open (register bits outside fields, the reset's first sampled edges, header order, a comma in the cycle of byte 2, equal IDs, waiting verdicts of retired copies, ``RW_STATUS``'s header count, ``UNMATCHED``'s meaning and the held words of the rewrite buffer's banks).
* The testbench replays the cases of ``tests/cases/repaired`` and has the parts ``slip``, ``falsecomma``, ``lostblock``, ``holdback``, ``assign``, ``areas`` and ``timeout`` in its twelve runs; the unit benches and the Murphi models follow the repaired rules.
* The flow changes of the implementation chapter, Releases 1.3, 2.1 and 3.1, the repairs.

These are ``repair/release_1_3.patch`` and ``repair/release_2_1.patch`` on the copies of releases 1.2 and 2.0, and ``compact/release_3_1.patch`` on release 3.0's compact flow.

What is unchanged
~~~~~~~~~~~~~~~~~

* The ports, register map, clocks, modes, budgets, floorplans, outlines, pins, grids, clock structures and library grade of releases 1.2, 2.0.1 and 3.0.
* The sign-off configurations and their locked limits: ``read_lane_lp`` and ``reschen_raw_lp`` for release 1.3, ``read_lane_125`` and ``reschen_raw_125`` for release 2.1, and ``read_lane_lp`` and ``reschen_raw_compact`` for release 3.1.

Levels and runs
~~~~~~~~~~~~~~~

Every level was laid out again from its synthesis (``runs/repairs.rst``): release 1.3's lane in run F9 and top in F16, release 2.1's lane in F2 and top in F17, and release 3.1's compact top in F22 on F9.
Each signed off with ``--record`` on the design and bench of commit ``6bdb46b`` (release 3.1's top with the final ECO of ``45467ae``), and the own checks passed on each but release 3.1's trunk report and level checks, with the trunk reports without pin escapes failing as ``tb/pending`` lists; the figures are in the README.
No release run was made in a fresh clone.

What is open
~~~~~~~~~~~~

* The clock trunks' pin escapes on Metal2 and Metal3 at single width (design review, G4), listed in ``tb/pending``.
* The verify latency behind copies that wait (design review, G5), with the figures of release 1.4's sweep.
* One trunk jog on Metal3 in release 3.1's top (``compact-top-trunks`` in ``tb/pending``), and its level checks, which read one lane's clock 0.065 ns off its view (``compact-level-checks``).
* The tops' surviving mutant of a lane's ``DISTANCE`` bit in ``D + 21`` (verification chapter of the copies).

Release 3.0
-----------

Release 3.0 is release 1.2 in a later controller's slot for the read channel, 2,052.48 um wide and at most 2,750 um high.
Its top is floorplanned again in 723 rows, a die of 2,052.48 x 2,748.06 um (5,640,338 um2, 16.3% less than release 1.2's), and closed from its synthesis on release 1.2's hardened lane, run L5.
The top is not a drop-in for release 1.0's: it keeps the ports, edges and pin order, but not the outline or the pins' places (integration chapter of the copy).
Releases 1.0, 1.1, 1.2 and 2.0 stay buildable and signed off beside it, as they are.

What changed
~~~~~~~~~~~~

* The outline, from a row count in place of the ratio of 1.6:1, which release 3.0's specification replaces with the controller's slot; the floorplan check holds the slot's width and height.
* The pins' places on the west and north edges, in windows of 407.24 and 443.92 um, and everything that the strip's height sets: the TopMetal2 stripes over the strip, the lanes' clock trunk, the scan bands and the spare cells' sites.
* The register tree's balance to the lanes, which measures the lanes' clock pins again after each step of its root chain and leaves the lanes' registers 0.15 ns ahead of the top's (``LANE_REGISTER_LEAD``).
* The route repair on the global routes, which keeps its new cells out of the centre channel's clock window (``CHANNEL_KEEPOUT``), repairs slews with a margin of 50% in place of 35%, and leaves 0.1 ns of setup when it repairs hold.
* The final ECO, which sizes up the drivers of the pins left over the slew limit and repairs setup by sizing, without a design repair.

These are ``compact/release_3_0.patch`` on release 1.2's flow, specification and integration chapter in a folder of release 1.2's copy, ``compact/compact.mk``, and the sign-off configuration ``signoff/reschen_raw_compact.toml`` with the locked ``reschen_raw_compact.limits.toml``.
Outside release 3.0, ``scripts/canonical_stage.sh`` takes a flow folder by ``CANONICAL_FLOW`` and runs the same command without it, and ``make same-design`` holds release 1.2 to ``b303691``, the commit that its release run LR5 built.

What is unchanged
~~~~~~~~~~~~~~~~~

* Release 1.2's RTL, testbench, cases, constraints, clock gates and every lane flow file, byte for byte (``make same-design``), and the lane itself, run L5, whose database, DEF, netlists, parasitics and views the release run compares with LR5's.
* The function, ports, register map, clocks, modes, budgets, uncertainty, derates, transition limits, trunk rule, layers, IR-drop share, library grade, full scan, clock gating and spare cells.
* Everything that is tied to the lanes: the cluster and its channels, the north mouth's blockages, the channel's window, the centre channel's supply pair and bridge, and the TopMetal1 straps.

What was not run again
~~~~~~~~~~~~~~~~~~~~~~

* The testbench, mutants, coverage and lockstep runs on this configuration's own files, which are ``reschen_raw_lp``'s, as ``make same-design`` shows; CI runs them there, and the sign-off runs the locked bench on the compact top's netlists.
* The lane's flow, whose results are L5's.
* The power window study of release 1.2; the top's own power is reported against release 1.2's (``make compact-power``), as no target.

Levels and release runs
~~~~~~~~~~~~~~~~~~~~~~~

The lane is run L5's.
The top is run K6's, built from commit ``cabfbb5`` and signed off with ``--record`` at commit ``fb008dd``: setup +0.301 ns at slow, hold +0.081 ns at fast, 0.119% of IR drop and 46.868 mW, of which 5.6742 mW is its own part.

The release run is ``make fresh-signoff RELEASE=3.0`` in a fresh clone beside the checkout with an empty build folder, release 3.0 on 7 threads beside release 1.0's top on 8.

.. list-table::
   :header-rows: 1

   * - run
     - clone, pulled in during the run
     - result
   * - KR1
     - ``d71aab8``
     - Stopped by hand after its build, whose compact top equalled run K5 byte for byte, once K5's sign-off had found the M4.b marker that the final ECO's routes left.
   * - KR2
     - ``cabfbb5``; K6's records of ``fb008dd`` and the hand-off fix of ``79405a7`` before the steps that read them
     - 85 minutes. The compact top's DEF and netlists equal K6's byte for byte, the lane's database, DEF, netlists, parasitics (without their write time) and views equal L5's as LR5 handed them off, and release 1.0's top equals T21's. SIGNOFF PASS on ``read_lane_lp`` and ``reschen_raw_compact`` under ``--release``, with ``lock``, ``record`` and ``frozen`` compared, and the lane GDS's hash equal to the one that ``read_lane_lp``'s report names. Every own check and the hand-off pass (``runs/compact_handoff_manifest.txt``, ``runs/compact_handoff_timing.txt``). The last step, 14 of 15 before it passing, compared the hand-off's lane GDS and SPEF with LR5's too and failed on their write times; run again in the clone in the form of ``79405a7``, which leaves those two out, it passed on the other 16 lane files.

Release 1.2
-----------

Release 1.2 is release 1.1's function at 115 MHz in the same long-life grade, with clock gates in front of the registers that the ``workload`` run shows idle.
Both levels are built again from the RTL, and the top is a drop-in for release 1.0's, with its outline, ports, pin shapes and pin order.
Releases 1.0, 1.1 and 2.0 stay buildable beside it, as they are.

What changed
~~~~~~~~~~~~

* 22 clock gates in the lane, in front of the copy store's words, queue, limits and slots, the register file's read value and ``UNMATCHED``, the detectors' valid history, the output register, the block comparison's counts and the framer's byte registers, and one in each SRAM wrapper, whose capture register now loads only in the cycle after a read.
* 30 clock gates at the top and one in each of its two SRAM wrappers, in front of the rewrite buffer's pending words, low halves, IDs and area list, the lane counters, the down bus and copy counts, the bridge's held request and answer, and the rewrite output's order list, header queue, prefetch, staged data, output register, counts and ring pointers.
* Every gate's ``test_enable`` is ``scan_en``, and every gate in front of registers with an asynchronous reset is open while that reset is asserted.
* The scan stitch, which moves a register with a reset into a band of registers that has none; the top's first design repair on global routes, with eight legalization passes; the top's timing and antenna repairs on global routes, made by its route repair stage alone (``GLOBAL_ROUTE_REPAIR = 0``); and the top's west pin window, placed from release 1.0's lane height.
* The top's route repair stage, which runs through ``scripts/canonical_stage.sh`` on one thread, with the repository reached by a link of fixed length and a fixed environment, so that a fresh clone places its buffers as the checkout does (``runs/power_1_2.rst``, The route repair from another folder). Release 1.0's flow, on which releases 1.1 and 2.0 build, now runs its top's route repair stage through the same script, because as released, started on eight threads and set to one, that stage placed its buffers differently from one run or folder to another, and two fresh clones (T26 and LR3) built release 1.0's top with another layout. So run, the stage gave T21's and H7's global route databases byte for byte (trials T27, T28 and H11).
* The top's final ECO stage, which draws trunk segments left off the trunk layers anew on them (``trunk_strays.tcl``), as the lane's detailed route stage does.
* The top's final ECO stage, which places a diode beside each gate of the nets listed in ``flow/reschen_raw/antenna_eco_nets.txt`` of the copy: ``vf_data[80]``, whose lane driver joins its pin only through Metal5 and whose two route-repair buffers reached cumulative antenna ratios of 330.2 and 331.7 under the kit's deck made strict (run L16; ``make lp-strict-antenna``).
* The hand-off, which builds release 1.2's levels.

These are ``lp/release_1_2.patch``, laid over release 1.1's patch in a copy by ``make lp-src``, and the sign-off configurations ``signoff/read_lane_lp.toml`` and ``signoff/reschen_raw_lp.toml``.

What is unchanged
~~~~~~~~~~~~~~~~~

* The function at the ports, the register map and every register's value in every cycle, held to release 1.1's by the lockstep runs and the module proofs (verification chapter of the copy, Release 1.2).
* The testbench, its cases and run list, and release 1.1's patch, which are locked, and the ``workload`` run on which power is judged.
* The period, uncertainty, port budgets, drivers and loads, derates, transition limits, trunk rule, layers, IR-drop shares, die-area goals, utilization and every other target of release 1.1.
* The released RTL, constraints, flow scripts and settings, so that ``make`` still builds releases 1.0 and 1.1 and ``make grade-...`` release 2.0 from their release commits' inputs (``make same-design``, which names the route repair stage's script as the one change).

What was not run again
~~~~~~~~~~~~~~~~~~~~~~

* The reference model, its cases and the protocol models, whose function does not change.
* Release 1.1's window runs, whose figures are recorded in ``runs/power_window_1_1.json`` from R6's and X4's layouts.
* The lockstep runs and the lane's sign-off in the checkout on run L16, whose RTL and lane are L15's; the top's sign-off, own checks and window were run again on it there, and the release run LR5 ran every step on L16's flow.
* Nothing of releases 1.0, 1.1 and 2.0 was run again in the checkout. Their fresh-clone runs made during this work are listed under Release 2.0.1 (H10 and H12) and Release 1.1 (T26, T29 and T30).

Levels and release runs
~~~~~~~~~~~~~~~~~~~~~~~

The lane is run L5's, signed off with ``--record`` at commit ``98f91f4`` and rebuilt equal in L14.
The top is run L16's (commit ``b303691``), signed off with ``--record`` at commit ``ed84d4e``.
L16 is L15 with two antenna diodes beside the gates of ``vf_data[80]``, and its sign-off figures equal L15's.
The sign-off's ``goals`` check read 640 cycles a block at both levels and a worst verify latency of 48 cycles at the top, and its ``ir`` check 0.06% of drop in the lane of L5 and 0.11% at the top of L16.
The lane's die is 1,004.16 x 1,028.16 um (1,032,437 um2 against the goal of 1,038,000 um2), one row taller than release 1.0's, and the top keeps release 1.0's die.

Each release run is ``make fresh-signoff RELEASE=1.2`` in a fresh clone beside the checkout with an empty build folder, release 1.2 on 7 threads beside release 1.0's top on 8, with the records of the named commit pulled in during the build.

.. list-table::
   :header-rows: 1

   * - run
     - clone, records
     - result
   * - LR4
     - ``93f7791``, L15's of ``75b9947``
     - Both levels equal to L5 and L15 byte for byte, and release 1.0's levels equal to T21's. SIGNOFF PASS on ``read_lane_lp`` and ``reschen_raw_lp`` under ``--release`` with ``lock``, ``record`` and ``frozen`` compared. Every own check and the hand-off pass, 14 of 14 steps.
   * - LR5
     - ``b303691``, L16's of ``ed84d4e``
     - 112 minutes. Both levels equal to L5 and L16 byte for byte (DEF and netlists), and release 1.0's levels equal to T21's. SIGNOFF PASS as in LR4, and 14 of 14 steps, with the hand-off manifest ``runs/lp_handoff_manifest.txt`` and a timing excerpt equal to LR4's.

The earlier release runs LR1 to LR3 and both of these are described in the run record Release 1.2 power recovery.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0's layouts, unchanged, signed off with a stronger testbench, and releases 1.0 and 1.1 signed off again with the same testbench.
Only benches, their vector generator, documents and make targets change, and every release builds the design of its release commit (``make same-design``).

What changed
~~~~~~~~~~~~

* The top-level testbench: new phases in ``chanreset``, ``ahbreset``, ``bridge``, ``equalizer``, ``framing`` and ``testmode`` and a passive verify-latency check, each written from a behaviour that the interface chapter or the specification states (verification chapter, Runs and Surviving mutants). The run list, the cases and the ``workload`` run's stimulus are unchanged.
* The verify latency is held to the specification's budget, 48 cycles in releases 1.0 and 1.1 and 49 in release 2.0, in each release's own copy of the testbench.
* The seven unit testbenches run in ``make unit-benches`` and in CI on the RTL of each release they apply to, and each is shown failing on a wrong expected value. The vector generator's equalizer and detector models now restart at a track end, which removes the 20 and 1 mismatches that every release's RTL had shown.
* The interface chapter states three rules that the new checks rest on and the RTL already kept: an address phase driven during ``hresetn`` is taken only in the first cycle after it, the first sample pair after a channel reset starts a track, and a block that ends before its byte 2 is outside the verify bound.
* ``make check-runs``, ``make same-design`` and their failing cases, and ``SIGNOFF_BARS=--release`` in the release runs.
* ``tb/pending`` holds no sign-off row. Three survivors that no short run can show are listed there under keys of the project's own.

What is unchanged
~~~~~~~~~~~~~~~~~

* The RTL, constraints, flow scripts and specification of every release, and so every layout: release 2.0's levels are H6's and H7's, release 1.1's ECO is X4's and release 1.0's levels are T21's, byte for byte in the DEF and netlists of the release runs.
* Every figure on record. The ``workload`` run, which gives the power figure and the recorded verify latency, is unchanged.

What was run again
~~~~~~~~~~~~~~~~~~

* Mutant draws of every configuration with the new bench, and with seeds 2 and 3 at both grade levels and release 1.1's (run M1, ``runs/bench_2_0_1.rst``), and ``gatesim`` on every configuration's built netlists.
* ``make fresh-signoff RELEASE=2.0`` (run H9) and ``RELEASE=1.1`` (run T25), each in a fresh clone with an empty build folder and judged by the release bars.

Release runs
~~~~~~~~~~~~

Each run on the grade is ``make fresh-signoff RELEASE=2.0`` (H9 in its two steps, with the final bench pulled in between them) in a fresh clone beside the checkout with an empty build folder, the grade on 7 threads beside release 1.0's top on 8, judged by the release bars.
H10 and H12 were made during release 1.2's work, H12 on the route repair stage through ``scripts/canonical_stage.sh``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - H9
     - build of ``3c7bba0``, then ``a32ea83`` pulled in for the sign-off
     - Both grade levels equal to H6 and H7 byte for byte, and release 1.0's levels equal to T21's. SIGNOFF PASS on ``read_lane_125`` and ``reschen_raw_125`` under ``--release`` with ``lock``, ``record`` and ``frozen`` compared. Every own check and the hand-off pass, 10 of 10 steps.
   * - H10
     - ``d95111e``
     - As H9, 10 of 10 steps.
   * - H12
     - ``22a08ae``
     - 67 minutes, otherwise as H9, 10 of 10 steps.

The runs T25, T29 and T30 of releases 1.0 and 1.1 with this testbench are listed under Release 1.1.
H9 and T25 are described in the run record Release 2.0.1: the bench, and H10 and H12 in the run record Release 2.0 closure.

Release 2.0
-----------

Release 2.0 is a 125 MHz speed grade of release 1.1: ``clk`` runs at 8.0 ns, with release 1.1's function and register map and every other target of release 1.1.
It is commit ``393bc36``, whose build inputs are those of ``2a7b275``; later commits hold records and documents only.
Both levels sign off at 8.0 ns with only the mutant bar open, as listed in ``tb/pending`` (run H8, ``runs/grade_closure.rst``).
Both levels are built again from the RTL, and the top is a drop-in for release 1.0's, with its outline, ports, pin shapes and pin order.
Releases 1.0 and 1.1 stay buildable beside it, as they are.

What changed
~~~~~~~~~~~~

* The clock period and the budgets that follow from it (implementation chapter, Release 2.0), among them the lane's port budget of 5.8 ns for the top and 1.94 ns for the lane.
* The specification's clock, its verify-latency table (the header queue as a stage of its own, 49 of 50 cycles) and its Memories section, whose SRAM read had the clock advance on the wrong side.
* ``equalizer``: the sum of products is kept in carry-save form between the two stages, with the same flops and outputs.
* ``write_distributor``: the block ID is compared on the held beat, and a block's last beat is counted without the first beat's checks.
* ``rewrite_buffer``: the commit's room is compared from the held count before the verdicts arrive.
* ``rewrite_output``: the header bypass is removed, so a header leaves the queue at the earliest in the cycle after its verdict; queue entries are chosen by their distance from the tail, the order list's next entry is written whatever ``rw_ready``, and the ring mode is worked out for both values of ``rw_ready``.
* ``lane_counters``: verdict beats and dropped blocks are counted one cycle after they arrive.
* The protocol model of the pipeline, without the bypass.
* The flow's placement stage sizes with a setup margin and gives the SRAMs their clock advance, the top's floorplan places the formatter and rewrite pins from release 1.0's lane height, and the top's final ECO also sizes up the buffers that drive a slew miss.

These are ``grade/release_2_0.patch``, laid over release 1.1's patch in a copy by ``make grade-src``, and the grade's sign-off configurations ``signoff/read_lane_125.toml`` and ``signoff/reschen_raw_125.toml``.

What is unchanged
~~~~~~~~~~~~~~~~~

* The function seen at the ports, the register map and every register's value, apart from the verify latency, which stays within its bound, and a counter's update, one cycle later.
* The testbench, its cases and release 1.1's patch, which are locked for the grade.
* The long-life platform, the interface delays, the uncertainty, the transition limits, the trunk rule, the layers and the IR-drop share of each level.
* The released RTL, constraints and flow in ``rtl/``, ``constraints/`` and ``flow/``, so that ``make`` still rebuilds releases 1.0 and 1.1.

What was not run again
~~~~~~~~~~~~~~~~~~~~~~

* The reference model and its cases, whose function does not change.
* The equalizer's unit testbench gives no verdict on release 1.1's equalizer or the grade's, since both report the same 20 mismatches against its vectors, so the grade's carry-save sum was compared with release 1.1's outputs on those vectors instead (equal on all five seeds tried) and is covered by the locked testbench and by sign-off's ``equiv``.

The testbench's sweep over 32 seeds was run on the grade's copy (``make grade-bench-seeds``): all 384 runs pass at the locked scripts' period of 8.695 ns, with a worst verify latency of 49 cycles.
The protocol models were run again (``make model`` on the grade's copy): the message model as before, and the pipeline model without the bypass (1,757,844 states, no error).

Levels and release run
~~~~~~~~~~~~~~~~~~~~~~

The lane is run H6's and the top run H7's, both built with the grade patch of ``2a7b275``.
H6's lane was built at ``c724880``, whose lane inputs are the same.
H6's lane die is 1,004.16 x 1,020.60 um (1,024,846 um2 against the goal of 1,038,000 um2), one row shorter than release 1.0's, with 0.07% of IR drop, and H7's top keeps release 1.0's die of 6,742,027 um2 (goal 6,880,000 um2), with 0.13%.

The release run H8 is ``make fresh-signoff RELEASE=2.0`` in a fresh clone of ``2a7b275`` with an empty build folder, the grade on 7 threads beside release 1.0's top on 8, with the records commit ``393bc36`` pulled in during the build (45 minutes).
It rebuilt both grade levels equal to H6 and H7 byte for byte and release 1.0's levels equal to T24's, passed every own check at 8.0 ns and built the grade's hand-off (``runs/grade_handoff_manifest.txt``, ``runs/grade_handoff_timing.txt``).
The lane gave SIGNOFF OPEN with only ``mutants`` open and its record compared.
The top's sign-off, run again in the same clone after the lane's had ended, gave SIGNOFF OPEN with 30 checks passing, and only ``mutants`` (as listed) and ``levels`` (which follows the lane's OPEN) open.
``signoff run --release`` was not run on the grade, since its bars allow no listed row.

Release 1.1
-----------

Release 1.1 changes one rule of register access: a write to a read-only register completes with an ERROR response and changes nothing, where release 1.0 ignored it and completed with OKAY.
It is commit ``86e1911``, built as a metal-only ECO on release 1.0's routed top, from the top's spare cells, and release 1.0 stays buildable beside it.

What changed
~~~~~~~~~~~~

* The interface chapter's register access, the specification's unit table and the protocol model's description (a refused write never reaches the down bus).
* ``register_bridge``: a write to any top register, or to ``LANE_STATUS`` or ``UNMATCHED`` of a lane, is refused in the decode state and answered with ERROR, like an unmapped address, with no lane access.
* The testbench and the unit bench of the AHB slave and bridge, with the new cases listed in the design review (E1 to E4).
* The top's layout: 6 spare cells of groups 17, 18 and 24 are connected, 6 nets are new and 12 reconnected, and of the 104 trunk-rule clock nets, which the ECO's router session draws anew, 4 come back with other wires (22 nets in all, 20 by sign-off's count). No cell is added, moved, removed or resized, and the base layers and the clock tree's cells are release 1.0's.

These are the patch ``eco/release_1_1.patch`` (specification, RTL and benches, applied to a copy by ``make eco-src``) and the ECO stage in ``eco/``.

What is unchanged
~~~~~~~~~~~~~~~~~

* ``read_lane``: its database, GDS and views are release 1.0's.
* The released RTL, constraints and flow scripts in ``rtl/``, ``constraints/`` and ``flow/``, so that ``make`` rebuilds release 1.0's databases exactly. A fresh build of both levels in an empty build folder (run T23) gave DEF and netlists equal to release 1.0's byte for byte.
* Reads, writes of read-write registers, wait states, and every other ERROR case.

What was not run again
~~~~~~~~~~~~~~~~~~~~~~

* The lane's sign-off, which release 1.0's run stands for (the lane is unchanged). ``make signoff`` runs it again anyway, since the top's ``levels`` check needs it.
* The reference model and its cases, which do not model register access.
* The protocol models (``make model``), whose messages do not change, because a refused write puts no beat on any bus.

Targets
~~~~~~~

The lane is release 1.0's run R6 and the top is the ECO's layout X4 on release 1.0's top T21.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - channel clock
     - 115 MHz (8.695 ns) at ``slow_1p08V_125C`` with aged derates
     - lane +0.267 ns, top +0.337 ns, flat +0.380 ns
     - R6, X4
   * - AHB clock
     - 50 MHz, asynchronous
     - met on every ``hclk`` path of the top
     - X4
   * - hold, slow and fast corners
     - no violation
     - lane +0.019 ns, top +0.064 ns and flat +0.012 ns, each at fast
     - R6, X4
   * - throughput
     - one block per 640 cycles per lane
     - 640 cycles between verdicts
     - bench ``workload``
   * - verify latency
     - at most 50 cycles
     - 48 cycles worst over twelve runs, and no run over 50 in 384 runs of the seed sweep
     - bench ``gaps``, sweep B2
   * - partition utilization
     - 56%, near square
     - 56.1% on the placed netlist and 59.4% routed (the placer's buffers 12,799 um2, clock tree 14,903 um2, design and hold repair 5,788 um2), core 994.56 x 1,009.26 um
     - R6
   * - top outline
     - near 1.6:1, channels at most 35 um
     - 2,052.48 x 3,284.82 um, channels 34.56 and 34.02 um
     - T21, X4
   * - transition limits
     - 0.9 ns data, 0.5 ns clock
     - met at both levels and every corner
     - R6, X4
   * - clock trunks
     - Metal4 and Metal5 at double width
     - lane 782 trunk segments and top 878 on Metal4 and Metal5 at 0.40 um or more, with 541 and 271 pin escapes on Metal2 and Metal3 within 20 um of a pin and none elsewhere
     - R6, X4
   * - static IR drop
     - 3% per rail, 1.5% in each level
     - lane 0.06%, top 0.12%
     - R6, X4
   * - lane size
     - about 17,000 cells, ``TAPS`` 3 to 7
     - 15,621 cells synthesized at ``TAPS`` 7, 18,571 placed after routing
     - R6
   * - coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - sign-off ``coverage``
   * - mutants
     - 26 of 30 and 14 of 20 caught
     - with release 2.0.1's testbench, lane 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20
     - M1, T25
   * - die area goals
     - lane at most 1,038,000 um2, top at most 6,880,000 um2
     - lane 1,004.16 x 1,024.38 um (1,028,641 um2), top 6,742,027 um2
     - R6, X4
   * - spare cells
     - about 1% of each level's cells
     - lane 17 groups (153 logic cells, 2,653 um2), top 28 groups (252 logic cells, 4,369 um2), of which release 1.1 uses 6 cells
     - R6, X4
   * - ECO
     - no cell added, removed or moved, rerouted nets recorded
     - no cell added, removed, moved or resized, 20 nets rerouted by sign-off's count (22 new, reconnected or with new wires in the DEF comparison)
     - X4

Release runs
~~~~~~~~~~~~

Each run is ``make signoff`` (``make fresh-signoff RELEASE=1.1`` from T25 on, T25 in its two steps) in a fresh clone beside the checkout with an empty build folder and 8 threads.
It rebuilds release 1.0's levels, applies the ECO and signs off ``read_lane``, ``reschen_raw`` and ``reschen_raw_eco1``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - T24
     - ``86e1911``
     - 108 minutes: build of release 1.0's levels 43, ECO and hand-off 7, sign-off of ``read_lane`` 6, ``reschen_raw`` 22 and ``reschen_raw_eco1`` 22, own checks 8. Release 1.0's levels equal to T21's and the ECO equal to X4's, byte for byte. SIGNOFF PASS on all three with ``lock`` and ``record`` compared and ``frozen`` passing, and every own check on both tops passes, 12 of 12 steps. Its hand-off manifest and timing excerpt were ``runs/handoff_manifest.txt`` and ``runs/handoff_timing.txt``.
   * - T25
     - build of ``3c7bba0``, then ``44d95a6`` with release 2.0.1's testbench for the sign-off
     - Layouts as in T24, SIGNOFF PASS on all three under ``--release``, 12 of 12 steps.
   * - T26
     - ``1241874``, under a load of about 20
     - Release 1.0's lane equal to T21's and its top with another layout. ``read_lane`` gave SIGNOFF PASS, the rebuilt ``reschen_raw`` failed ``electrical`` (11 pins over the 0.9 ns slew limit, 1.07 ns at worst), and the ECO stopped on its check that no untouched net changed (26 nets rerouted against 22). The run was stopped there.
   * - T29
     - ``0596d2e``, the route repair as released, alone on the machine
     - 80 minutes. Layouts as in T24, and SIGNOFF PASS on all three under ``--release`` with setup +0.267, +0.338 and +0.337 ns at slow and hold +0.019, +0.065 and +0.064 ns at fast, 12 of 12 steps.
   * - T30
     - ``bf8e9ca``, the route repair through ``scripts/canonical_stage.sh``, alone on the machine
     - 85 minutes. Layouts and figures as in T29, 12 of 12 steps.

Of the six fresh clones made during release 1.2's work that built release 1.0's top with its route repair stage as released, four rebuilt it byte for byte (LR1, H10, LR4 and T29).
The other two did not, T26 and LR3, where that top served only as the start of ``frozen``.
Since the stage runs through ``scripts/canonical_stage.sh``, H12, LR5 and T30 have rebuilt it byte for byte (run record Release 1.2 power recovery, The route repair from another folder).
T24 is described in the run record Release 1.1 ECO, and T25 in the run record Release 2.0.1: the bench.

Release 1.0
-----------

Release 1.0 is the first hand-off of Reschen-RAW to chip integration: the routed ``read_lane`` partition and the routed ``reschen_raw`` top with its four lanes, on IHP SG13G2 at 115 MHz under the long-life library grade.
It is commit ``91ee5cb``, built by ``make signoff`` from a clean checkout, and ``make handoff`` collects its views (hand-off chapter).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - RTL
     - frozen at commit ``11a3b55``, with the lane's track start of design review finding F8
   * - ``read_lane``
     - routed, 1,004.16 x 1,024.38 um, 17 spare groups, SIGNOFF PASS
   * - ``reschen_raw``
     - routed, 2,052.48 x 3,284.82 um, 28 spare groups, SIGNOFF PASS
   * - views
     - databases, DEF, GDS (the top's with the lanes and SRAMs merged), netlists with and without physical cells, SPEF, LEF and Liberty at three corners, SDC by mode and corner, timing reports at the aged corners, trunk reports, STIL scan chains and a manifest
   * - open items
     - none in ``signoff/pending``

Changes from the layout of run T18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every track starts in the lane as after a channel reset, and a comma counts only with all ten bits from the track (finding F8). The bench's seed sweep passes every run over 32 seeds.
* Both levels carry spare cells for metal-only ECOs (implementation chapter, Spare cells).
* The top's constraints set the kit's fanout limit of 8 on its nets, which the lane's view leaves unset at the lane's outputs (finding F10).
* The lane's global route stage routes every net again after its repairs, instead of routing the changed nets by increment.
* The level check holds the lane's floorplan utilization on the placed netlist to 56% within 1 point and reports the growth to the routed lane by cause.

Release runs
~~~~~~~~~~~~

Each run is ``make signoff`` in a fresh clone beside the checkout with 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - T21
     - ``15e8ab6``
     - Both levels from the RTL to GDS with the fix of finding F8 and the spare cells. Every check passed but ``record``, which still held T18's figures, and every own check passed. Sign-off with ``--record`` on T21's files then gave SIGNOFF PASS at both levels (lane R6) and wrote ``runs/signoff.csv``.
   * - T22
     - ``91ee5cb``, on a copy of T21's build folder, so its layout is T21's
     - SIGNOFF PASS at both levels with ``lock`` and ``record`` compared, 9 of 9 steps, and the hand-off built. ``signoff run --release`` then passed at both levels on T22's files.
   * - T23
     - ``fc4970d``, empty build folder, build step alone
     - 41 minutes, DEF and netlists of both levels equal to T21's byte for byte.

One more ``make signoff`` of ``91ee5cb`` in a fresh clone beside the checkout at 8 threads, with no run name on record, took 116 minutes (build 73, sign-off of ``read_lane`` 10 and of ``reschen_raw`` 28, own checks 5), passed 9 of 9 steps and gave release 1.0's figures exactly.
T21 and T22 are described in the run record Routed top, and releases 1.0 and 1.1 are signed off again in the release runs of release 1.1 (T25, T29 and T30).
The RTL was frozen at ``11a3b55``, which changed the lane's track start from ``9af2420`` because the ``equalizer`` run failed for 9 of 30 seeds other than its own (finding F8).

Known limitations
~~~~~~~~~~~~~~~~~

The weaknesses that the implementation chapter lists under Not covered yet remain: the design repairs after the antenna repair on the top's global routes stop on ``EST-0104``, the final ECO of the top repairs hold alone, and the hold margin at the fast corner is thin (+0.012 ns flat).
The mutants that survive the bench, and the reason for each, are listed in the verification chapter.
