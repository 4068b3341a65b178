Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases through it.
Each row gives the failing case, its severity, the fix taken into the specification, and the bench run or flow run that covers it.
Bench runs are named by their ``+test=`` argument (see the verification chapter).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - R1. A 5-cycle gap after a block's last sample gave a header at 51 cycles, a track end with a 9-cycle flush up to 56, because the decision depth counted valid samples.
     - serious
     - Survivors and every later stage advance every cycle with a valid bit, so the 32-cycle depth counts cycles. The front end's gap density (one empty cycle in 16) and a postamble of two pairs are interface rules.
     - ``gaps``: gaps at the maximum density, a gap right after a last sample, a four-lane track end, latency measured
   * - R2. A missed block was recognized from the next block's ID (header at 58 to 61 cycles), a two-block dropout desynchronized the copies, and a dead head filled its copy store and stalled the formatter.
     - serious
     - The flywheel predicts every block, the head copy's verdict is issued at the predicted last byte, IDs are matched against the head and the next two copies, and old copies time out.
     - ``missed``: one missed block with latency, a two-block dropout, a dead head for a track, a corrupted ID; the protocol models' retirement rules
   * - R3. A channel reset during a lane register read left ``ahb_hreadyout`` low for ever, or returned OKAY with zero data.
     - serious
     - Both sides of the bridge are reset by ``hresetn``. The ``clk`` side takes the channel reset as an input and answers with ERROR.
     - ``bridge``: ``rst_n`` asserted in every cycle of a read and of a write handshake
   * - R4. A formatter block cut by a channel reset was stored from its 9th beat on as a whole block with a wrong ID.
     - serious
     - The distributor drops and counts every block whose ``fmt_last`` is not on its 16th beat, so the cut block's remainder is dropped. The discard up to the first ``fmt_last`` after a reset was removed again after the second review (S2).
     - ``chanreset``: ``rst_n`` at each beat of a block
   * - R5. A transfer in the first ``hclk`` cycle after ``hresetn`` rose was answered while the slave was still held by a synchronizer.
     - serious
     - The slave takes ``hresetn`` directly, timed by recovery and removal. Only the bridge's ``clk`` side synchronizes it.
     - ``ahbreset`` and ``chanreset``: an access in the first cycle after each reset
   * - R6. The centred equalizer's look-ahead and reading the header's ID from the SRAM took the budget from 46 to 49 cycles before any gap.
     - serious
     - The look-ahead and one gap are in the budget, the tentative slot's ID is kept in flops, and the header register is fed from the lane's output register. The budget is 47.
     - ``gaps`` and ``workload`` with the cursor at the centre tap, latency measured
   * - R7. Without a precoder a D21.5 payload gave an all-zero PR4 output, so one noise event spoiled a whole block.
     - serious
     - The write channel precodes with 1/(1+D^2) and the framer inverts it.
     - ``noise``: D21.5 payload with noise; the reference model's bit checks
   * - R8. Banking by slot parity put a write burst on the head's SRAM and delayed the ID bytes.
     - minor
     - Both levels bank by word parity.
     - ``missed`` and ``workload`` with even distances in blocks
   * - R9. SRAM input hold at the slow corner (up to 1.25 ns) exceeds the 0.7 ns clock advance by 0.10 to 0.33 ns.
     - minor
     - The SRAM clock branch splits at the last buffer level, and one delay cell is budgeted on each of the 76 switching inputs.
     - hold at both corners on the routed lane (first full pass)
   * - R10. The top's sample ports had no room for buffers where the south lanes touch the die edge.
     - minor
     - Two rows (at least 10 um) between the south lanes and the edge.
     - the top's floorplan check and the electrical check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - S1. Copies A and B are lost before the lane gains sync and the first block found is C. Forwarding of A starts at the comma, the ID match at byte 2 retires A and B, and their verdicts overtook A's forwarding, so the top committed a half-written slot and B's verdict had no slot.
     - serious
     - A retired copy is forwarded whole and its verdict follows its last copy beat, one copy at a time. A lane never begins another copy before the verdict of the one it forwards.
     - ``missed``: copies lost before sync, the first block found matching the third copy
   * - S2. The first whole block after every channel reset was discarded by the rule that drops beats up to the first ``fmt_last``, so it was never verified.
     - serious
     - The rule was removed. A block's first beat is the first beat after a reset or after ``fmt_last``, and the length rule alone drops a cut block's remainder.
     - ``resets`` and ``chanreset``: the first whole block after a reset is stored and verified
   * - S3. With ``rw_ready`` low and a long dropout on all lanes, flagged blocks beyond the buffer's slots had nowhere to keep their headers and were lost.
     - serious
     - The rewrite buffer keeps waiting headers in 8 flop entries and a 256-entry ring in its SRAMs, leaving 44 committed data slots. The distributor holds ``fmt_ready`` low while the copies held in all lanes plus the waiting headers reach 264, so every copy that can still be flagged has a header entry.
     - ``overflow``: ``rw_ready`` low until no-data headers are returned in order; the protocol models' bound
   * - S4. ``rst_n`` falling just before a ``clk`` edge cleared the up-bus registers asynchronously while the bridge, on the other reset, sampled them, and ``hresetn`` could clear bridge flops that drive the shared down bus.
     - serious
     - Both resets are synchronized on assertion as well as release in the ``clk`` domain, and the top's channel reset is delayed to enter and leave reset in the same cycle as the lanes.
     - ``bridge`` and ``ahbreset``; the crossings check
   * - S5. A readable block with a damaged ID was charged to the head copy by one rule and given no verdict by another. After a channel reset, stale blocks would be charged to new copies.
     - serious
     - A block is assigned to the head copy only when that copy is due by its write time. Otherwise a block whose ID matches no held copy is counted in ``UNMATCHED`` and gets no verdict.
     - ``missed``: a corrupted ID and a block that matches no copy
   * - S6. With gaps at the maximum density, a healthy block's verdict came about 84 cycles after the time-out of the write-to-read distance plus one block time.
     - serious
     - The time-out is the distance plus two block times and one tick, and it is suspended while a block is assigned to the head copy.
     - ``missed``: a healthy block read with gaps at the maximum density

