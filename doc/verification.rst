Verification
============

The top-level testbench ``reschen_raw_tb`` (``tb/reschen_raw_tb.sv``) checks ``reschen_raw`` at its ports against the interface chapter.
It treats the design as a black box, instantiated once as ``dut`` with every port connected and no parameter overridden.
It is built with Verilator (``--binary --timing``), uses no DPI and writes no file.
Every run ends with ``BENCH PASS`` when it found no error and ``BENCH FAIL`` otherwise, and a watchdog on the ``clk`` cycle count ends a run that hangs.

Clocks and timing
-----------------

``clk`` has the period given by ``+period_ns`` (8.695 ns when the argument is absent).
``hclk`` has a period of 20 ns and its first rising edge at 3.1 ns, so its edges drift against those of ``clk``.
Inputs of the ``clk`` domain are driven one eighth of a period after a rising edge, and outputs are sampled at the falling edge before the rising edge that takes them.
The AHB master drives 2 ns after a rising edge of ``hclk`` and samples at its falling edge.
A cycle number is the count of rising ``clk`` edges, and a beat belongs to the edge that takes it.

Every design input is written by a process of the module and never inside a method of the class ``bench``.
The methods set the record ``requested`` and trigger the event ``inputs_changed``, and the module copies the record to the ports in the same time step.
The inputs of the ``clk`` domain are copied right after ``drive_inputs`` has filled the record.
This is needed because Verilator 5.046 does not treat a write made inside a class method as a change that wakes the design.
Design logic that reads such an input was evaluated with the clocked logic at the next edge, so it used the input one cycle late, and a module task called from a method behaves the same because it is inlined there.

Parts of the testbench
----------------------

AHB-Lite master
   Single transfers with an IDLE between them, and ``ahb_hready`` tied to ``ahb_hreadyout``.
   It checks that an ERROR response has its two cycles, that an access completes within 256 wait states, that it takes at least one wait state, and that the slave answers an IDLE cycle with ``ahb_hreadyout`` high and OKAY.
   While ``hresetn`` is low, ``ahb_hreadyout`` must be high, and a transfer in flight is abandoned.

Case replay
   Reads the case files of ``tests/cases/NAME`` with ``$readmemh``.
   Both resets are released together, the writes of ``regs.hex`` are made before cycle 0, and from cycle 0 the samples, the formatter beats and ``rw_ready`` follow the files.
   A missing file, a file with fewer lines than ``params.hex`` states, or register writes that end after cycle 0 fail the run.

Write channel model
   Builds tracks for the directed runs: a preamble of four to six data code groups, blocks, a postamble of one or two groups, and at least 20 idle cycles.
   It encodes 8b/10b with running disparity (K28.5 on byte 0), precodes each track from ``p(-1) = p(-2) = 0``, and drives the ideal samples ``16 (p(k) - p(k-2))``.
   Optional uniform noise of a few units comes from the bench's own seeded generator, and gaps are placed at most once in 16 cycles, often right after a block's last sample pair.
   A block can be clean, carry substituted payload bytes (valid code groups, so the errored bytes and the longest burst are known exactly), carry a single substituted byte at byte 127, or be missed (neither comma nor a held ID), and a payload of 0xB5 gives the D21.5 pattern.
   Each copy is written on the formatter stream twelve ticks before its block reaches the samples, with ``DISTANCE`` at 12.
   The track after the time-outs in ``equalizer`` is the exception, with a preamble of 24 groups and its first copy written 130 cycles before its block.
   For the ``framing`` run a block can also end its track three sample pairs into byte ``m``, so that it reached ``m`` bytes and reports ``128 - m`` errored bytes in one burst, or hold a hole of two or three cycles without a sample at byte 60, and a postamble can be cut to 8 sample pairs.
   A copy can also be written with no block on tape, so that it times out and returns as a missed and retired header with its data.
   A block can also carry exact ties for the detectors.
   For ``framing``, byte 0 of a block framed by the flywheel can be a control code group other than K28.5 (K27.7, K23.7, K29.7 or K30.7), with the group's value in the copy's byte 0, or the group 110000 1110, which is no code group, preceded by a byte that leaves the running disparity positive.
   For ``equalizer``, each even sample that stays in state 1 can be driven as 15 in place of 0.
   From bytes 10, 30, 50, 70, 90 and 110 on, each phase gets +1 in place of its next ideal 0, and after the next nonzero sample of that phase its next ideal 0 in state 0 (``p(k) = p(k-2) = 0``) is driven as -16.
   Both branches into state 0 then have the same sum, the tie goes to state 0 as the interface specifies, and the block decodes clean.
   The +1 moves the path metric by one, so successive ties meet different metric values, and the nonzero sample between restores the gap of 16 between the two metrics that the tie needs.

Register reads among traffic
   Reads of ``THRESHOLD`` and ``DISTANCE`` rotate over the lanes, or stay on one lane, for as long as a phase of traffic lasts, and each must return the value last written.
   They meet the lanes' copy and verdict beats on the up bus, and a read that is lost there shows as an access that hangs.

Rewrite stream checks
   Every header must be the next expected one of its lane, with its ID, flags, errored bytes and burst, and ``rw_last`` set exactly when the no-data bit is.
   Data beats must follow the headers in order, in word order, with the block's ID and head and ``rw_last`` on word 15.
   A beat must stay unchanged while ``rw_ready`` is low, and ``rw_valid`` must not fall before its beat is taken, except around a channel reset.
   For the stalls in ``resets``, ``rw_ready`` stays low until one to four more flagged blocks wait for their data, and then high until one to four blocks have returned their data, with 6 to 32 blocks waiting.
   A block is counted as waiting from the cycle in which its last sample pair is driven, so the count is never below the blocks held with data, the 44 data slots never run out and no header may carry the no-data bit.
   At the end, no expected header or data beat may be left.
   The retired bit of the missed blocks in the copy arrival sweep of ``framing`` is taken as seen, and the sweep judges it.
   Counters are read over AHB and compared with the case file or with the model's own sums.

