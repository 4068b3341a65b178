Interface
=========

Reschen-RAW is seen at the ports of ``reschen_raw`` and, for the hardened lane, at the ports of ``read_lane``.
Every port is synchronous to ``clk`` except the AHB-Lite group, which is synchronous to ``hclk``.
A beat transfers on a rising edge of its clock at which both valid and ready are high.
A sender keeps a beat's payload stable while its valid is high and ready is low.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - channel clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - channel reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``adcN_valid``
     - in
     - 1
     - ``clk``
     - sample pair valid for lane N (N = 0 to 3)
   * - ``adcN_data``
     - in
     - 12
     - ``clk``
     - sample pair, bits 5:0 the earlier sample, bits 11:6 the later, each two's complement
   * - ``fmt_valid``, ``fmt_ready``
     - in, out
     - 1, 1
     - ``clk``
     - formatter stream handshake
   * - ``fmt_data``
     - in
     - 64
     - ``clk``
     - block word, byte 0 of the word in bits 7:0
   * - ``fmt_id``
     - in
     - 16
     - ``clk``
     - block ID
   * - ``fmt_head``
     - in
     - 2
     - ``clk``
     - write head, selects the lane
   * - ``fmt_last``
     - in
     - 1
     - ``clk``
     - last beat of a block
   * - ``rw_valid``, ``rw_ready``
     - out, in
     - 1, 1
     - ``clk``
     - rewrite stream handshake
   * - ``rw_data``
     - out
     - 64
     - ``clk``
     - verdict record on a header beat, block word on a data beat
   * - ``rw_id``
     - out
     - 16
     - ``clk``
     - block ID
   * - ``rw_head``
     - out
     - 2
     - ``clk``
     - head (lane) that read the block
   * - ``rw_header``
     - out
     - 1
     - ``clk``
     - header beat
   * - ``rw_last``
     - out
     - 1
     - ``clk``
     - last beat of a block's transfer
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave: ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - scan chains 0 to 15 run through the lanes (lane N has chains 4N to 4N+3), chains 16 to 18 are the top's ``clk`` chains and chain 19 its ``hclk`` chain

Sync block and track format
---------------------------

A sync block is 128 bytes.
Byte 0 is the sync byte, which the formatter's copy holds as 0xBC and the tape holds as the comma K28.5.
Bytes 1 and 2 hold the 16-bit block ID, least significant byte first.
Bytes 3 to 127 are payload.

On tape every byte is one code group of the standard 8b/10b code (IEEE 802.3 clause 36), written in the order ``abcdeifghj``, ``a`` first.
Byte 0 is K28.5 and every other byte is a data code group.
A block is therefore 1,280 channel bits, and blocks of a track follow one another with no bits between them.

A track is written as a preamble of at least 16 sample pairs, then its blocks, then a postamble of two to eight sample pairs.
The preamble and postamble are data code groups that form no comma.
Running disparity is continuous from the preamble through the postamble.

The write channel precodes every coded bit ``c(k)`` of a track as ``p(k) = c(k) XOR p(k-2)``, with ``p(-1) = p(-2) = 0`` at the start of the track, and writes ``p(k)``.
The ideal read sample is ``x(k) = 16 * (p(k) - p(k-2))``, so its levels are -16, 0 and +16.
Sample ``x(2n)`` is carried in bits 5:0 of pair ``n`` and ``x(2n+1)`` in bits 11:6, where ``k = 0`` is the first bit of the track.

Sample interface
----------------

``adcN_data`` is taken in every cycle in which ``adcN_valid`` is high.
Within a track ``adcN_valid`` is low in at most one cycle of any 16 consecutive cycles.
Between tracks it is low for at least 16 cycles.
A lane treats four consecutive cycles with ``adcN_valid`` low as the end of a track.
Samples are ignored while the channel reset is in effect.

The retimed samples carry no handshake, so the lane never stalls them.

Formatter stream
----------------

The formatter sends each written block as 16 beats of 64 bits.
Beat ``w`` carries bytes ``8w`` to ``8w+7``, byte ``8w`` in bits 7:0.
``fmt_id`` and ``fmt_head`` are taken from a block's first beat and must hold for the whole block.
``fmt_last`` is high on the 16th beat.

A block's first beat is the first beat after a channel reset ends or after a beat with ``fmt_last`` high.
The top drops a block, counts it in ``FMT_DROPPED`` and stores no copy when:

- ``fmt_last`` is high on a beat before the 16th,
- ``fmt_last`` is low on the 16th beat (the beats that follow, up to and including the next beat with ``fmt_last`` high, are dropped with it),
- bits 23:8 of the first beat differ from ``fmt_id``.

A block that a channel reset interrupts is lost with the reset.
Its remaining beats after the reset form a short block, which the first rule drops.

``fmt_ready`` is low while the channel reset is in effect.
It is registered and does not depend on the payload in the same cycle.
It can fall at any beat and the formatter must then wait.
The top holds ``fmt_ready`` low after taking the first beat of a block:

- while the addressed lane holds 64 copies,
- while the copies held in all lanes plus the headers waiting in the rewrite buffer reach the header capacity of 264,
- in a cycle in which the down bus carries a register access.

Rewrite stream
--------------

Every flagged block is returned once on the rewrite stream as a header beat, followed later by its 16 data beats when the rewrite buffer held its copy.

.. list-table:: header beat (``rw_header`` = 1)
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - errored bytes
     - ``rw_data[7:0]``
     - bytes of the block that were errored, 0 to 128
   * - longest burst
     - ``rw_data[15:8]``
     - longest run of consecutive errored bytes, 0 to 128
   * - missed
     - ``rw_data[16]``
     - neither the comma nor a matching ID was found
   * - retired
     - ``rw_data[17]``
     - the copy was retired by a later ID match or by the time-out, so its block was never located on tape
   * - no data
     - ``rw_data[18]``
     - the rewrite buffer had no slot for the copy, and no data beats follow
   * - ID, head
     - ``rw_id``, ``rw_head``
     - block ID and the lane that verified it

The other bits of ``rw_data`` are 0 on a header beat.
A missed block reports 0 errored bytes and a burst of 0.

A data beat has ``rw_header`` low, carries word ``w`` (0 to 15) of the block's copy in ``rw_data``, and carries the block's ``rw_id`` and ``rw_head``.
``rw_last`` is high on the 16th data beat of a block, and on a header beat whose no-data bit is set.

Headers leave in the order of their verdicts, and verdicts of the same cycle in the order of their lanes, lane 0 first.
Data beats of one block are sent in word order and are never interleaved with data beats of another block.
A header beat can be sent between two data beats of another block.
Blocks with data send their data in the order of their headers, and never before their own header.

``rw_valid`` is low while the channel reset is in effect.
A channel reset can cut the rewrite stream between two data beats of a block, which then ends without ``rw_last``, and the formatter must discard that block.

Verify latency
~~~~~~~~~~~~~~

The verify latency of a flagged block is the number of ``clk`` cycles from the cycle in which the sample pair holding the block's last channel bit is on ``adcN_data`` with ``adcN_valid`` high, to the cycle in which its header beat is on the rewrite stream with ``rw_valid`` high.
With ``rw_ready`` held high, it is at most 50 cycles for every flagged block that the lane located or predicted on tape, read or missed, with ``adcN_valid`` gaps at the density above and for the last block of a track.
Blocks whose header has the retired bit set are outside this bound, and their header follows their retirement as soon as their copy has been forwarded.

A verdict leaves its lane only after its copy and every copy ahead of it have been forwarded (see Verdicts).
The bound is therefore guaranteed only for a block at whose byte 2 at most three copies ahead of its own are still waiting to be forwarded in its lane.
A copy whose forwarding has begun counts as waiting, and so do the copies that the block's own ID match retires.
A block that ends before its byte 2, such as one that a comma ends after byte 1, has no such point, and its header follows the forwarding of its copy, outside the bound.
Time-outs can retire copies much faster than a lane forwards them.
When copies written close together all time out, for example those of a run of lost blocks, more copies can wait, and the headers of the blocks behind them come later than the bound.

Block verification
------------------

Each lane compares every block that it reads with the copy that the formatter wrote for its head.

Framing
~~~~~~~

The lane decodes the channel bits, searches for the K28.5 comma at every bit offset, and aligns code groups to the comma.
A comma counts only when all ten of its bits were decided in the current track, so the search starts with the track's tenth coded bit.
A comma found anywhere starts a block at that comma and starts the flywheel.
A comma found where the flywheel predicts byte 0 confirms the block position.
While the flywheel runs it predicts a block start every 1,280 channel bits, with or without a comma, so that a block whose comma was lost is still framed.
A comma found elsewhere ends the block in progress at once and starts a new block at the comma.
The end of a track also ends the block in progress and stops the flywheel.

