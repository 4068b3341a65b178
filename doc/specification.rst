Reschen-RAW specification
=========================

Reschen-RAW is the read channel of the archival tape drive controller.
The drum's four write heads each have a trailing read head, and every block that a write head writes is read back a short time later by its read head.
Four read lanes recover those blocks from the read heads' samples, compare each with the copy of what was written, and report every block that must be written again in a later track.
The top distributes the written copies to the lanes, keeps the flagged blocks and returns them to the formatter, and carries an AHB-Lite slave for configuration and counters.

The design is implemented on IHP SG13G2 at 115 MHz under a long-life library grade for 15 years of continuous duty.
Ports, bus beats, registers and reset behaviour are specified in the interface chapter, which this chapter does not repeat.

The RTL is frozen at commit ``9af2420``, after the first full pass of both levels through routing and sign-off.
A later RTL change needs a reason from a report, a review or a failing test, given in its commit and its run record.

Levels
------

The design has two levels.
``read_lane`` is a hardened partition, placed four times as ``u_lane0`` to ``u_lane3``.
``reschen_raw`` is the top.
Every SRAM is ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (512 words of 64 bits, 784.48 um by 191.34 um), two in each lane and two in the top.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - SRAMs
     - outline
   * - ``read_lane``
     - 15,500
     - 2
     - about 1,000 um square
   * - ``reschen_raw`` (own logic)
     - 18,500
     - 2
     - about 2,080 um wide and 3,330 um high
   * - total
     - 80,500
     - 10
     -

Read lane
---------

Samples enter the lane at its south edge and the data flows north through the units below.
Every stage carries a valid bit.
The equalizer's delay line and the detectors' add-compare-select state hold in a cycle without a sample.
From the detectors' survivors onwards every stage advances every cycle.
Four cycles without a sample end a track, and each unit then returns to its state after reset, apart from the decisions still on their way out of the survivors.
Each of the three units counts those cycles at its own input, so that none needs a signal from another.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - latency (cycles)
   * - ``lane_input``
     - registers ``adc_valid`` and the sample pair at the pins
     - 1
   * - ``equalizer``
     - ``TAPS``-tap FIR for each sample phase, rounding and saturation to 6 bits
     - 2 of look-ahead, then 2
   * - ``pr4_detector`` (two)
     - two-state Viterbi detector for each phase, branch metrics, add-compare-select, register-exchange survivors of 32 cycles
     - 1 + 1 + 32
   * - ``sync_framer``
     - precoding inverse, merge, comma search at every bit offset, code-group alignment, flywheel, end of track
     - 1
   * - ``decoder_8b10b``
     - code-group decoding and running disparity
     - 1
   * - ``block_compare``
     - byte comparison, errored bytes, longest burst, flag
     - 1
   * - ``copy_store``
     - 64 copies in two SRAMs, write times, ID window, assignment, retirement, forwarding
     -
   * - ``lane_regs``
     - coefficients, thresholds, distance, status
     -
   * - ``lane_output``
     - up-bus output register
     - 1

The equalizer and detector arithmetic is given bit for bit in the interface chapter, because the reference model and the testbench depend on it.
The branch metric is the absolute distance to the expected level rather than the squared distance, so the add-compare-select loop is an 8-bit adder, an 8-bit comparison and a multiplexer.
The metric difference of a two-state trellis is bounded by the largest branch metric (48), so two candidate sums never differ by more than 96 and 8-bit modulo comparison is exact.

Copy store
~~~~~~~~~~

The copy store keeps the copies as a circular FIFO of 64 slots of 16 words.
Word ``w`` of slot ``s`` is held in SRAM ``w[0]`` at address ``{s, w[3:1]}``, so a burst of writes alternates between the two SRAMs and a read waits at most one cycle behind a write.
The write time of each slot is kept in a table of flops.
The IDs of the head copy and the two copies after it are held in flops and refilled from word 0 of the next slot when the head advances.

The comparison reads the assigned copy one word ahead of the decoded bytes.
A block takes 640 cycles and a copy word covers 40 of them, so the comparison uses under 4% of an SRAM's cycles.
Writes from the down bus take at most 16 cycles of every 640, and the ports are never saturated.