Later findings
--------------

Found while the specification, the reference model and the protocol models were written and run, and (F5) by trial runs of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - F1. After a track's last block the flywheel predicts one more block. With the next copy due, that copy was assigned to it and given a missed verdict at the track end, and the real block in the next track was then unmatched.
     - serious
     - A block that a track end cuts before its byte 2 is dropped and its copy stays the head copy. Forwarding begins at byte 2, so nothing was sent for it. The postamble is limited to eight pairs.
     - ``framing``: a predicted block that reaches only byte 0 while the next copy is due
   * - F2. A copy that timed out, or had its verdict decided, stayed the head copy while it was forwarded, so a new block could be assigned to it and give it a second verdict (message model).
     - serious
     - A copy leaves the head position and the ID comparison as soon as its verdict is decided.
     - the message model; ``missed`` and ``framing``
   * - F3. Counting a copy out of a lane at its last byte let the formatter add blocks while verdict beats were on their way, so the header capacity could be exceeded by up to 12 (message model).
     - serious
     - A copy counts as held, for the 64-copy limit, the header capacity and ``COPIES_HELD``, until the top takes its verdict beat.
     - the message model; ``overflow``
   * - F4. The lane's gated coefficient, threshold and distance registers took their reset values only on a falling reset edge, so a reset held low from power-up left them at 0 in simulation.
     - minor
     - Their clock gates, and the equalizer's, open while the reset is in effect.
     - ``bridge``, ``ahbreset`` and ``chanreset``, which hold ``rst_n`` low from the start
   * - F5. Twenty copies of a lane timed out together, and two blocks read right after them had their verdicts wait for the forwarding of those copies. A third block, whose ID matched the head copy, was left unassigned, and its copy timed out and returned as a missed, retired header with its data, although the interface assigned such a block to the head copy. A flagged block in the same place had its header 894 to 930 cycles after its last sample pair.
     - minor
     - No RTL change. The block is rewritten and never lost. The interface states that a lane holds at most two waiting verdicts, that a block arriving while two wait is unmatched and its copy returns retired, outside the verify bound, and that the bound is guaranteed only while at most three copies wait ahead of a block's own at its byte 2. The specification derives that limit from the forwarding time.
     - ``equalizer``: on every lane a third block behind two waiting verdicts must return as a missed, retired header with its copy's data, and ``UNMATCHED`` must count it. No run places a flagged block behind more than three waiting copies.
   * - F6. ``rw_last`` was unknown after reset, because the staged last flags behind it have no reset and reached it in idle cycles (four-state reset simulation).
     - minor
     - ``rw_last`` follows the staged flag only with a data beat and is low otherwise.
     - ``make reset-xcheck`` on the RTL, the synthesized and the routed netlists
   * - F7. The top's scan chains ended on registers without a reset, so ``scan_out[19:16]`` were unknown after reset in functional mode (four-state reset simulation of the placed top).
     - minor
     - The stitching ends every chain on a register with a reset that is no synchronizer stage.
     - ``make reset-xcheck``, ``make scan-shift``
   * - F8. A lane's first decoded bits in a track follow from the end of the previous track and can form a false comma. With a copy due, the false block takes that copy and flags it with 127 errored bytes, so the copy is rewritten without need and the real block is unmatched. The ``equalizer`` run fails so for 9 of 30 seeds other than its own.
     - minor
     - The lane starts every track as after a channel reset: at the fourth cycle without a sample at its input, the equalizer clears its delay line, each detector clears its metrics and gives both states the best survivor, and the framer clears the precoding inverse and the comma window. A comma counts only with all ten bits from the track.
     - ``make bench-seeds`` (every run over seeds 1 to 32), three seeds of every run in CI, and ``equalizer`` over seeds 1 to 40
   * - F9. Each lane's chain 3 ended on ``down_data[16]``, a register with a reset that loads the down bus in every cycle, so ``scan_out[3]``, ``[7]``, ``[11]`` and ``[15]`` took the unknown value of the top's write-copy registers, which have no reset (four-state reset simulation of the routed top, run T0).
     - minor
     - A chain ends on a quiet register, one whose D input reads only registers with a reset, through logic and other registers; the lane was routed again (run R3), and the run on the routed netlists of R3 and T1 passes.
     - ``make reset-xcheck-routed``
   * - F10. The lane's timing view gives its outputs no fanout limit, so the top's repair and sign-off left 14 lane output buffers (``vf_data`` of ``u_lane2`` and ``u_lane3``, ``sg13g2_buf_4``) driving 9 to 11 loads in the top, over the kit's limit of 8 (timing reports of the hand-off on T18, flat).
     - minor
     - The top's constraints set the kit's fanout limit of 8 on the top's nets, so that the top's repair buffers those nets and its sign-off checks them.
     - the top's sign-off (electrical check) and the flat hand-off reports