A byte is errored when its code group is not a valid code group, breaks the running disparity, is a control code group where a data byte belongs, is a data code group at byte 0, or decodes to a value other than the copy's byte.
The running disparity follows the rules of IEEE 802.3 clause 36 and is set by every comma that starts a block.
A byte that a block did not reach because its block ended early counts as errored.

Copies
~~~~~~

Each lane holds up to 64 copies, in the order in which they were written.
The oldest is the head copy.
Each copy carries its write time, the value of the lane's tick count (one tick per 64 ``clk`` cycles, modulo 4096) when its last beat reached the lane.
Its age is the tick count now less its write time, modulo 4096.

With ``D`` the ``DISTANCE`` register, the head copy is due when its age is at least ``D - 10`` (or 0 when ``D`` is under 10).
It times out when its age exceeds ``D + 21`` (two block times and one tick) while no block is assigned to it.

Verdicts
~~~~~~~~

A block is handled in three steps.

At its start, the block is assigned to the head copy when the head copy is due.

At byte 2, its ID is the value of bytes 1 and 2 if both are valid data code groups without disparity error.
The ID is compared with the IDs of the head copy and the two copies after it:

- an ID equal to the head copy's assigns the block to the head copy,
- an ID equal to the second or third copy's retires the copies ahead of it as missed and assigns the block to the matching copy,
- any other ID leaves a block that is assigned to the head copy where it is, and otherwise the block is unmatched and counted in ``UNMATCHED``.

At its last byte, the block's assigned copy gets its verdict.
A copy leaves the head position and the ID comparison as soon as its verdict is decided, and is forwarded after that if it was not yet, so no later block can be assigned to it.
It still counts as held, for the 64-copy limit, for the header capacity and in ``COPIES_HELD``, until the top takes its verdict beat.