Forwarding reads one copy word at a time and sends it as two up-bus beats.
The read data is in the wrapper register two cycles after the request, and the lane sends a beat at most every second cycle because ``vf_ready`` is registered at its pin, so a word takes 6 cycles.
With the verdict beat and one cycle to start the next copy, a retired copy is forwarded in 99 cycles when nothing else uses the SRAMs.
A forwarding read waits one cycle for a copy write, a comparison read or (in SRAM 0) an ID refill read in the same cycle on its SRAM.
Two copy writes to one SRAM are at least two cycles apart, so each word and each read that delays it can meet at most one write.

Decided verdicts wait in a queue until their own copy and every copy ahead of it have been forwarded.
A verdict that meets the verify bound leaves in the cycle after it is decided, so the queue fills only behind copies that are forwarded too late for the bound.
A block that arrives while it is full is left unassigned, and the rules are in the interface chapter.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``write_distributor``
     - takes formatter blocks, checks their length and ID, keeps each lane's count of held copies, and drives the down bus
   * - ``rewrite_buffer``
     - keeps each lane's forwarded copy in a tentative slot, commits it on a flagged verdict, and keeps waiting headers
   * - ``rewrite_output``
     - sends header beats ahead of data beats on the rewrite stream
   * - ``ahb_slave``
     - AHB-Lite slave in the ``hclk`` domain with wait states
   * - ``register_bridge``
     - four-phase request and acknowledge handshake between ``hclk`` and ``clk`` with held data
   * - ``lane_counters``
     - the top's registers, kept from the verdict beats

Rewrite buffer
~~~~~~~~~~~~~~

The two top SRAMs hold 1,024 words, banked by word parity like the copy store.
Forty-eight areas of 16 words are data slots: one tentative slot for each lane and up to 44 committed blocks.
The other 256 words form a ring of waiting headers, one header a word, behind a queue of 8 headers in flops.
Every flagged block needs a header entry, and a copy held in a lane can still be flagged, so the distributor holds ``fmt_ready`` low while the copies held in all lanes plus the waiting headers reach 264.
With ``rw_ready`` high the headers never wait and the bound does not limit the formatter, because the lanes hold at most 256 copies.

A flagged verdict keeps its copy while fewer than 44 blocks are held with data, decided in lane order when verdicts arrive together.
Otherwise the copy is not kept, and the header carries the no-data bit and counts in ``RW_OVERFLOW``.
Each lane always owns one tentative area, and gets a new one within four cycles of a flagged verdict.
Once headers wait in the ring after a stall of ``rw_ready``, new headers queue behind them until the ring is empty, so the verify bound holds while no header waits.

Verify latency
--------------

A flagged block's header must be on the rewrite stream within 50 cycles of the cycle in which the sample carrying its last channel bit is on the pins, with ``rw_ready`` high.
No stage may be added to this path.
The budget is:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - lane input register
     - 1
   * - equalizer look-ahead to the post-cursor samples (two pairs with 7 taps)
     - 2
   * - one ``adc_valid`` gap inside that look-ahead
     - 1
   * - equalizer
     - 2
   * - branch metrics and add-compare-select
     - 2
   * - decision depth
     - 32
   * - precoding inverse, merge, sync and alignment
     - 1
   * - 8b/10b decode
     - 1
   * - byte compare and verdict
     - 1
   * - lane output register
     - 1
   * - slot commit and header register, fed from the lane's output register
     - 1
   * - three header beats of other lanes ahead of it
     - 3
   * - total
     - 48

The header's block ID comes from the tentative slot's flops, not from the SRAM.
Copies retired by an ID match or by the time-out were never located on tape, and their headers are outside the bound.

The budget assumes that the block's copy has been forwarded when its verdict is decided, which limits the copies that may wait ahead of it.
Forwarding of the block's copy can begin at byte 2, and its last byte follows at least 625 cycles later.
The head copy does not move in between, so at most three ID refill reads and 16 comparison reads use the lane's SRAMs.
Four copies, the block's own and three ahead of it, then take at most 498 cycles: 4 x 99 for the copies, one cycle for each of the 19 reads, and one cycle of a copy write for each of the 64 words and each of the 19 reads.
A register read beat can hold back a copy beat by one cycle, and the register bridge, whose handshake crosses between the clocks four times for every access, passes at most one read in 20 cycles, so reads add at most 32 cycles and the total stays under 530.
The interface chapter therefore guarantees the bound only while at most three copies wait ahead of the block's own at its byte 2.

Memories
--------