Release 1.1 change
------------------

Writes to read-only registers complete with ERROR from release 1.1 (the change is the patch in ``eco/``, built as a metal-only ECO on release 1.0's top).
The change touches the register map, so it was worked through the interface chapter's register access, both clock domains of the bridge and both resets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - E1. In release 1.0 a write to a status register or a counter (``RW_STATUS``, ``VERIFIED`` N, ``LANE_STATUS``, ``UNMATCHED`` and the rest) completes with OKAY and changes nothing, so a driver that writes one by mistake never learns of it.
     - change
     - The bridge decides in its decode state, from the address that it already decodes: a write to any top register, or to offset 0x18 or 0x1C of a lane, completes with ERROR like an unmapped address and goes back to idle without a lane access.
     - ``bridge`` (every read-only register of both kinds at both levels, with the value read back unchanged, and back to back with good reads and writes); the unit bench of the slave and bridge (``make eco-unit-bench``), which sees the down bus and fails on any lane beat for a refused write; both fail on release 1.0's RTL (``make eco-bench-fails``)
   * - E2. The ERROR of a refused write crosses from ``clk`` to ``hclk``. If it were decided later than the response register is written, the ``hclk`` side could take OKAY.
     - hazard
     - The decision sets the bridge's ``error`` register in the decode state, in the same cycle and register as an unmapped address, so the response crosses with the scheme that sign-off already checks (``response_error`` held until the request falls).
     - sign-off ``crossings`` and ``equiv`` on the ECO's layout; ``bridge`` checks both ERROR cycles of every refused write
   * - E3. An ``hresetn`` pulse while a refused write is in flight, or a refused write as the first access after either reset, could leave the bridge waiting or take OKAY.
     - hazard
     - None needed. ``hresetn`` resets both sides of the bridge as before, and a refused write never leaves the decode state for the lane.
     - ``ahbreset`` (a refused write as the first access after the third and seventh ``hresetn`` pulses), ``resets`` (after ``rst_n`` alone and after ``hresetn`` alone), and the ``rst_n`` sweep of ``bridge`` across every cycle of a refused write
   * - E4. A refused write in the first cycle after ``rst_n`` gets ERROR whether the bridge refuses it or still sees the channel reset, so that case cannot tell the two rules apart.
     - minor
     - None. The case still checks that nothing hangs or changes.
     - ``resets``

Review of the 125 MHz grade
---------------------------

The 125 MHz grade runs ``clk`` at 8.0 ns and is closed again from release 1.1's RTL.
It was reviewed against the requirements, the specification and the released project, by working its timing, area and latency budgets at the new period.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - G1. A trial that accepts 5% negative slack after placement (-0.40 ns at 8.0 ns) will not close. Release 1.0's lane lost about 0.3 ns from placement to sign-off (+0.562 to +0.267 ns), and paths through lane pins about 0.6 ns, because the placed top sees the lanes with ideal clocks while the derates act on about 3.1 ns of insertion delay (``u_lane1/vf_valid`` into ``u_rewrite_output``, +0.17 ns placed and -0.434 ns at the first routed sign-off).
     - serious
     - The trial ends only when placed slack at slow is at least +0.3 ns in the lane and at least +0.6 ns on the top's paths through lane pins (+0.3 ns if the top is timed with the routed lane's views, estimated insertion delays and the derates). The placement stage sizes with a setup margin and gives each SRAM its clock advance.
     - trial runs H1 to H5 (:doc:`../runs/grade_trial`) and the grade's sign-off run (:doc:`../runs/grade_closure`)
   * - G2. In release 1.0, setup and design repair in the final ECO stage turned passing tops into failing ones, because the incremental global route sent new nets round the channels. Design repair took T11 from +0.139 to -0.637 ns and T4e from +0.031 to -2.885 ns, and a setup repair on the final extraction took T1 to -3.073 ns.
     - serious
     - Setup is closed at placement and in the route-repair stage. In the final ECO stage setup repair only resizes cells and swaps pins, with no new cell or net, and hold is repaired as in the release.
     - the final ECO stage's before-and-after timing at both levels in :doc:`../runs/grade_closure`
   * - G3. The lane's width is fixed by the top and the die-area goal admits 269 rows against the released 267, so at 56% the lane holds about 266,000 um2 of synthesized cells (release 1.0: 260,419 um2) and about 306,500 um2 after routing at the floorplan check's limit of 60% (released: 296,344 um2). Registering the equalizer's four early products would add 112 scan flops (7,112 um2) and need a 270th row.
     - serious
     - The grade's lane has that area budget, checked at the trial, and area-neutral fixes are preferred. The equalizer forms its sum of products in carry-save form, registers a sum word and a carry word, as many flops as the two partial sums they replace, and adds them with the rounding in its second stage.
     - the trial's synthesized and placed area against the budget in :doc:`../runs/grade_trial`
   * - G4. The specification derived the SRAM read as 8.695 - 0.7 = 7.99 ns, with the clock advance on the wrong side. An earlier SRAM clock lengthens the read and shortens the paths into the SRAM's address, enable and data inputs, which were not derived at all.
     - serious
     - The read is derived as the period plus the advance less the uncertainty (8.43 ns in the lane, 8.25 ns in the top) and the inputs as the period less the advance less the uncertainty, less the macro's setup. The advances stay as built (0.69 and 0.51 ns) because they carry the SRAM input hold, and the SRAM input paths are on the trial's list.
     - the trial's SRAM read and input paths at slow, and SRAM input hold at fast, in :doc:`../runs/grade_trial`
   * - G5. The released worst verify latency is 48 of 50 cycles. A register stage on both the equalizer's path and the lane-to-top path would meet the bound at exactly 50.
     - minor
     - Any added stage is counted in the latency budget before it is added. The grade adds only the header queue (G6), for a budget of 49.
     - the bench's verify-latency figures on the grade's RTL (49 cycles in ``gaps``)
   * - G6. At 8.0 ns the path from ``u_lane0/vf_valid`` through the rewrite buffer's commit and the header bypass of the rewrite output into ``order_area`` failed by 0.144 ns on release 1.1's routed top (run H0).
     - minor
     - The bypass is removed. Every header is written into the header queue and leaves it at the earliest in the next cycle, which adds one cycle to the verify path, and the latency budget counts the queue as its own stage.
     - the bench's latency runs on the grade's RTL at ``+period_ns=8.0`` and 8.695

