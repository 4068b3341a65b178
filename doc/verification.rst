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
   For the ``framing`` run a block can also end its track three sample pairs into byte ``m``, so that it reached ``m`` bytes and reports ``128 - m`` errored bytes in one burst, or hold a hole of two or three cycles without a sample at byte 60, and a postamble can be cut to 8 sample pairs.
   A copy can also be written with no block on tape, so that it times out and returns as a missed and retired header with its data.

Register reads among traffic
   Reads of ``THRESHOLD`` and ``DISTANCE`` rotate over the lanes, or stay on one lane, for as long as a phase of traffic lasts, and each must return the value last written.
   They meet the lanes' copy and verdict beats on the up bus, and a read that is lost there shows as an access that hangs.

Rewrite stream checks
   Every header must be the next expected one of its lane, with its ID, flags, errored bytes and burst, and ``rw_last`` set exactly when the no-data bit is.
   Data beats must follow the headers in order, in word order, with the block's ID and head and ``rw_last`` on word 15.
   A beat must stay unchanged while ``rw_ready`` is low, and ``rw_valid`` must not fall before its beat is taken, except around a channel reset.
   At the end, no expected header or data beat may be left.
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
     - the case of the same name, replayed and checked beat by beat
   * - ``chanreset``
     - ``rst_n`` for 8 cycles just after each of the 16 beats of a copy in turn: the short block that remains is dropped and counted, the next whole block is stored and verified, and the first formatter beat and an AHB write in the first cycle after the reset are taken (the write sets a threshold on which that block's flag depends). Then a channel reset in mid-traffic, held while a top read, a lane read, a lane write and a read-only write each get ERROR, followed by the same first-cycle accesses and verified traffic.
   * - ``ahbreset``
     - sixteen ``hresetn`` pulses of 4 ``hclk`` cycles during traffic on all lanes, each cutting an access in flight (a read, or a write of the value already held). The first eight fall 0 to 2 ``hclk`` cycles into the data phase, the other eight 3 ns after the edge that took the address, before the request can have left the slave. A write or a read is made in the first cycle after each release and must complete correctly, and every header and counter of the traffic must be as if no AHB reset had happened.
   * - ``bridge``
     - read-only registers ignore writes, read-write registers keep their own value in each lane with taps at or above the tap count reading 0, ERROR for sizes 0, 1 and 3, for misaligned and for unmapped addresses, a one-beat INCR burst. Then ``rst_n`` for 8 cycles starting at each ``clk`` cycle in turn of a lane register read, a lane register write, a top register read and a top register write, each giving ERROR or a correct OKAY without hanging, and the next access reading the reset value.
   * - ``resets``
     - both resets together at their minimum lengths from a random start, the reset value of every register, verified traffic, then ``rst_n`` alone and ``hresetn`` alone at their minimum lengths (registers and counters kept through ``hresetn``, with a read in its first cycle), the three drop rules on lane 2 with ``FMT_DROPPED`` and ``COPIES_HELD`` and random back-pressure on ``rw_ready``, and both resets together in mid-traffic
   * - ``equalizer``
     - traffic on all lanes with one coefficient set after another, each a single tap on both phases (every tap position in turn, gains of 127, -128, 96, 64, -96, 48 and -64), which moves or scales the ideal samples and leaves every verdict known. Register reads run among half of the sets. Then 20 copies of each lane in turn time out with register reads of that lane among their copy and verdict beats.
   * - ``framing``
     - two rounds on all lanes of a track whose last block is cut after byte 2 (reached 50, 37, 100 and 68, then 90, 19, 120 and 77 bytes), a track whose predicted block after the last one gets only byte 0 while the next track's first copy is already due (the block is dropped and the copy stays for its own block), holes of two and three cycles inside blocks, and errors in byte 127 alone that stay under the thresholds of 2 and 1
   * - ``testmode``
     - ``test_mode`` at 1 and ``scan_en`` at 0 throughout: both resets, the reset value of every register, verified traffic, three ``rst_n`` pulses of 8 to 10 cycles with ``fmt_ready`` following the pin, ERROR for a lane read, a lane write and a top read during ``rst_n``, then on every lane a read started at each of 24 cycles around the release of ``rst_n`` (ERROR, or OKAY with the value before or after the reset, never a hang), the lane read sweep of ``bridge`` on lane 2, and verified traffic

The run ``resets`` is given ``+verilator+rand+reset+2`` with a seed, so that every variable of the design starts at a random value.
The tap count is found by writing ones to the coefficient registers and reading them back, because a gate-level run has no RTL package.

Figures
-------

``FIGURE verify_latency N`` is printed by every run that measured a latency.
The latency of a flagged block is the cycle in which its header beat is first presented with ``rw_valid`` high, less the cycle in which the sample pair holding its last channel bit was driven with ``adcN_valid`` high.
A replayed case gives that cycle in ``expect_latency.hex``, and the write channel model marks the pair itself.
Blocks retired by an ID match or by the time-out have no bound.
N is the worst latency of the run, and any latency above 50 fails the run.

``FIGURE block_cycles N`` is printed by the ``workload`` run.
N is the largest number of cycles between successive headers of one lane whose blocks lie in the same track, so the gap between two tracks of the case is left out.
A track is taken to end at the fourth consecutive cycle without a sample, as the interface defines it.

Building and running
--------------------

``tb/run_bench.sh`` builds the testbench into the directory given as its argument (``build/bench`` when none is given) with ``verilator --binary --timing -O3`` on four build jobs, runs every run from the repository root with ``+period_ns=8.695`` appended, prints each run's time, verdict and figures, and exits with the number of failed runs.
It compiles ``rtl/reschen_pkg.sv`` first, the other RTL files, and the PDK's behavioural SRAM model with ``FUNCTIONAL`` defined.
The PDK's model of ``sg13g2_slgcp_1`` is built from a UDP that Verilator does not accept, so the script writes a behavioural model of the same cell (a latch open while the clock is low, then an AND) into that directory.
The sign-off tool brings its own cell models.
All twelve runs together take about 8 s of simulation on one core.

Not checked
-----------

The testbench does not look inside the design, so the verdict order of different lanes in one cycle, the down and up buses and the SRAM order of requests are seen only through their effect on the rewrite stream and the counters.
The directed runs do not check ``UNMATCHED``, because a block that the flywheel predicts after the last block of a track may or may not count there.
Scan shift is not exercised, and ``scan_en`` is held at 0. ``test_mode`` is 1 only in the run ``testmode``.

Surviving mutants
-----------------

The last mutant runs of both levels caught 26 of 30 mutants over all modules and 19 of 20 in control logic.
These survivors are left, with the reason found for each:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``test_mode`` stuck at 0 in the lane's reset synchronizer
     - the lane leaves reset before the top's first down-bus beat can reach it, so the difference was not seen at the ports by the ``testmode`` run
   * - equalizer history never reset
     - it changes at most the first three equalized samples after a reset, which fall in the preamble and were not found to form or destroy a comma
   * - ``start_pending`` with ``time_stale`` in the copy store
     - it matters only when a copy's last beat reaches the lane within a cycle or two of a block start, an order the interface leaves open
   * - two running-disparity column choices in the decoder (``group_minus``, the constant 27 of ``control_seven``)
     - either way the byte is errored and an ID containing it is invalid, so no port shows the difference
   * - AHB slave ``pending`` never reset
     - the mutated flop keeps running during ``hresetn``, so the request drains while the reset is low
   * - ``area_release`` inverted in the rewrite buffer, and a near-tie on lane 2's odd-phase detector
     - not attempted once the bars were met, they need long ``rw_ready`` back-pressure during flagged bursts and near-tie detector inputs