Each SRAM has ``A_DLY`` tied to 1, its BIST port parked with ``A_BIST_EN`` low, and its bit mask tied high, since every write is a whole word.
At the slow corner the read access is 6.4 to 6.6 ns before derating and about 7.3 ns with the 11% late derate, so the data out is captured in a register at the SRAM's pins with no logic before it, and used in the next cycle.
That register sits in the wrapper ``sram_512x64`` together with the macro and the tie-offs.

The SRAM clock branch splits from the register tree at its last buffer level and is built about 0.7 ns ahead of the register leaves, which leaves the capture register 7.99 ns for the 7.3 ns access.
The input hold requirement at the slow corner is up to 1.15 ns on ``A_DIN`` and 1.25 ns on ``A_ADDR``.
After the hold derates the advance covers about 0.6 ns of it, so one delay cell is budgeted on each of the 76 switching inputs of every SRAM.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 8.695 ns (115 MHz)
     - lanes and the top's channel logic
   * - ``hclk``
     - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - AHB slave and the ``hclk`` side of the bridge

The lane has the one clock ``clk``.
The only crossings are in ``register_bridge``, through two-flop synchronizers behind the wrapper ``sync_2ff``.

The channel reset ``rst_n`` is synchronized on both edges by a ``reset_sync`` in the top, whose output drives every lane's ``rst_n``.
Each lane synchronizes it again, and the top's own channel logic is reset by a second ``reset_sync`` stage, so the lanes and the top enter and leave reset in the same cycle.
Synchronizing the assertion as well as the release keeps every ``clk`` flop of the channel in step with the bridge, which runs on the other reset in the same clock.
``hresetn`` resets the AHB slave directly, since AHB-Lite releases it synchronously to ``hclk``, and is timed by recovery and removal checks.
The bridge's ``clk`` side takes it through its own ``reset_sync``.
The minimum lengths of both resets are in the interface chapter.
Eight ``clk`` cycles cover the four-stage synchronization with margin, and every pipeline and handshake in the channel is cleared by the asynchronous clear in the cycle the reset takes effect.
Four ``hclk`` cycles (80 ns) cover the bridge's two-stage ``clk`` synchronizer and its four-phase handshake.

There are two modes.
In ``func``, ``scan_en`` and ``test_mode`` are 0.
In ``shift``, both are 1, and ``clk`` and ``hclk`` are defined on their own ports with a 40 ns period.
Every flop is a scan flop.
Each chain holds registers of one clock domain only, so no lockup latch is needed.
A lane has four chains, and the top has three ``clk`` chains and one ``hclk`` chain.
``test_mode`` makes every reset synchronizer's output follow its reset pin, and ``scan_en`` opens every clock gate.
Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``.

Long-life grade
---------------

The drive moves to a 15-year continuous-duty grade.
Threshold-voltage drift from bias temperature instability and hot-carrier injection slows cells over the service life, as described in "Multipoint Detection Technique with the Best Clock Signal Closed-Loop Feedback to Prolong FPGA Performance" (Applied Sciences 11(14), 2021), section 2.
A build-time script over the installed kit writes a run-time copy of the platform outside the repository and the constraint fragment that every mode's SDC reads.
It makes three changes:

- a late derate of 6% on every cell delay for setup, and a further 3% early and late on clock-path cells for hold, on top of the 5% on-chip variation on cells and nets,
- a transition limit of 0.9 ns on data nets and 0.5 ns on clock nets,
- a non-default rule of twice the minimum width and spacing on Metal4 and Metal5 for every clock net above the leaf level, which is routed on those two layers only.

A project script reports every clock trunk segment with its layer and width.

Size
----

``TAPS`` is the equalizer's tap count and the main area lever, a package constant that may be 3 to 7.
It was set once after the first synthesis to come nearest the planned 17,000 lane cells.
At 5 taps the first synthesis gave 9,586 lane cells, and 7 taps, the largest accepted, gives 15,492.
The planned sizes in the table above are therefore the synthesized ones: about 15,500 cells for a lane, and about 18,500 for the top's own logic, which grew with the header queue that keeps every flagged block reportable.
No function was cut and none added to reach a size.

Power grid
----------

A lane's grid uses Metal1 rails, Metal5 straps and TopMetal1 straps, and its supply pins are its TopMetal1 straps.
The Metal5 straps cross each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``).
The top's grid uses TopMetal1 and TopMetal2 and reaches each lane's TopMetal1 pins from TopMetal2.
TopMetal2 carries only power.
The static drop limit of 3% per rail is shared as 1.5% in the lane and 1.5% in the top, because the two drops add.