Review of the bench for release 2.0.1
-------------------------------------

The bench of release 2.0 was reviewed against the specification with the sign-off command's mutant draws as failing cases: the default draw of every configuration and, for the grade's levels and release 1.1's, the draws of seeds 2 and 3.
No row changes the design.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - V1. Four survivors of the grade's default draws lay in lines that the grade changed: a sample bit of the carry-save equalizer's partial product, a formatter copy's last beat counted while a register beat goes ahead of it, bit 25 of a flagged count, and the distance check of the header queue's load.
     - serious
     - Checks from the specification: detector margins under a one-unit tap (``equalizer``), copies whose last beat meets a register beat (``chanreset``), and lanes in step under stalls with their headers in lane order (``chanreset``). Bit 25 of ``FLAGGED`` is listed, since no register preset or wrap reaches it.
     - the default draws of ``read_lane_125`` and ``reschen_raw_125`` (:doc:`../runs/bench_2_0_1`)
   * - V2. The verify latency was held only to the interface's bound of 50 cycles, which every release meets, so a stage added to the path (release 2.0's header queue) or removed from it showed in no run.
     - serious
     - Every latency is held to the total of the specification's budget, 48 cycles in releases 1.0 and 1.1 and 49 in release 2.0, and the ``gaps`` case, which reaches both variable rows of the budget, must equal it. Lone headers of the verdict read sweep are held to the total less four cycles.
     - ``gaps`` and ``bridge``, and ``make bench-fails`` on the other release's total
   * - V3. The equalizer's unit testbench reported 20 mismatches on every release's equalizer and the detector's one, so neither decided anything.
     - serious
     - The vector generator's models kept their delay line and path metrics across a track end. They now restart at the fourth cycle without a sample, as the interface specifies, and a gap of three cycles and one of four are added to the vectors.
     - ``make unit-benches`` on every release's RTL, in CI
   * - V4. No unit testbench but the AHB bridge's ran in any make target, and the top datapath's testbench had never run on release 2.0, whose header queue adds a cycle between a verdict and its header.
     - minor
     - Each unit testbench runs in ``make unit-benches`` on the RTL of each release that it applies to, with release 2.0's header cycle in the grade's patch, and ``make unit-benches-fails`` shows each failing on a wrong expected value.
     - CI
   * - V5. Two reasons given for leaving survivors did not hold. Repeated ID refill reads (``refill_busy`` held low) hold back the forwarding of a run of time-outs by about three cycles a copy, not a few cycles in all, and the AHB slave's ``pending`` without a reset shows when a master drives an address phase during ``hresetn``.
     - minor
     - A run of 36 time-outs released by a ``DISTANCE`` write must return its first copy within 131 cycles (``equalizer``), and a write driven through ``hresetn`` must be taken once, in the first cycle after it, with its own data (``ahbreset``). The interface states that an address phase is taken only in that cycle.
     - the default draws of every configuration
   * - V6. A block that a comma ends after byte 1 has no byte 2, and its header came 147 cycles after its last channel bit, because its copy is forwarded after its verdict. The interface's verify bound did not say whether it covers such a block.
     - minor
     - No design change. The interface states that a block that ends before its byte 2 is outside the bound, and the bench checks its 126 errored bytes without timing it.
     - ``framing``
   * - V7. Each release's layout inputs were held to its release commit only by the release runs' byte-equal results, and a bench or document change to a patch could have carried an RTL or constraint change with it.
     - minor
     - ``make same-design`` compares the RTL, constraints, flow scripts and specification of every release's copy with its release commit's, and names each other changed file with its reason.
     - CI, and ``make same-design-fails``

