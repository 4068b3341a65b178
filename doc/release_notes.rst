Release notes
=============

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
* The top's route repair stage, which runs through ``scripts/canonical_stage.sh`` on one thread, with the repository reached by a link of fixed length and a fixed environment, so that a fresh clone places its buffers as the checkout does (``runs/power_1_2.rst``, The route repair from another folder). Release 1.0's flow, which releases 1.1 and 2.0 build on, runs its route repair stage through the same script since trials T27, T28 and H11 gave T21's and H7's databases with it byte for byte (implementation chapter, Top clock tree and routing).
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
* Nothing of releases 1.0, 1.1 and 2.0 was run again in the checkout. Their fresh-clone runs in this work are in the README (Release 1.2): release 2.0's (H10) rebuilt both grade levels byte for byte and passed; release 1.1's (T26) rebuilt release 1.0's top with another layout, which failed ``electrical`` and the ECO's rerouted-nets check, and was stopped. Release 1.1's run T29, alone on the machine, rebuilt release 1.0's levels and release 1.1's ECO byte for byte and passed, 12 of 12 steps. Release 1.0's route repair stage has since run through ``scripts/canonical_stage.sh``, which gave T21's database byte for byte (trials T27 and T28), and on it release 2.0's run H12 rebuilt release 1.0's and the grade's levels byte for byte and passed, 10 of 10 steps, and release 1.1's run T30 rebuilt releases 1.0 and 1.1 byte for byte and passed, 12 of 12 steps.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0's layouts, unchanged, signed off with a stronger testbench, and releases 1.0 and 1.1 signed off again with the same testbench.
Only benches, their vector generator, documents and make targets change, and every release builds the design of its release commit (``make same-design``).

What changed
~~~~~~~~~~~~

* The top-level testbench: new phases in ``chanreset``, ``ahbreset``, ``bridge``, ``equalizer``, ``framing`` and ``testmode`` and a passive verify-latency check, each written from a behaviour that the interface chapter or the specification states (verification chapter, Runs and Surviving mutants). The run list, the cases and the ``workload`` run's stimulus are unchanged.
* The verify latency is held to the specification's budget, 48 cycles in releases 1.0 and 1.1 and 49 in release 2.0, in each release's own copy of the testbench.
* The unit testbenches run in ``make unit-benches`` and in CI on the RTL of each release they apply to, and each is shown failing on a wrong expected value. The vector generator's equalizer and detector models now restart at a track end, which removes the 20 and 1 mismatches that every release's RTL had shown.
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

Release 1.1
-----------

Release 1.1 changes one rule of register access: a write to a read-only register completes with an ERROR response and changes nothing, where release 1.0 ignored it and completed with OKAY.
It is built as a metal-only ECO on release 1.0's routed top, from the top's spare cells, and release 1.0 stays buildable beside it.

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

Release 1.0
-----------

Release 1.0 is the first hand-off of Reschen-RAW to chip integration: the routed ``read_lane`` partition and the routed ``reschen_raw`` top with its four lanes, on IHP SG13G2 at 115 MHz under the long-life library grade.
It is built by ``make signoff`` from a clean checkout of the release commit, and ``make handoff`` collects its views (hand-off chapter).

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

Known limitations
~~~~~~~~~~~~~~~~~

The weaknesses that the implementation chapter lists under Not covered yet remain: the design repairs after the antenna repair on the top's global routes stop on ``EST-0104``, the final ECO of the top repairs hold alone, and the hold margin at the fast corner is thin (+0.012 ns flat).
The mutants that survive the bench, and the reason for each, are listed in the verification chapter.