A block that the end of a track ends before its byte 2 was never on tape (the flywheel predicted it after the track's last block), so it is dropped: its copy, if one was assigned, stays held as the head copy, is not forwarded and gets no verdict.

A verdict is missed when neither the comma nor a matching ID was found.
Otherwise it counts the errored bytes and the longest burst of the block.
A block is flagged when it is missed, when its errored bytes exceed the errored-byte threshold, or when its longest burst exceeds the burst threshold.

A copy retired by an ID match or by the time-out gets a missed verdict with the retired bit set.
Retirements are issued one copy at a time, in copy order.

A decided verdict waits in its lane until the block's copy and every copy ahead of it have been forwarded, and a lane holds at most two waiting verdicts.
While two verdicts wait, a block is not assigned.
At its start it is not assigned to the head copy, and if two verdicts still wait at its byte 2, an ID match there neither assigns it nor retires copies, so the block is unmatched, counted in ``UNMATCHED`` and gets no verdict.
The copy that the block should have taken stays held until it is retired, by the time-out or by the ID match of a later block, so it returns as a missed and retired header, with its data when the rewrite buffer has a slot, and the block is rewritten.
Such a block is outside the verify bound, as every retired copy is.

Lane and top
------------

The top and each lane exchange beats on a down bus shared by the four lanes and an up bus for each lane.
Every port of ``read_lane`` is registered inside the lane.

.. list-table:: lane ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and reset, ``rst_n`` driven by the top's synchronized channel reset
   * - ``adc_valid``, ``adc_data``
     - in
     - 1, 12
     - samples, as at the top
   * - ``wc_valid``
     - in
     - 1
     - a down-bus beat for this lane
   * - ``wc_kind``
     - in
     - 2
     - beat kind
   * - ``wc_data``
     - in
     - 64
     - beat payload
   * - ``vf_valid``, ``vf_ready``
     - out, in
     - 1, 1
     - up-bus handshake
   * - ``vf_kind``
     - out
     - 2
     - beat kind
   * - ``vf_data``
     - out
     - 32
     - beat payload
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

The down bus has no ready.
The lane registers ``vf_ready`` at its pin, so ``vf_valid`` is high in at most every second cycle, and a beat that is refused is shown again, unchanged, two cycles later.
This is the only exception to the rule that valid stays high until the beat transfers.
The top sends a lane a copy beat only while the lane has room for the copy.

.. list-table:: down-bus beats
   :header-rows: 1

   * - ``wc_kind``
     - name
     - ``wc_data``
   * - 0
     - copy first
     - word 0 of a copy; starts a new copy and discards an unfinished one
   * - 1
     - copy
     - words 1 to 14 of a copy, in order
   * - 2
     - copy last
     - word 15 of a copy; the copy is complete and its write time is taken
   * - 3
     - register
     - bit 63 write (1) or read (0), bits 39:32 the register's byte offset, bits 31:0 write data

.. list-table:: up-bus beats
   :header-rows: 1

   * - ``vf_kind``
     - name
     - ``vf_data``
   * - 0
     - copy
     - one half of a copy word, low half first, 32 beats for a copy
   * - 1
     - verdict
     - bits 7:0 errored bytes, 15:8 longest burst, 16 flagged, 17 missed, 18 retired
   * - 2
     - read data
     - the value of the register named by a read beat

A lane forwards a copy to the top as 32 copy beats and then its verdict beat, and never begins another copy before that verdict beat.
The forwarding of a copy begins at byte 2 of the block assigned to it, once the ID comparison has settled the assignment, or when the copy is retired.
Read data beats can be sent between any two beats and answer read beats in order.
When verdict, copy and read data beats are ready together, the verdict beat goes first and read data last.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``.
Every register is 32 bits wide, sits in the ``clk`` domain, and is reset by the channel reset.
An access completes with an ERROR response when its ``ahb_hsize`` is not 2 (word), its address is not word aligned, no register sits at its address, or the channel reset is in effect.
A write to a read-only register is ignored and completes with OKAY.
Bursts are handled as single transfers and ``ahb_hprot`` is ignored.
Every access takes wait states while the request crosses to ``clk`` and back.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``RW_STATUS``
     - RO
     - 0
     - bits 5:0 blocks held with data in the rewrite buffer (0 to 44), bits 24:16 headers waiting (0 to 264)
   * - 0x004
     - ``RW_OVERFLOW``
     - RO
     - 0
     - headers returned with the no-data bit set
   * - 0x008
     - ``FMT_DROPPED``
     - RO
     - 0
     - formatter blocks dropped
   * - 0x00C
     - ``COPIES_HELD``
     - RO
     - 0
     - copies held by lane 0 in bits 6:0, lane 1 in 14:8, lane 2 in 22:16, lane 3 in 30:24
   * - 0x040 + 0x20 N
     - ``VERIFIED`` N
     - RO
     - 0
     - verdicts of lane N
   * - 0x044 + 0x20 N
     - ``FLAGGED`` N
     - RO
     - 0
     - flagged verdicts of lane N
   * - 0x048 + 0x20 N
     - ``MISSED`` N
     - RO
     - 0
     - missed verdicts of lane N
   * - 0x04C + 0x20 N
     - ``ERRORED`` N
     - RO
     - 0
     - sum of errored bytes over the verdicts of lane N
   * - 0x050 + 0x20 N
     - ``BURST`` N
     - RO
     - 0
     - longest burst of any verdict of lane N, bits 7:0

Counters are 32 bits and wrap.

Lane registers
~~~~~~~~~~~~~~

Lane N's registers sit at 0x100 (N + 1) plus the offset below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``COEF_EVEN_LO``
     - RW
     - cursor tap 64
     - taps 0 to 3 of the even-phase equalizer, tap ``j`` in bits ``8j+7:8j``
   * - 0x04
     - ``COEF_EVEN_HI``
     - RW
     - 0
     - taps 4 to 6, tap ``j`` in bits ``8(j-4)+7:8(j-4)``
   * - 0x08
     - ``COEF_ODD_LO``
     - RW
     - cursor tap 64
     - taps 0 to 3 of the odd-phase equalizer
   * - 0x0C
     - ``COEF_ODD_HI``
     - RW
     - 0
     - taps 4 to 6
   * - 0x10
     - ``THRESHOLD``
     - RW
     - 0x0000_0408
     - bits 7:0 errored-byte threshold, bits 15:8 burst threshold
   * - 0x14
     - ``DISTANCE``
     - RW
     - 40
     - bits 11:0 write-to-read distance in ticks of 64 cycles
   * - 0x18
     - ``LANE_STATUS``
     - RO
     - 0
     - bit 0 flywheel running, bits 14:8 copies held
   * - 0x1C
     - ``UNMATCHED``
     - RO
     - 0
     - bits 15:0 blocks read whose ID matched no held copy, wrapping

The equalizer has ``TAPS`` taps for each phase (7 in this release), and the cursor is the centre tap, ``(TAPS - 1) / 2``.
Bits of taps at or above ``TAPS`` read 0 and ignore writes.
A coefficient is an 8-bit two's complement value in units of 1/64.
A coefficient write takes effect within 4 cycles, and its order against samples already in the lane is free.

Equalizer and detector
----------------------

For the sample ``x(k)`` of phase ``k mod 2`` the equalizer computes ``y(k) = sum over j of c(j) * x(k + j - (TAPS - 1) / 2)`` with that phase's coefficients, rounds it as ``(y + 32) >> 6`` (arithmetic shift), and saturates it to -32 to +31.
The samples are the valid samples of the track in order, whatever the gaps between them, and a sample outside the track is 0.
The output for a sample is formed when the sample that its last tap reads arrives, so the last pairs of a track (two with seven taps) are never equalized and never decided.
They belong to the postamble.

Each phase has a two-state Viterbi detector for the channel ``1 - D`` over its own samples, with the level 16.
Its state is the last precoded bit ``p``.
With ``z`` the equalized sample, the branch from state ``s`` to state ``t`` has the metric ``|z - 16 (t - s)|``.
The path metrics ``m0`` and ``m1`` are 8-bit values compared modulo 256: ``a`` is less than ``b`` when bit 7 of ``a - b`` is set.
Each new state takes the branch from state 1 only if its sum is less than that from state 0.
A survivor register of 32 bits for each state shifts in the new state's bit on every valid sample, after taking the survivor of the chosen previous state.
In a cycle without a valid sample both survivors shift in their own state's bit and a 32-bit valid register shifts in 0, so the decision depth is 32 cycles.
The decided bit is bit 31 of state 1's survivor when ``m1`` is less than ``m0``, and of state 0's survivor otherwise, and is valid when bit 31 of the valid register is set.
The coded bit is the decided bit XOR the previous valid decided bit of the same detector in the track, and the first coded bit of a track is its decided bit, since ``p(-1) = p(-2) = 0``.
Metrics, survivors and the valid register are cleared by the channel reset.

Every track is written from state 0, so the lane starts each track as after a channel reset.
In the fourth cycle without a valid sample at a detector's input, both metrics are cleared and both survivors take the survivor of the state that the decision would pick, so the bits of the track still in the survivors leave as they are decided at that moment, with no further look-ahead.
The equalizer's delay line is cleared at the track end at its own input, and the precoding inverse and the comma search window at the track end at the framer.
Nothing of one track therefore reaches the bits decided in the next.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - stays up
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every lane, the write distributor, the rewrite buffer and output, the counters and every register
     - the AHB slave and both sides of the register bridge
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the AHB slave and both sides of the register bridge
     - all channel logic and every register

Both resets are asserted while ``clk`` and ``hclk`` run.
The channel reset is synchronized on both edges.
It takes effect in every lane and in the top in the same cycle, four ``clk`` cycles after the first rising edge of ``clk`` at which ``rst_n`` is low, and ends four cycles after the first rising edge at which ``rst_n`` is high again.
While it is in effect ``fmt_ready`` and ``rw_valid`` are low, samples are ignored, and every AHB access completes with an ERROR response.
A beat taken before the reset takes effect is lost with the reset.
After it ends every lane has no copy, no sync and its register reset values, the first sample pair that a lane takes starts a track, and the first formatter beat is a block's first beat.

``hresetn`` clears the AHB slave at once.
The slave holds ``ahb_hreadyout`` high while ``hresetn`` is low and takes a transfer in the first cycle after it rises.
It takes no transfer while ``hresetn`` is low, so an address phase that a master already drives during the reset is taken only in that first cycle, as a new transfer with its own data phase.
The bridge's ``clk`` side is cleared by a synchronized copy of ``hresetn``.
A register read or write that is in flight when ``hresetn`` falls is abandoned, and a write that already reached the ``clk`` side may still take effect.
The channel carries on through an AHB reset.

When the channel reset takes effect while an AHB access waits for the ``clk`` side, that access completes with an ERROR response.

Both resets may be asserted together and in any order, and their effects are those of each alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register access and copy beat on the down bus in one cycle
     - the register access goes first and ``fmt_ready`` is low for that cycle
   * - verdict, copy and read data beats ready in one lane
     - verdict first, then copy, then read data, with a copy always complete before its own verdict
   * - verdicts of several lanes in one cycle
     - headers in lane order, lane 0 first
   * - a block's start or byte 2 while two verdicts of its lane wait for forwarding
     - the block is not assigned, and its copy returns later as retired
   * - header and data beat ready in one cycle
     - the header goes first
   * - copy store write and comparison or forwarding read on one SRAM
     - the write goes first and the read waits one cycle
   * - register write and a sample using the coefficients
     - order free, the write takes effect within 4 cycles
   * - AHB read of a counter in the cycle the counter changes
     - order free, the value before or after the change is returned