Review of the power recovery for release 1.2
--------------------------------------------

The work item of release 1.2, its plan and its locked limits were reviewed against the requirements and the released project, for places where the item would fail as written or could be met without saving power.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - P1. A gate that drops a count for a block that the bench does not check (an ``UNMATCHED`` increment after a track's last block) passes every run, because the locked bench checks the counters only where their value is known, and sign-off compares the layout with release 1.2's RTL, never with release 1.1's.
     - serious
     - An own check runs release 1.2's RTL with release 1.1's bound beside it on every run of the locked bench and on seeds 1 to 32, and compares every output port in every cycle in which the interface defines it. Each changed module is also proved equivalent to release 1.1's with ``scan_en`` and ``test_mode`` at 0, where the proof converges.
     - ``make lockstep`` and ``make lockstep-formal``, and ``make lockstep-fails`` on a changed line
   * - P2. About 4,000 of the ``workload`` run's 49,500 cycles are set-up and drain, so gating the idle registers there would lower the figure without saving power while a track is read. A configuration could also add ``[power]`` keys that move the window or a macro's figure, and ``lock`` would not see them.
     - serious
     - The replay window alone must show the 15% saving at each level and in the top's own part, measured by ``signoff run --only power`` on study configurations that add only ``from_ns`` and ``to_ns``, on both releases' files. CI fails on a ``[power]`` or ``[sim]`` key in any sign-off configuration beyond the locked limits'.
     - ``make power-window-lp`` in the release run, ``make check-power-keys`` and ``check-power-keys-fails`` in CI
   * - P3. The locked patch of release 1.1 patches the verification chapter, so a sentence of release 1.2 in one of its hunks' context would stop every copy from building, and ``patch --quiet`` lands a hunk with fuzz without a word. A bench comparison with release 2.0.1's would fail as worded, since each copy's bench carries its own patch.
     - serious
     - Release 1.2's chapter text is in its own patch. Every copy step patches at fuzz 0, and CI dry-runs every patch in its layer. ``make same-design`` holds release 1.2's ``tb/`` and ``tests/`` to release 1.1's copy, byte for byte, and every other copy's bench to what its release's patches make.
     - ``make check-patches`` and ``check-patches-fails``, ``make same-design``, in CI
   * - P4. Without a finished lane run, the top's figure lacks the lanes and its own part comes out negative, and it passes. The target of 20.70 mW also allowed more than 85% of 24.3486 mW.
     - serious
     - ``make lp-power-target`` takes both figures from one release run, requires the top's ``levels`` item to have passed on the lane GDS whose report it reads, fails when the top's figure is below four lane figures or a figure is missing, and holds the own part to 20.69 mW.
     - the release run, and ``make lp-power-target-fails`` in CI
   * - P5. Under ``--release`` nothing may be open, so a listed power miss would have ended the release run in FAIL.
     - serious
     - A configuration with a row in ``tb/pending`` runs its release run without ``--release`` and must give SIGNOFF OPEN with only the listed rows failing (``scripts/signoff_lp.sh``), and the README then says that it is not signed off at that level.
     - none needed: no miss of release 1.2 is listed

Review of the one-SRAM lane, a first plan for release 3.0
---------------------------------------------------------

A first plan for release 3.0 put each lane's copy store on one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` in place of two 512x64 SRAMs.
It was reviewed against the requirements, the project at release 1.2 and its locked limits, and dropped because of D2, before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - D1. On a second-copy ID match at byte 2 the copy store reads word 0 of the matched copy again, and bytes 3 to 7 need it 5 cycles later. With one port, a copy written in the 15 cycles after byte 2 holds that read back about 19 cycles, so a clean block counts 3 errored bytes.
     - serious
     - Plan dropped.
     - none: no RTL was written
   * - D2. A run of copies to one lane arrives as 16 writes in every 17 cycles, which the interface allows, and leaves a block with three copies waiting about 37 free port cycles against the 51 or more that forwarding and comparison need. Only two banks, or a write distributor that paces copies to one lane, would serve, and the second changes the formatter interface.
     - serious
     - Plan dropped.
     - none: no RTL was written
   * - D3. The plan's SRAM read budget started from a corrected figure with the clock advance on the wrong side; the read has 8.695 + 0.69 - 0.26 = 9.125 ns, and a two-cycle read would have failed, since a copy's word 0 can arrive in the cycle after a read.
     - serious
     - Plan dropped.
     - none: no RTL was written
   * - D4. No locked run writes a copy where D1 and D2 fail, so a release with both faults would pass every locked run and the planned comparison.
     - serious
     - Plan dropped.
     - none: no RTL was written
   * - D5. A count of six SRAMs in the top's netlist passes on the old lane, since the top holds the lanes as black boxes.
     - minor
     - Plan dropped.
     - none: no RTL was written

Review of the compact top for release 3.0
-----------------------------------------

The work item of release 3.0, its plan and its locked limits were reviewed against the requirements and the project at release 1.2, for places where the item would fail as written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - C1. A copy of its own, made as ``lp-src`` makes ``build/lp12``, would build a lane of its own and close the top on it, and naming that lane's GDS fails ``levels``; linking the copy's lane folder lets release 1.2's rules remake L5 in place.
     - serious
     - The compact top builds in release 1.2's copy, in ``build/compact`` there, with release 1.2's flow and ``compact/release_3_0.patch`` in a flow folder of its own, and every lane file given to make as old, so that no rule of the compact build remakes the lane. The release run first requires the lane to be current (``make compact-lane-current``: every stamp below the lane targets holds its file's hash, and make finds them up to date), then compares the lane's database, DEF, netlists, parasitics and views with run LR5's, and the lane GDS's hash with the one that ``read_lane_lp``'s report names before the top's sign-off.
     - the release run, and ``make compact-lane-current-fails`` in CI
   * - C2. ``make same-design`` held release 1.2 to HEAD and would apply release 3.0's patch to both sides, so a hunk on an RTL file or the lane's flow would pass.
     - serious
     - Release 1.2 is held to ``b303691``, the commit that LR5 built, with every later change named in ``scripts/same_design.txt``. Release 3.0's tree, release 1.2's copy with the compact flow folder, must equal release 1.2 at ``b303691`` byte for byte in its RTL, constraints and flow, the top's settings and the scripts that only the top's stages run (``top_*.tcl``, ``route_eco.tcl``) apart, and takes no names.
     - ``make same-design`` and ``make same-design-fails`` (a scratch patch with one RTL hunk) in CI
   * - C3. No 1.6:1 die under the area goal holds the 2x2 cluster, and the floorplan check fails the compact die on its aspect bar.
     - serious
     - Release 3.0's specification replaces the ratio with the controller's slot, 2,052.48 um wide and at most 2,750 um high, and the compact top's settings give the check the slot's bounds in place of the ratio. Releases 1.0 to 2.0 keep the 1.6:1 bar.
     - ``make compact-floorplan-check`` in the release run
   * - C4. Rounding a ratio of 1.34 up to whole rows gives 724 rows and a 2,751.84 um die, over the slot, whose area still passes the goal.
     - minor
     - The outline is set from a row count, 723 rows. The floorplan check holds the die to 2,750 um.
     - ``make compact-floorplan-rows-fails`` (the 724-row die) in CI
   * - C5. A top built in the same copy would write release 1.2's hand-off record and replace LR5's manifest.
     - minor
     - The compact hand-off is written to ``build/lp12/build/handoff_compact``, and its manifest, for release 3.0, and timing excerpt go to ``runs/compact_handoff_manifest.txt`` and ``runs/compact_handoff_timing.txt``.
     - the release run's hand-off

Repairs of releases 1.3, 2.1 and 3.1
------------------------------------

Releases 1.2, 2.0.1 and 3.0 were worked against the requirements with concrete cases at the ports, each replayed on their RTL.
G1 to G3 are faults, mended in releases 1.3 and 2.1 by the repair layers in ``repair/`` and carried into release 3.1 with release 1.3's RTL.
G4 and G5 are targets met only in part, listed as misses.
Releases 1.0 to 3.0 keep all five.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - G1. Five copies A to E on head 0, payloads equal from byte 3 on, DISTANCE 12. Six extra channel bits before B's comma: the flywheel's block took copy B and was cut after byte 0 (B missed), block B took the due copy C and passed on its ID alone, damaged block C was flagged as D, and copy C never came back. A false comma in A, or a block lost in writing (copy A counted as verified), failed the same way.
     - serious
     - A valid ID that names no copy of the window leaves the block unassigned, even when it took the head copy at its start, and counts it in ``UNMATCHED``. A block that a comma or the track end ends before byte 2 is dropped, and its copy stays the head copy. The interface's Framing and Verdicts state both rules, and the reference model follows them.
     - ``slip``, ``falsecomma``, ``lostblock``, ``assign`` and the unit bench of the lane (tracks 10 and 11); each fails on release 1.2's RTL
   * - G2. ``rw_ready`` low from reset, DISTANCE 0 and 48 blocks, block i to head i mod 4: all 48 copies timed out, and the last copy of each lane came back as a no-data header, with ``RW_OVERFLOW`` at 4.
     - serious
     - Every flagged verdict commits its lane's data area, of 48. A lane that needs an area while all are used is held back with ``vf_ready`` low until the rewrite stream frees one, so the formatter waits only through its existing bounds. The top takes read data beats whatever ``vf_ready`` is, and a lane parks a refused copy or verdict beat for waiting read data, so register reads are answered while lanes are held back. The order queue holds 48 blocks. The no-data bit and ``RW_OVERFLOW`` read 0.
     - ``holdback``, ``areas``, ``overflow``, the unit bench of the top datapath (stalled stream) and of the lane (track 12); each fails on release 1.2's RTL
   * - G3. DISTANCE 4083 and one block that never comes: no age exceeds D + 21, and the copy was still held after 4,300 ticks.
     - moderate
     - The time-out limit is D + 21, or 4094 when that is larger, so every value of DISTANCE gives a time-out, at age 4095 from 4074 up.
     - ``timeout`` (DISTANCE 4083, 4095, 4074 and 4072) and the unit bench of the lane; both fail on release 1.2's RTL
   * - G4. Every clock net above the leaf level belongs on Metal4 and Metal5 at double width, and the trunk report accepted single-width Metal2 and Metal3 segments within 20 um of a pin: 878 of them in release 1.3's lane (run F9), up to 17.96 um long, and 696 in release 2.1's (F2), up to 32.84 um.
     - serious
     - None in these releases. The escapes are listed in ``tb/pending``, and the trunk report run with no pin escape admitted (``lane-trunk-escapes``, ``top-trunk-escapes``) fails on them in every release run.
     - ``make lp-lane-trunk-escapes`` and the other levels' targets, which fail as listed
   * - G5. Nine copies written about 17 cycles apart that time out together, then a block read with one errored byte: its header came up to 207 cycles after its last sample pair at 8.695 ns and 208 at 8.0 ns, against the verify bound of 50. Each copy that waits beyond three adds one forwarding of 99 to 103 cycles, and with 63 copies ahead, the most that a lane of 64 holds, the header came 4,669 cycles after (4,670 at 8.0 ns).
     - moderate
     - None in these releases. The interface guarantees the bound only while at most three copies wait ahead of the block at its byte 2, and the README lists the latency beyond it as a miss.
     - ``+test=waiting`` and its sweep over 4 to 63 copies, measurements outside the sign-off run list (verification chapter, Latency behind waiting copies)

Repairs of releases 1.4, 2.2 and 3.2
------------------------------------

Releases 1.3, 2.1 and 3.1 were worked against the requirements with concrete cases at the ports, and their layouts against the own checks.
J1 is a fault of their RTL and J2 a fault of their flow, both mended in releases 1.4, 2.2 and 3.2, which are laid out again.
J3, J4 and J6 change the README and the chapters only, and J5, found on the new layouts, is listed as a miss.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - J1. Lane 0 at DISTANCE 12, copies A to D on head 0, block A never written and byte 1 of block B written as K23.7. Block B took copy A at its start, kept it at byte 2 because its ID was invalid, and passed against it with one errored byte, so copy A counted as verified and its data was lost.
     - serious
     - The verdict of a block whose ID was invalid at byte 2 is flagged whatever the thresholds (``block_compare``), so such a block never passes a copy and stays within the verify bound. The interface's Verdicts states the rule, and the reference model follows it.
     - ``unreadid``, a part of ``missed``, which fails on release 1.3's RTL; the case ``noise`` of the repaired rules, whose six blocks with a disparity error in an ID byte are now flagged
   * - J2. Release 3.1's top (run F22): a 5.00 um Metal3 jog of a register-tree trunk beyond the pin-escape allowance, and ``u_lane2``'s registers clocked 0.065 ns later flat than its view and the top's arrival give, against 0.05 ns. The buffer at ``u_lane2``'s clock pin stood 525 um down the centre channel, moved there by the wide legalization after the route repair's antenna repair, which its net then followed (0.170 pF against 0.059 at the other lanes).
     - serious
     - The route repair holds every clock buffer in place through all of its legalizations, not only the first design repair's. The layout is made again, so the trunk report is judged on new routes.
     - the level checks and the trunk report of release 3.2's top, which pass on run N10, and its hand-off, made on N10; the compact release run runs both as own checks
   * - J3. The README's verify latency row gave one measurement behind copies that wait (190 cycles), and left out two cases: a block refused while two verdicts wait, and a block whose valid ID is misread as another value, whose copies return as missed and retired when a later ID match or the time-out retires them.
     - moderate
     - The README lists all three with figures from the bench's measurements and the sweep of the part ``waiting``.
     - the verification chapter, Latency behind waiting copies
   * - J4. The README gave 45 cycles as the worst verify latency (46 at 8.0 ns), while the run ``gaps``, with flagged blocks of all four lanes ending in one cycle, reaches 48 (49 at 8.0 ns), the specification's budget.
     - minor
     - The README gives 48 and 49 cycles and names the run.
     - ``gaps`` prints ``FIGURE verify_latency``
   * - J5. The kit's antenna deck made strict, run by hand on the new tops, marks 16 gate shapes over the ratio of 220 on release 1.4's top (up to 389.9) and 16 on release 2.2's (up to 421.7), all on buffers of five of the lanes' ``vf_data`` outputs in each; release 3.2's top has none over 220. Sign-off's antenna check passes all three.
     - moderate
     - None in these releases. Release 1.4's final ECO puts diodes beside the gates of the nets named in ``antenna_eco_nets.txt``, which does not name these nets, and release 2.2's final ECO has no such step. Listed in ``tb/pending``.
     - ``make lp-strict-antenna`` and ``checks/strict_antenna/run.sh`` on the other tops, by hand
   * - J6. Lanes 0 to 3 at DISTANCE 2, 63 copies that never reach tape written to each lane in turn, then in each lane a block with one errored byte: lane 3's header comes later than the README's worst behind waiting copies, which was measured in lane 0 alone. A block whose track starts while more than two copies ahead of its own are still undecided is left unassigned, a cause that the README did not name, and its copy returns only after every copy ahead, later than that worst as well.
     - moderate
     - The README gives both cases from the rules. An area that the rewrite stream frees goes to the lowest-numbered lane held back for one, and the stream keeps up with about three lanes, so a lane waits while the lanes below it forward flagged blocks, without bound for lane 3. The third cause of an unassigned block is named, and its copy's return in one lane is bounded at about (D + 22) x 64 - 640 + 64 x 103 cycles.
     - None: no bench run forwards in more than one lane behind waiting copies, and the sweep counts its unassigned runs apart, without a latency.