Channel reset checks
   From the fifth edge after the first one at which ``rst_n`` is low, to the fourth edge after the first one at which it is high again, ``fmt_ready`` and ``rw_valid`` must be low.
   With ``test_mode`` at 1 the reset follows ``rst_n`` without the synchronizers, so the window runs from the first edge at which ``rst_n`` is low to the first edge at which it is high, and ``fmt_ready`` must be high again in the second cycle after that edge.
   Everything in flight is forgotten at the release.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - sustained traffic of the ``workload`` case, every block flagged, and the figure ``block_cycles``
   * - ``gaps``, ``missed``, ``noise``, ``overflow``
     - the case of the same name, replayed and checked beat by beat, and in ``gaps`` the worst verify latency must equal the budget's total
   * - ``chanreset``
     - ``rst_n`` for 8 cycles just after each of the 16 beats of a copy in turn: the short block that remains is dropped and counted, the next whole block is stored and verified, and the first formatter beat and an AHB write in the first cycle after the reset are taken (the write sets a threshold on which that block's flag depends). Then a channel reset in mid-traffic, held while a top read, a lane read, a lane write and a read-only write each get ERROR, followed by the same first-cycle accesses and verified traffic. Then copies on every lane whose last beat is offered in the cycle in which a register write or read reaches the down bus, repeated until one last beat of each lane has been held back by a register beat, and one copy per lane whose last beat's payload is on the port for about 20 cycles with ``fmt_valid`` low. ``COPIES_HELD`` must count each copy once. Last, after a channel reset, a track of seven blocks that starts in the same cycle on every lane, all flagged but the first blocks of lanes 1 to 3. ``rw_ready`` is low through the first three rounds, high until eight blocks have returned their data, and low again through the last four, so that data areas are taken again while a block still waits with its data. The headers of each round must leave in lane order, every data beat must be its block's own, and ``RW_OVERFLOW`` and ``RW_STATUS`` must end at 0. Then the channel reset is applied twice, the second time 28 cycles off the first one's tick phase. After each, ``DISTANCE`` is set to 0 and one copy per lane is written at the same cycle after the reset ends, and each copy must time out and return its missed and retired header at the same cycle after both resets, because the tick count restarts with the channel reset.
   * - ``ahbreset``
     - sixteen ``hresetn`` pulses of 4 ``hclk`` cycles during traffic on all lanes, each cutting an access in flight (a read, or a write of the value already held). The first eight fall 0 to 2 ``hclk`` cycles into the data phase, the other eight 3 ns after the edge that took the address, before the request can have left the slave. A write or a read is made in the first cycle after each release and must complete correctly, and every header and counter of the traffic must be as if no AHB reset had happened. At the end, on lanes 0 and 1, a write whose address phase the master already drives while ``hresetn`` is low must be taken in the first cycle after the release, and ``THRESHOLD`` must then hold its data, not that of the write before it.
   * - ``bridge``
     - read-only registers ignore writes, read-write registers keep their own value in each lane with taps at or above the tap count reading 0, ERROR for sizes 0, 1 and 3, for misaligned and for unmapped addresses, a one-beat INCR burst. Then ``rst_n`` for 8 cycles starting at each ``clk`` cycle in turn of a lane register read, a lane register write, a top register read and a top register write, each giving ERROR or a correct OKAY without hanging, and the next access reading the reset value. Then verified traffic, and a track of 16 flagged blocks on every lane, the lanes 157 cycles apart, with a read of the lane's ``THRESHOLD`` started 25 to 30 cycles after each block's last sample pair, so that its read beat reaches the lane within a few cycles of the verdict beat. Every read must return its value and every header must meet the verify bound. During the verdict read sweep no block has a gap in its look-ahead or a header of another lane ahead of its own, so every header must come within the budget less four cycles (44, or 45 in release 2.0), and a read beat taken ahead of a verdict beat fails the run. Last, the four lanes read identical tracks of six flagged blocks, so that their verdicts reach the top in one cycle and the top gives new rewrite areas one lane a cycle, and a read of lane 3's ``THRESHOLD`` started 25 to 30 cycles after each block's last sample pair, whose beat is refused twice, must be answered.
   * - ``resets``
     - both resets together at their minimum lengths from a random start, the reset value of every register, verified traffic, then ``rst_n`` alone and ``hresetn`` alone at their minimum lengths (registers and counters kept through ``hresetn``, with a read in its first cycle), the three drop rules on lane 2 with ``FMT_DROPPED`` and ``COPIES_HELD`` and random back-pressure on ``rw_ready``, a track of 40 flagged blocks on every lane under the stalls of ``rw_ready`` described above (``RW_OVERFLOW`` stays 0 and ``RW_STATUS`` returns to 0), and both resets together in mid-traffic
   * - ``equalizer``
     - traffic on all lanes with one coefficient set after another, each a single tap on both phases (every tap position in turn, gains of 127, -128, 96, 64, -96, 48 and -64), which moves or scales the ideal samples and leaves every verdict known. Register reads run among half of the sets. Then 20 copies of each lane in turn time out with register reads of that lane among their copy and verdict beats, followed on that lane by a track of three blocks with a preamble of 24 groups: a clean block and one with an error in byte 127, both under the thresholds of 2 and 1, whose verdicts wait for the forwarding of the retired copies, and a block with five errored bytes that starts while those two verdicts wait. That block must not be assigned. Its copy must return after the 20 as a missed and retired header with its data, and the lane's ``UNMATCHED`` must have grown. Last, with the cursor tap alone at 64 and both thresholds at 0, a track of four clean blocks with exact detector ties on every lane, none of which may be flagged or count an errored byte. Then, with the cursor tap at 64 on both phases and the last even tap at -1, which leaves every ideal sample unchanged, two clean blocks on every lane under thresholds of 0, with every even sample that stays in state 1 driven as 15. The detector must take that branch from state 1 by its margin of two, so no block may be flagged. Then, after a channel reset, 36 copies per lane are held with ``DISTANCE`` at 200 and time out one after another when it is written to 0, two lanes at a time, and the first copy of each lane must return within 131 cycles (99 + 32) of the write. Last, two lone copies per lane, written eight ticks apart into slots 36 and 37 with ``DISTANCE`` at 0, must each return between 21 ticks and 23 ticks plus 99 cycles after their last beat.
   * - ``framing``
     - two rounds on all lanes of a track whose last block is cut after byte 2 (reached 50, 37, 100 and 68, then 90, 19, 120 and 77 bytes), a track whose predicted block after the last one gets only byte 0 while the next track's first copy is already due (the block is dropped and the copy stays for its own block), holes of two and three cycles inside blocks, and errors in byte 127 alone that stay under the thresholds of 2 and 1. Then, under thresholds of 0, a track on every lane of a clean block and three blocks framed by the flywheel. The first has K27.7 at byte 0 and the second one of K23.7, K29.7 and K30.7, each matching its copy, and neither may count an errored byte. The third has 110000 1110 at byte 0 and must report exactly one errored byte. Last, with ``DISTANCE`` at 4, a track on every lane of six missed blocks, each followed by a clean block, in which each missed block's copy has its last formatter beat taken 39 to 44 cycles after the block's first sample pair, one cycle later in each trial. A copy held at the block's start must get its missed verdict, and a late copy returns as missed and retired when the next block's ID match retires it. No trial may be assigned after one that was not, and both outcomes must occur. Then, with ``DISTANCE`` at 74, a block with the ID of no held copy starts 12 ticks after the next copy's write, before that copy is due. It must get no verdict and count once in ``UNMATCHED``, and the block behind it must take the copy by its ID. Then, on every lane under thresholds of 0, a block with a burst of four errored bytes and a later single one (longest burst 4), a block with K23.7 as byte 1 and, at byte 40 or 41, D17.7 written with the alternate fghj after positive disparity, which is no code group (two errored bytes, the ID invalid, the block stays with the head copy), a block that the next block's comma ends after byte 1 (126 errored bytes in one burst, outside the verify bound), and a clean D21.5 block with a hole of two cycles while the odd phase is in state 1. That track's postamble ends with an odd-phase rise in its last two pairs, and a track follows 20 cycles later with a D21.5 preamble and its comma's first odd rise read as 15. Last, with the cursor tap alone at 96, one track for each phase whose preamble (D10.2 or D21.5) holds that phase at 0 and whose comma's first rise in it is read as 5. The sum is then 480 and the equalized sample 8, which the detector takes as a rise by its tie rule.
   * - ``testmode``
     - ``test_mode`` at 1 and ``scan_en`` at 0 throughout: both resets, the reset value of every register, verified traffic, three ``rst_n`` pulses of 8 to 10 cycles with ``fmt_ready`` following the pin, ERROR for a lane read, a lane write and a top read during ``rst_n``, then on every lane a read started at each of 24 cycles around the release of ``rst_n`` (ERROR, or OKAY with the value before or after the reset, never a hang), the lane read sweep of ``bridge`` on lane 2, and verified traffic, and, with no copy held, a track on every lane whose preamble of four D21.5 groups falls in a 21-cycle ``rst_n`` pulse and whose K28.5 reaches the pins at the first edge with ``rst_n`` high. ``UNMATCHED`` of every lane must then read 1, because the first sample pair after the reset starts the track

The run ``resets`` is given ``+verilator+rand+reset+2`` with a seed, so that every variable of the design starts at a random value.
The tap count is found by writing ones to the coefficient registers and reading them back, because a gate-level run has no RTL package.

Figures
-------

``FIGURE verify_latency N`` is printed by every run that measured a latency.
The latency of a flagged block is the cycle in which its header beat is first presented with ``rw_valid`` high, less the cycle in which the sample pair holding its last channel bit was driven with ``adcN_valid`` high.
A replayed case gives that cycle in ``expect_latency.hex``, and the write channel model marks the pair itself.
Blocks retired by an ID match or by the time-out have no bound.
N is the worst latency of the run, and any latency above 50 fails the run.
A latency above the total of the specification's budget (48 cycles, 49 in release 2.0) also fails, and the worst latency of the ``gaps`` case must equal that total, because a block of the case meets both variable rows of the budget, a gap in the equalizer's look-ahead and three headers of other lanes ahead of its own.
``+latency_budget=N`` sets another total, and ``make bench-fails`` requires ``gaps`` to fail with the other release's total.

``FIGURE block_cycles N`` is printed by the ``workload`` run.
N is the largest number of cycles between successive headers of one lane whose blocks lie in the same track, so the gap between two tracks of the case is left out.
A track is taken to end at the fourth consecutive cycle without a sample, as the interface defines it.

Building and running
--------------------

``tb/run_bench.sh`` builds the testbench into the directory given as its argument (``build/bench`` when none is given) with ``verilator --binary --timing -O3`` on four build jobs, runs every run from the repository root with ``+period_ns=8.695`` appended, prints each run's time, verdict and figures, and exits with the number of failed runs.
It compiles ``rtl/reschen_pkg.sv`` first, the other RTL files, and the PDK's behavioural SRAM model with ``FUNCTIONAL`` defined.
The PDK's model of ``sg13g2_slgcp_1`` is built from a UDP that Verilator does not accept, so the script writes a behavioural model of the same cell (a latch open while the clock is low, then an AND) into that directory.
The sign-off tool brings its own cell models.
All twelve runs together take 6.8 to 9.5 s of simulation on one core, as the sign-off command's ``bench`` check measured them in the release runs H9 and T25 (``rtl_simulation_s``), against its limit of 40 s.

Seeds
-----

Each run draws its blocks, noise, gaps and stalls from the bench's own generator, seeded by ``+seed`` (1 when absent), and ``resets`` also draws its random start state from ``+verilator+seed``.
``tb/run_seeds.sh`` builds the bench as above and runs every run of ``tb/runs.txt`` once for each seed given, with both seeds set to it, on eight jobs.
It prints the seeds at which each run failed and exits with the number of failed runs.
``make bench-seeds`` runs seeds 1 to 32 (384 runs, about 50 s on eight cores) and is kept outside CI.
CI runs seeds 2, 3 and 4 (``make bench-seeds-ci``), and ``make bench-seeds-fails`` shows the sweep counting the two failures of ``equalizer`` that ``+expect_assigned`` causes.

On the RTL of commit ``9af2420`` the sweep over seeds 1 to 32 failed for ``equalizer`` at seeds 2, 4, 8, 9, 11, 12, 14, 20, 26, 29 and 31, ``framing`` at 4, 19, 23, 24 and 27, ``resets`` at 12 and 20 and ``ahbreset`` at 2 and 22.
Seed 9 of ``equalizer`` was traced to a block started by a false comma among the first bits of a track, which took a due copy and flagged it with 127 errored bytes (finding F8 of the design review).
The other 19 failures were not traced one by one, but each of the 20 first failed on a header with 127 errored bytes and a burst of 127.
Since the lane starts every track as after a channel reset and counts a comma only with all ten bits from the track, every run passes for every seed from 1 to 32, and ``equalizer`` passes for seeds 1 to 40.

Not checked
-----------

The testbench does not look inside the design, so the verdict order of different lanes in one cycle, the down and up buses and the SRAM order of requests are seen only through their effect on the rewrite stream and the counters.
The directed runs check the value of ``UNMATCHED`` only where the count is known (the track from the release of ``rst_n`` in ``testmode`` and the block before its copy is due in ``framing``), because a block that the flywheel predicts after the last block of a track may or may not count there.
``equalizer`` checks only that it grows across the block left unassigned.
Scan shift is not exercised, and ``scan_en`` is held at 0. ``test_mode`` is 1 only in the run ``testmode``.

Coverage
--------

The coverage check of the sign-off command counts the RTL lines and branches that the twelve runs reach together, with every instance of a module counted as one module.
It requires 90% of the lines and 90% of the branches at each level.
The lane is measured through the top's testbench.
Both levels reach every counted line and branch, so no ``[[coverage.exclude]]`` entry is used, and the RTL has no coverage pragma.
The check leaves out two points in constant functions or in code that parameters switch off.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run
   * - ``read_lane``
     - 100% (680 of 680)
     - 100% (325 of 325)
     - ``signoff run signoff/read_lane.toml --only lock,design,bench,coverage --out build/signoff_runs/vq_lane``
   * - ``reschen_raw``
     - 100% (1,145 of 1,145)
     - 100% (517 of 517)
     - ``signoff run signoff/reschen_raw.toml --only lock,design,bench,coverage --out build/signoff_runs/vq_top``

Before the track after the time-outs in ``equalizer`` was added, the same commands gave 99.7% of lines (678 of 680) and 99.7% of branches (324 of 325) for the lane, and 99.8% (1,143 of 1,145) and 99.8% (516 of 517) for the top.
The one branch missed at both levels was the copy store's push of a second waiting verdict into its verdict queue.
That track reaches it, because the verdicts of its first two blocks are decided while the 20 retired copies are still being forwarded.
The verdict read sweep at the end of ``bridge`` was added because the track moved the register reads of ``equalizer`` off the verdict beats, after which the top's mutant run no longer caught a lane that takes a read beat in the same cycle as a verdict beat.

Unit testbenches
----------------

The testbenches in ``tb/unit/`` check single units, one lane or the top's datapath on their own, with stimulus that the chip's ports cannot reach in a short run.
``tb/unit/run_unit.sh`` builds one of them with Verilator from a release's ``rtl/`` and ``tb/unit/``, writes its vectors where it reads any, and runs it.
A run passes only when the build succeeds and the testbench exits without error within 120 s, prints its ``PASS`` line and prints no line starting with ``FAIL``.
The C++ is compiled without optimization, because every run takes under a second.
Verilator 5.046 splits the long initial blocks of ``read_lane_tb`` into C functions that lose the sync variable of a ``fork``, so C function splitting is turned off (``--output-split-cfuncs 0``).

.. list-table::
   :header-rows: 1

   * - testbench
     - units
     - checks
   * - ``ahb_bridge_tb``
     - ``ahb_slave``, ``register_bridge``
     - every AHB response and read value against a model of the top registers and the lanes, in single and back-to-back transfers, every ERROR case, access times, ``hresetn`` and the channel reset in every cycle of a handshake, both resets together, and a lane read that is never answered
   * - ``lane_input_tb``
     - ``lane_input``
     - the registered sample pair and its valid in every cycle, across two channel resets
   * - ``equalizer_tb``
     - ``equalizer``
     - both outputs and ``eq_valid`` in every cycle, with identity, shaping, saturating, rounding and extreme coefficients, gaps, track ends and channel resets
   * - ``pr4_detector_tb``
     - ``pr4_detector``
     - every decided bit, with metric wraps, ties, gaps, track ends and a channel reset, and no error on noise-free tracks
   * - ``decoder_8b10b_tb``
     - ``decoder_8b10b``
     - every data and control group of both columns, all 1,024 codes at both disparities, and a stream with bit errors, gaps and realigning commas
   * - ``read_lane_tb``
     - ``read_lane``
     - nine tracks of encoded blocks against copies sent on the down bus, covering verdicts, errored bytes, bursts, forwarded words, latency, refused up-bus beats, register values and a channel reset during forwarding
   * - ``top_datapath_tb``
     - ``write_distributor``, ``rewrite_buffer``, ``rewrite_output``, ``lane_counters``
     - the formatter, rewrite and register sides with four lane models, covering drop rules, the shared down bus, header order and timing, full-rate forwarding, the buffer and ring limits, stalls of the rewrite stream, the counters and channel resets

``lane_input_tb``, ``equalizer_tb``, ``pr4_detector_tb`` and ``decoder_8b10b_tb`` read one line of vectors a cycle from ``tb/unit/golden_dsp.py``.
The generator models each unit from the interface chapter, takes ``TAPS`` from the release's package and uses seed 1.
The other three testbenches compute their own expectations.

A unit that no release changes is run once.
A run is built from one release's files and covers another release only where that release's copies of the run's RTL files, its testbench, the clock gate model and the generator are identical, and the script fails the run otherwise.
The target names give the releases that each run covers.

.. list-table::
   :header-rows: 1

   * - target
     - built from
     - releases
   * - ``unit-ahb_bridge-1.0``
     - ``rtl/``
     - 1.0
   * - ``unit-ahb_bridge-1.1-2.0``
     - ``build/eco1/src``
     - 1.1, 2.0
   * - ``unit-lane_input-1.0-1.1-2.0``, ``unit-pr4_detector-1.0-1.1-2.0``, ``unit-decoder_8b10b-1.0-1.1-2.0``
     - ``rtl/``
     - 1.0, 1.1, 2.0
   * - ``unit-equalizer-1.0-1.1``, ``unit-read_lane-1.0-1.1``, ``unit-top_datapath-1.0-1.1``
     - ``rtl/``
     - 1.0, 1.1
   * - ``unit-equalizer-2.0``, ``unit-read_lane-2.0``, ``unit-top_datapath-2.0``
     - ``build/g125``
     - 2.0

``make unit-benches`` makes the copies of releases 1.1 and 2.0, runs every target even when one fails, and fails when any of them does.
It takes about two minutes on four cores, nearly all of it in Verilator builds, and runs in CI.
``make unit-benches-fails`` also runs in CI and requires every testbench to fail, with its own message, on one wrong expected value on release 1.0's RTL.

.. list-table::
   :header-rows: 1

   * - testbench
     - wrong expectation
   * - ``lane_input_tb``, ``equalizer_tb``, ``pr4_detector_tb``, ``decoder_8b10b_tb``
     - one bit of one expected output, flipped by the generator's ``--corrupt``
   * - ``ahb_bridge_tb``
     - the lane registers' reset values with bit 0 inverted
   * - ``read_lane_tb``
     - 69 errored bytes expected for block H3, which has 68
   * - ``top_datapath_tb``
     - ``COPIES_HELD`` expected as 0x01010102 after the first four copies

The equalizer testbench used to report 20 mismatches on the equalizer of every release, and the detector testbench reported one.
The fault was in the generator.
Its equalizer model kept its delay line across gaps of any length, and its detector model kept both path metrics.
The interface chapter ends a track at the fourth cycle without a sample at a unit's input.
At that point the equalizer's delay line is cleared and the pairs it still holds are dropped, and each detector clears both metrics and gives both states the survivor that the decision picks.
The RTL of every release does exactly this.

::

   cycle 181: got 0 00 00, expected 1 0c 11
   cycle 337: got 0 00 01, expected 1 0a 05
   cycle 6118: got 1 1, expected 1 0

Cycle 181 is the first pair after the 20-cycle gap of the identity section, where the model still equalized the last two pairs of the previous track.
From cycle 337, at the start of the shaping section, the model's taps reached into the previous track.
Cycle 6118 is the first decision of the tie track, which the model took from the previous track's metrics.
Both models now restart at the track end.
The shaping section also contains a gap of three cycles, which the delay line holds over, and one of four cycles, which ends the track.
A model that ends a track one cycle early or late fails, and so does a detector model that lacks either half of the restart.
With the fix, ``equalizer_tb`` and ``pr4_detector_tb`` pass on the RTL of every release, and generator seeds 1 to 8 pass as well.
The unit testbenches run on RTL only, with ``scan_en`` at 0.

Release designs
---------------

Every release must build the same design as at its release commit.
``make same-design`` makes the copies of releases 1.1 and 2.0 (``make eco-src``, ``make grade-src``) and rebuilds each release commit's own copy in ``build/same_design`` from that commit's files and patches.
The release commits are ``91ee5cb`` (1.0), ``86e1911`` (1.1) and ``2a7b275`` for release 2.0, whose build inputs equal those of ``393bc36``.
It compares the RTL, the SDC constraints, the flow configuration and stage scripts of both levels, the make files, ``scripts/*.sh`` and ``doc/specification.rst``, and for releases 1.1 and 2.0 also the ECO scripts in ``eco/``.
Release 1.0 is compared in the checkout, release 1.1 in ``build/eco1/src`` together with the checkout, and release 2.0 in ``build/g125``.
Because the patched copies are compared, the RTL, constraint, flow and specification parts of both patches must stay as released, while their testbench and document parts may change.
A make file, a script in ``scripts/`` or a hand-off script may differ only where ``scripts/same_design.txt`` names it for that release with its reason.
Any other difference fails the target, as do a missing file and a release commit that the clone's history lacks.
``make same-design-fails`` changes one RTL line in a copy of release 2.0 and requires the comparison to fail on that file.

Every configuration in ``designs/`` must list the runs of ``tb/runs.txt`` in the same order, with ``+period_ns=8.0`` added in the grade's two.
``make check-runs`` (``tb/check_runs.py``) checks this in CI, and ``make check-runs-fails`` requires it to fail on a copy of ``designs/`` in which one run is dropped.

Waiting verdicts
----------------

Trial runs of the ``equalizer`` stimulus with other blocks in the track after the time-outs found two limits, which the interface chapter now states in its Verdicts and Verify latency sections:

- A third block right behind the two found two verdicts waiting and was left unassigned, although its ID matched the head copy. Its copy later timed out and returned as a missed, retired header with its data.
- With the first block flagged, its header came 894 to 930 cycles after its last sample pair, far beyond the verify bound, because the 20 retired copies were forwarded ahead of its verdict.

The first is checked in ``equalizer``, as the Runs table describes.
The second is outside the verify bound as it is now specified, and no run places a flagged block behind more than three waiting copies.

The argument ``+expect_assigned`` makes ``equalizer`` expect the outcome that the interface chapter gave before the limit was stated, the third block assigned to its copy with its own verdict of five errored bytes, and the run must then fail.
With the bench built as ``tb/run_bench.sh`` builds it, ``build/bench/obj/Vreschen_raw_tb +test=equalizer +expect_assigned +period_ns=8.695`` failed on every lane, with a wrong header, a latency far beyond the bound, and ``MISSED`` and ``ERRORED`` counts that differ by the block:

.. code-block:: text

   ERROR cycle 29113 (253162000): header of lane 0: expected id 014e data 0000000000000505 last 0, seen id 014e data 0000000000030000 last 0
   ERROR cycle 29113 (253162000): verify latency 858 of lane 0 id 014e (last bit at cycle 28255, header at 29113)
   ...
   ERROR cycle 46491 (404285000): copies timed out MISSED 0: register 048 reads 00000015, expected 00000014
   ERROR cycle 46509 (404445000): copies timed out ERRORED 0: register 04c reads 0000002f, expected 00000034
   ...
   BENCH FAIL with 16 errors

Surviving mutants
-----------------

``signoff run signoff/read_lane.toml --only lock,design,bench,mutants`` caught 26 of 30 mutants over all modules and 19 of 20 in control logic, with three more proved equivalent and one set aside, and the same command for ``signoff/reschen_raw.toml`` caught 28 of 30 and 19 of 20, with the testbench as described above and the RTL with the track start of finding F8.
Before the stalls of ``rw_ready`` in ``resets`` and the tie track in ``equalizer`` were added, the top caught 26 of 30.
Those two phases were written for the two survivors that they now catch, and each was first run on a copy of the RTL with the mutant made by hand:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first error
   * - ``area_release`` inverted in the rewrite buffer for area 8, so that the area is freed while it is read and can be given to two lanes
     - ``resets``
     - ``data beat 3 of lane 0 id 0121: expected 1d151017d7f96e0a, seen head 0 id 0121 data e8e7f02ea2527e6f last 0``
   * - bit 1 of ``zero_via_zero`` stuck at 1 in the state 0 comparison of lane 2's odd-phase detector, so that some ties go to state 1
     - ``equalizer``
     - ``unexpected header: lane 2 id 019c data 0000000000000104 last 0``

With other bench seeds the stall phase caught the first mutant for 7 of ``+seed=1`` to ``+seed=8`` (not for 3), and the tie track caught the second for each of seeds 1, 3, 5, 6, 7 and 10, which avoided the seeds at which ``equalizer`` failed before finding F8 was fixed.
The checks that release 2.0.1 added are these, each with the run that holds it and the behaviour that it tests:

.. list-table::
   :header-rows: 1

   * - check (task of the bench)
     - run
     - specified behaviour
   * - verify latency budget, and ``gaps`` reaching it
     - every run, ``gaps``
     - specification, Verify latency: the budget's total, 48 cycles (49 in release 2.0)
   * - ``quiet_latency``
     - ``bridge``
     - specification, Verify latency, with the interface's Where requests meet: a header with no gap and no other header ahead comes within the total less four cycles, and a register read beat does not delay a verdict beat
   * - ``lockstep_read_sweep``
     - ``bridge``
     - interface, Lane and top: a refused beat is offered again unchanged and the read is answered
   * - ``copy_beats_meet_registers``
     - ``chanreset``
     - interface, Where requests meet and Registers: a copy's last beat and a register beat in one cycle, and ``COPIES_HELD``
   * - ``lanes_in_step``
     - ``chanreset``
     - interface, Rewrite stream and Registers: headers of one cycle in lane order, each block's own data, ``RW_OVERFLOW`` and ``RW_STATUS``
   * - ``timeout_after_resets``
     - ``chanreset``
     - interface, Copies and Resets: the tick count restarts with the channel reset
   * - ``write_across_hresetn``
     - ``ahbreset``
     - interface, Resets: an address phase driven during ``hresetn`` is taken only in the first cycle after it
   * - ``detector_margins``
     - ``equalizer``
     - interface, Equalizer and detector: rounding of the sum of products, branch metrics and ties
   * - ``distance_timeouts``
     - ``equalizer``
     - interface, Copies, and specification, Copy store: time-outs released by a lower ``DISTANCE`` and their forwarding time
   * - ``lone_timeouts``
     - ``equalizer``
     - interface, Copies: the write time of a copy and its time-out window
   * - ``control_openings``
     - ``framing``
     - interface, Framing: a valid control group at byte 0 equal to the copy's byte is not errored, and a group that is no code group is
   * - ``arrival_sweep``
     - ``framing``
     - interface, Copies and Verdicts: a copy due at its block's start is assigned, and a later one is retired by the next ID match
   * - ``due_rule``
     - ``framing``
     - interface, Copies and Verdicts: a block before the head copy is due gets no verdict and counts in ``UNMATCHED``
   * - ``byte_rules``
     - ``framing``
     - interface, Framing and Verdicts: errored bytes and the longest burst of a burst and a single error, control groups where data belongs, a block ended after byte 1, and a hole while the odd phase is in state 1
   * - ``rounding_edges``
     - ``framing``
     - interface, Equalizer and detector: an equalized sample at a rounding step meets the detector's tie rule
   * - ``track_at_release``
     - ``testmode``
     - interface, Resets and Framing: in test mode the reset follows the pin, and the first sample pair after it starts a track

The testbench of release 2.0.1 added a check for every survivor of the default draws that a port can show in a short run, and for most survivors of the draws with seeds 2 and 3.
With it the default draws catch 29 of 30 in ``read_lane``, 30 of 30 in ``reschen_raw`` and ``reschen_raw_eco1``, 29 of 30 in ``read_lane_125`` and 29 of 30 in ``reschen_raw_125``, and 20 of 20 in control logic at every level (run M1, ``runs/bench_2_0_1.rst``, which lists each survivor with the check that catches it and its first error).
The draws with seeds 2 and 3 meet both bars at every level they were made for but one: the draw of ``reschen_raw_125`` with seed 2 catches 25 of 30 over all modules, one short of the bar, with 18 of 20 in control logic. Its five survivors are in the table below, and the two that the table gives a way to show (``vf_valid`` and the equalizer's carry bit) need a stimulus that no run has yet.
These survivors are left, each with the reason found for it:

.. list-table::
   :header-rows: 1

   * - mutant (configuration, draw, number)
     - reason
   * - bit 1 of the framer's ``track_pairs`` stuck at 0 in its comparison with 5 (``read_lane`` and ``read_lane_125``, default, 2)
     - the count is cleared by reset and at every track end and holds at 5, so it takes only 0 to 5, and for those values the comparison is unchanged. Only a count of 6 or 7, which a scan load could leave, would show it. Listed in ``tb/pending``
   * - bit 25 of a lane's ``FLAGGED`` held at 0 (``reschen_raw_125``, default, 12)
     - the count is read-only, cleared only by the channel reset and wraps at 32 bits, so only the lane's 33,554,432nd flagged verdict, about 2.1e10 cycles, would show it. Listed in ``tb/pending``
   * - ``down_valid`` of the lane never reset (``read_lane`` and ``read_lane_125``, seed 2, 13)
     - the flop copies the top's ``wc_valid`` at every edge, and the write distributor that drives it is reset in the same cycle and holds it low, so every unit that reads it is in reset while it could differ
   * - ``vf_data`` of lane 0 never reset (``reschen_raw_125`` and ``reschen_raw_eco1``, seed 3, 17)
     - the top uses it only with ``vf_valid`` and ``vf_ready`` high, and the lane loads it whenever it raises ``vf_valid``
   * - a tap's even coefficient never reset (``read_lane``, seed 3, 24; ``read_lane_125``, seed 3, 23)
     - not traced. The reset-value reads of ``resets`` and ``testmode`` cover that register and passed on the mutated design (``resets`` run again by hand with the mutant on), and the cause was not found. A coefficient left at another value across a channel reset and then read would test the rule directly, and no run does that yet
   * - the equalizer's saturation level with bit 2 inverted, 28 in place of 31 (``read_lane``, seed 2, 28)
     - outputs of 16 and above move both branches of the add-compare-select by the same amount, so no decision or metric difference changes
   * - the case match of ``FORWARD_COPY`` stuck at 1 in the copy store's ``forward_busy`` (``read_lane``, seed 2, 29)
     - ``forward_busy`` changes only on a forwarding grant or return, and both happen only in that state
   * - the equalizer's and the framer's idle counts with bit 2 held at 0 (``read_lane`` and ``read_lane_125``, seed 3, 103, control; ``read_lane_125``, seed 2, 100, control)
     - the count wraps at 4 and the track end repeats every four idle cycles, after the first one at the specified fourth cycle has cleared what the later ones clear
   * - partial-product and carry bits of the equalizer (``read_lane``, seed 3, 1 and 23; ``read_lane_125``, seed 2, 26; ``reschen_raw_125``, seed 2, 5)
     - the error is a few units below a rounding step, and no coefficient set of the runs carries it across the step at a detector tie. A coefficient set whose sum lands on a rounding step at a tie, made for each bit, would show it
   * - the register bridge's idle condition stuck at 1 (``reschen_raw_125``, seed 3, 100, and ``reschen_raw_eco1``, seed 3, 101, control)
     - ``request_write`` is loaded again only with the value it holds, because no AHB transfer is taken while the ``clk`` side is busy, and after ``hresetn`` that side is idle before the first new transfer
   * - bit 1 of the copy store's ``time_age`` inverted in its decrement (``reschen_raw_125``, seed 3, 108, and ``reschen_raw_eco1``, seed 3, 109, control)
     - the age counts 2, 3, 0 instead of 2, 1, 0, so the time stays stale for the same two cycles
   * - lane 1's ``vf_valid`` stuck at 0 in its output's ``confirmed``, and ``!pending`` stuck at 1 in lane 0's ``free`` (``reschen_raw_eco1`` and ``reschen_raw_125``, seed 2, 13 and 92, control)
     - a beat is lost only when ``vf_ready`` falls in a cycle that shows a beat after being high in the cycle before, or when a refused beat is followed by another offer. The top hands out rewrite areas lane 0 first, so lane 0 is never refused, and the drop never lands where lane 1 shows a beat. A register read of lane 0 or 1 shown in the cycle in which the header queue passes its room, with the ring full, would show it
   * - bit 0 of lane 1's odd detector idle count inverted (``reschen_raw_eco1`` and ``reschen_raw_125``, seed 2, 26)
     - the track end then repeats every eight idle cycles, and it only clears metrics that are already 0 and survivor bits marked invalid, and the odd detector's own valid output is unused
   * - bit 0 of the value 3 stuck at 1 in the comparator's ``short_burst`` (``reschen_raw_eco1``, seed 2, 29; ``reschen_raw_125``, seed 2, 30)
     - the value is the longest burst of a block that ends before byte 3 only when it exceeds the trailing run plus 125, at least 126, and it is at most 3
   * - the write time of lane 0's slot 24 never reset (``reschen_raw_eco1``, seed 2, 30; ``reschen_raw_125``, seed 2, 31)
     - a slot's write time is read only while the slot is the head and holds a copy, and after a reset the slots fill from slot 0, so slot 24 is written before it is read
   * - ``word_done`` of lane 0 inverted in the rewrite buffer's pending address (``reschen_raw_eco1`` and ``reschen_raw_125``, seed 2, 102, control)
     - the pending address is then written again with its own value in every cycle but the one of ``word_done``, and the slot would be overwritten only two copy beats later, at least five cycles on, while the pending write takes at most four

Scan shift simulation
---------------------

Every scan chain of the routed netlists is traced and then shifted in Icarus Verilog, because the sign-off command does not trace chains.
``checks/scan_shift/trace_chains.py`` follows each chain from ``scan_in[i]`` through buffers, delay cells and inverters to the ``SCD`` pin of a scan flop, from that flop's ``Q`` to the next ``SCD`` pin, and so on until it reaches ``scan_out[i]``.
At the top, a ``read_lane`` instance is crossed by tracing the lane's own netlist from the pin at which the chain enters it.
Every scan flop must lie on exactly one chain, and every flop must be a scan flop.

The testbench ``checks/scan_shift/scan_shift_tb.v`` holds ``scan_en`` and ``test_mode`` at 1, drives ``clk`` and ``hclk`` from one 40 ns shift clock, holds ``rst_n`` and ``hresetn`` high and every other input at 0.
Each chain gets its own 32-bit LFSR sequence, 100 bits longer than the longest chain, followed by zeros until the longest chain has been emptied.
``scan_in`` changes on the falling edge, and ``scan_out`` is sampled 1 ns before the rising edge and compared with the bit that entered as many cycles earlier as the chain has flops.
Every cycle from the one in which a chain is first filled is compared, so an X or Z that reaches a scan output after that fails the chain.

The cells are the kit's Verilog models, copied at run time into the build folder with a delay of 100 ps on every flop's ``Q``.
With zero-delay models, a flop on a deeper branch of the clock tree can take its neighbour's new ``Q`` in the same time step and a shift then loses bits.
The lane after global routing and the top after its clock tree also passed with the kit's models unchanged, so the delay guards against that hazard and mends no failure seen here.
The SRAMs take the kit's behavioural model.
Icarus is used rather than Verilator because it keeps X and Z, which the check must see at the scan outputs.

.. list-table:: failures
   :header-rows: 1

   * - condition
     - message
   * - a link leads to no scan input and no scan output
     - ``SCAN FAIL trace: chain ... is broken after ...``
   * - a link reaches two scan inputs
     - ``SCAN FAIL trace: chain ... branches after ...``
   * - a chain returns to a flop, or ends at another ``scan_out`` bit
     - ``SCAN FAIL trace: chain ... returns to ...``, ``... ends at ...``
   * - a scan flop on no chain, a flop without scan
     - ``SCAN FAIL trace: N of M scan flops ... are on no chain``, ``... have no scan input``
   * - no ``scan_in`` port, or no chain holds a flop
     - ``SCAN FAIL trace: no scan chain found``
   * - a bit at ``scan_out`` differs from the bit that entered
     - ``SCAN FAIL mismatch: chain N``
   * - X or Z at ``scan_out`` once the chain is filled
     - ``SCAN FAIL unknown: chain N``

``make scan-shift`` runs ``scan-shift-lane`` on ``build/flow/read_lane/6_final.v`` and ``scan-shift-top`` on ``build/flow/reschen_raw/6_final.v`` with the lane's netlist.
``make scan-shift-placed`` shifts the lane netlist written from ``placed.odb``, since the chains are stitched at global placement.
A missing netlist fails the target, and no target of these checks starts the flow.

.. list-table:: results
   :header-rows: 1

   * - run
     - chains (flops)
     - shift cycles
     - simulation
     - result
   * - ``make scan-shift-lane``, routed lane
     - 539, 539, 539, 538
     - 1,178
     - 9 s
     - pass
   * - ``checks/scan_shift/run.sh`` on the placed top with the placed lane
     - 0 to 15: 539, 539, 539, 538 in each lane; 16 to 18: 1,002 each; 19: 81
     - 2,104
     - 133 s
     - pass
   * - ``checks/scan_shift/run.sh`` on the top after its clock tree with the routed lane
     - as on the placed top
     - 2,104
     - 217 s
     - pass
   * - ``make scan-shift-top``, routed top of run T0 with the routed lane of R2
     - as on the placed top
     - 2,104
     - about 4 min
     - pass

``make scan-shift-fails`` writes five faulty copies of the routed lane netlist, each with one fault in chain 1, and expects each to fail with its own message.
``cut``, ``swap`` and ``ports`` are found by the trace, ``enable`` and ``clock`` only by the simulation.
The five runs take 35 s together.

.. list-table:: bad inputs
   :header-rows: 1

   * - fault
     - change
     - failure
   * - ``cut``
     - the ``SCD`` pin of the chain's middle flop left open
     - broken after the flop ahead of it
   * - ``swap``
     - the ``SCD`` connections of the flops at one third and two thirds of the chain exchanged, which closes the flops between them into a loop
     - 180 of 2,155 scan flops on no chain
   * - ``enable``
     - ``SCE`` of the middle flop tied low
     - mismatch on chain 1, and unknown bits from the flop's functional input
   * - ``clock``
     - ``CLK`` of the middle flop tied low
     - unknown on chain 1
   * - ``ports``
     - ``scan_in`` and ``scan_out`` renamed
     - no scan chain found

Four-state reset simulation
---------------------------

A short Icarus run starts the top with every register and memory at X, applies both resets at their minimum lengths with the inputs idle, and requires every control output and internal handshake to be known from the cycle in which its reset is in effect to 64 cycles after the channel reset has ended.
The testbench is ``checks/reset_xcheck/reset_xcheck_tb.v``.

Icarus 13 does not parse every construct of the RTL. It stops at a bit select after a variable index into a two-dimensional packed array in ``lane_counters`` and ``rewrite_output``, and crashes on a member of an unpacked array of packed structures in ``copy_store``.
The RTL is therefore elaborated by Yosys's slang frontend, which synthesis uses too, into word-level Verilog with the hierarchy kept, and Yosys's cell library supplies ``$bwmux``.
The clock gates, the synchronizers and the SRAMs are simulated from the kit's models.
This elaboration turns ``if`` and ``case`` into multiplexers, which pass an X on their select to the output, so the run is more pessimistic than an event-driven simulation of the source.
The same testbench also runs on the synthesized netlists of both levels and on the routed ones.

``clk`` runs at 8.695 ns and ``hclk`` at 20 ns with its first rising edge at 3.1 ns.
Both resets are high at first and are asserted together at the third falling edge of ``clk`` (26.1 ns).
``rst_n`` is released at the falling edge after the eighth rising edge at which it was low, and ``hresetn`` 1 ns after the fourth rising edge of ``hclk`` at which it was low, so it is released synchronously to ``hclk``.
The channel reset is in effect from the fifth rising edge after its assertion and ends four rising edges after its release.
Signals of the ``clk`` domain are sampled on every falling edge of ``clk`` from the fifth rising edge on, and those of the ``hclk`` domain on every falling edge of ``hclk`` from the assertion of ``hresetn``.

.. list-table:: inputs
   :header-rows: 1

   * - input
     - value
   * - ``adcN_valid``, ``adcN_data``, ``fmt_valid``, ``fmt_data``, ``fmt_id``, ``fmt_head``, ``fmt_last``
     - 0
   * - ``rw_ready``
     - 1
   * - ``ahb_hsel``, ``ahb_htrans`` (IDLE), ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hburst``, ``ahb_hwdata``
     - 0
   * - ``ahb_hready``
     - 1
   * - ``ahb_hsize``, ``ahb_hprot``
     - 2 (word), 3
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0

A control output is one that the system acts on in every cycle, whether or not a transfer is under way, so an X on it can start, stop or misframe a transfer.
The outputs of the interface chapter sort as follows.

.. list-table:: checked signals
   :header-rows: 1

   * - signal
     - kind
     - reason
   * - ``fmt_ready``, ``rw_valid``
     - control
     - stream handshakes
   * - ``rw_header``, ``rw_last``
     - control
     - the formatter's framing decodes them with ``rw_valid`` in every cycle
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - control
     - the interconnect samples them in every ``hclk`` cycle
   * - ``scan_out``
     - control
     - a port that the tester and the board see at all times (``scan_en`` at 0)
   * - ``rw_data``, ``rw_id``, ``rw_head``, ``ahb_hrdata``
     - data
     - read only with ``rw_valid`` or in a read data phase, so they are printed and not judged
   * - ``u_laneN.vf_valid``, ``vf_ready``, ``wc_valid``, ``verdict_valid``, ``lane_read_valid``, ``header_valid``, ``lane_request_valid``, ``lane_request_ready``
     - internal, ``clk``
     - handshakes between the lanes and the top's units
   * - ``request_valid``, ``request_ready``, ``response_valid``
     - internal, ``hclk``
     - handshakes between the AHB slave and the register bridge
   * - ``lane_reset_n``, ``channel_reset_n``
     - internal, ``clk``
     - the synchronized resets themselves

``make reset-xcheck`` runs ``reset-xcheck-rtl`` on the RTL, ``reset-xcheck-netlist`` on ``build/flow/reschen_raw/1_synth.v`` with ``build/flow/read_lane/1_synth.v``, and ``reset-xcheck-routed`` on both levels' ``6_final.v``.
A run passes with ``XCHECK PASS`` and fails with one ``XCHECK FAIL`` line for each signal at its first unknown sample.

.. list-table:: results
   :header-rows: 1

   * - run
     - simulation
     - result
   * - ``make reset-xcheck-rtl``
     - 2 s
     - fail: ``rw_last`` unknown in 64 of 72 samples, from the first cycle after the channel reset
   * - ``make reset-xcheck-netlist``
     - 14 s
     - fail: ``rw_last`` as in the RTL
   * - ``checks/reset_xcheck/run.sh`` on the synthesized top with the routed lane
     - 13 s
     - fail: ``rw_last`` as in the RTL, the lanes' ``scan_out`` known
   * - ``checks/reset_xcheck/run.sh`` on the placed top with the routed lane
     - 16 s
     - fail: ``rw_last``, and ``scan_out[19:16]`` unknown in every sample
   * - ``checks/reset_xcheck/run.sh`` on the top after its clock tree with the routed lane
     - 21 s
     - fail: as on the placed top
   * - ``make reset-xcheck`` on the RTL and the synthesized netlists, after the fix of ``rw_last``
     - 2 s and 14 s
     - pass
   * - ``make reset-xcheck-routed``, routed top of run T0 with the routed lane of R2
     - 15 s
     - fail: ``scan_out[3]``, ``[7]``, ``[11]`` and ``[15]`` unknown after reset

The two misses of the first runs were fixed (review rows F6 and F7), and a third stands open.
``rw_last`` is loaded with ``staged_word_last[staged_first]`` in every cycle that sends no header, and ``staged_word_last`` in ``rewrite_output`` has no reset and is written only when read data arrives, so ``rw_last`` stays unknown while ``rw_valid`` is low until the first data beat has been staged.
A copy of the RTL in which that term is ANDed with ``send_data`` passed the run.
The top's chains end on registers without reset (``u_rewrite_output/order_head[25]``, ``u_rewrite_output/prefetch[22]``, ``u_rewrite_buffer/u_bank1/read_data[28]`` and ``u_ahb_slave/request_write`` in the placed top), so ``scan_out[19:16]`` is unknown in functional mode.
The lanes' ``scan_out`` stayed known in the run with the routed lane.
``rw_last`` now follows the staged flag only with a data beat, and the stitching ends every chain on a register with a reset, after which the top's own chains are known after reset.
In the lane routed again with that stitching, chain 3 ends on ``down_data[16]``, which is reset to 0 but loads the down bus in every cycle, and the top's write-copy registers behind that bus have no reset.
So once the reset is released, ``scan_out[3]``, ``[7]``, ``[11]`` and ``[15]`` of the routed top are unknown in functional mode.
The stitching should end a chain on a register that keeps its value while idle.
The miss is listed in ``signoff/pending`` under ``reset_xcheck``.

``make reset-xcheck-fails`` copies the RTL into the build folder, deletes the reset of the header queue count ``queue_count`` in ``rewrite_output``, and expects the run to fail with ``rw_valid`` unknown.
It did, with ``rw_valid``, ``rw_header``, ``rw_last`` and ``vf_ready`` unknown from the first cycle after the channel reset, in 2 s.
