Reference model
===============

The reference model is a Python description of the read channel, written from the Interface document alone.
It is bit-exact at the level of verdicts, counters and the rewrite stream, and it generates the stimulus and the expected results that the top-level testbench replays.
It uses the Python 3.11 standard library and NumPy (NumPy only to fit equalizer coefficients).

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``model.code8b10b``
     - clause 36 code tables, encoder, and the decoder that classifies a received code group as valid, disparity error or invalid
   * - ``model.channel``
     - write channel: tracks of code groups, precoding, ideal samples, inter-symbol interference, noise, rounding and saturation, pair scheduling with ``adc_valid`` gaps
   * - ``model.lane``
     - equalizer, the two Viterbi detectors, precoding inverse, merge, comma search, flywheel, track end and decoding, cycle by cycle
   * - ``model.top``
     - formatter drop rules, copy stores with due, time-out, assignment and retirement, verdicts, the rewrite buffer and output, counters
   * - ``model.build``
     - case plans, robustness runs and the case file writer
   * - ``model.generate_cases``
     - the five cases
   * - ``model.selfcheck``
     - known-answer checks of the model

Write channel
-------------

A track is written as five preamble code groups (D21.5), its blocks, and one postamble code group (D21.5), with the running disparity starting negative.
Every coded bit is precoded as ``p(k) = c(k) XOR p(k-2)`` and the ideal sample is ``16 (p(k) - p(k-2))``.
Inter-symbol interference is a small set of taps for each sample phase in units of 1/64, applied to the ideal samples of the track (zero outside it).
Noise is added in units of 1/64 and the sum is rounded as ``(v + 32) >> 6`` and saturated to -32 to +31.
The noise is the sum of twelve uniform 12-bit variates, scaled to the requested standard deviation, so that every number is an integer and the cases are reproducible on any machine.
The equalizer coefficients written to the lane are the least-squares inverse of the interference over the five taps, rounded to 1/64.

Tape defects are applied per code group:

- a different data value, encoded with the running disparity (a clean byte error),
- a raw 10-bit group in place of the written one (an invalid group or a destroyed comma), the writer's running disparity continuing as written,
- the written group taken from the other disparity column (a disparity error),
- a dropout, in which the signal of a range of code groups is zero and only noise is read.

Pairs are placed in consecutive cycles.
In a track with gaps one cycle in every 16 has ``adc_valid`` low, and a listed block can be followed by a low cycle right after the pair holding its last bit.
Tracks are at least 370 cycles apart.

Lane
----

The equalizer works on the valid samples of a track in order, with a delay line that is zero at the start of each track and holds over gaps.
The output for pair ``n`` is formed when pair ``n + 2`` arrives (seven taps) and enters both detectors in that cycle, so the detectors see the input valid pattern shifted by a constant.
The pairs still held at a track end are dropped.
Each detector is modelled register by register: 8-bit metrics, the modulo-256 comparison, two 32-bit survivors and the 32-bit valid register, all updated every cycle.
The decided bit is read from the state after the cycle's update, from the survivor of state 1 when ``m1`` is less than ``m0``.

The merged bit stream (even phase first) passes through a 10-bit window.
The window matching either form of K28.5 is a comma.
A comma with no block in progress, or anywhere other than a predicted byte 0, starts a block at the comma and starts the flywheel.
The flywheel starts the next block on the bit after byte 127.
Four cycles without decided bits end the track, which ends the block in progress, stops the flywheel and clears the window and the precoding inverse.
The fourth cycle without an equalized pair restarts each detector, with both metrics at 0 and both survivors set to the best one.
A comma is searched for only from the track's tenth bit, so that the window holds no bit of an earlier track.
Each code group is decoded against the running disparity, which every comma that starts a block sets and which otherwise follows the sub-block rules of clause 36 from the received group, also after an error.

A byte is correct only when it is a valid group of the right kind whose value equals the copy's byte (byte 0 must be the comma, 0xBC).
A byte that the block did not reach is errored.

Copy store and top
------------------

The copy stores, the formatter and the rewrite buffer are modelled on a common cycle count.
Framer events carry nominal cycles, and the copy's write time is the tick three cycles after its last formatter beat transfers.
The tick at cycle ``c`` is ``floor((c + 2044) / 64) mod 4096``.

.. list-table::
   :header-rows: 1

   * - event
     - model
   * - block start
     - the head copy is assigned when its age is at least ``D - 10`` (0 for ``D`` under 10)
   * - byte 2
     - a valid ID is compared with the head and the next two copies, and a match on the second or third retires the copies ahead
   * - block end
     - the assigned copy gets its verdict and leaves the store
   * - time-out
     - the unassigned head copy is retired when its age exceeds ``D + 21``
   * - retirement
     - one copy at a time, 34 cycles of forwarding each, missed and retired
   * - flagged verdict
     - takes a data slot when fewer than 44 blocks with data are held, otherwise sends a no-data header
   * - rewrite output
     - headers first, in verdict order and lane order within a cycle, then the data of the oldest block whose header is sent, and a slot is freed after its 16th data beat

``fmt_ready`` falls after the first beat of a block while the addressed lane holds 64 copies, or while the copies of all lanes and the waiting headers reach 264.

Robustness runs
---------------

A case is written only when its outcome does not depend on anything that the Interface document leaves to the implementation.
Every lane is run again with three alternative readings of the front end, and the framed blocks must be identical:

- an equalizer output for a pair before the first one after reset,
- the 7-bit comma sequence instead of the whole K28.5 group,
- the held pairs flushed at a track end with zero look-ahead.

The copy stores and the top are run again with the copy write times 72 cycles earlier and later, the tick boundary moved by 32 cycles, each lane's events moved by 24 cycles in four patterns with slot release three cycles late, and forwarding of 33 and 100 cycles.
The verdicts, their order in each lane, the no-data bits and the counters must be identical, and none of these runs may show a hazard:

- a comma found inside a block in progress,
- an unassigned block reaching byte 2 without a valid ID,
- an assigned block ended early (at a track end, for example),
- a block starting while a retirement is in progress,
- a verdict that would wait for the forwarding of its copy,
- a copy, header or formatter beat left at the end of the run.

Every case also carries checks of its own purpose (the missed, retired and unmatched blocks, the thresholds and the no-data count), and the generator stops when one fails.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - content
   * - ``workload``
     - 45,200
     - four lanes, four tracks of 16 back-to-back blocks each, no gaps, ``DISTANCE`` 40, ``THRESHOLD`` 0 and one byte error in every block, interference with fitted coefficients and noise of 2.5 (a few detector errors), all 256 blocks flagged
   * - ``gaps``
     - 14,100
     - gaps at the maximum density, a gap right after the last pair of 24 flagged blocks (the last block of every track among them), and the last track of every lane ending in the same cycle, with four headers in one cycle
   * - ``missed``
     - 15,900
     - a missed block (comma and ID destroyed), a two-block dropout, a dead head for a track whose six copies time out, a block read at age ``D + 16`` after its copy waited unassigned from ``D - 2`` with dense gaps, two copies retired by a third-copy match at the first sync, a copy with no block that times out, an invalid and a wrong ID byte, a block whose copy the formatter dropped (``UNMATCHED`` 1), and the three drop rules, then a track on every lane in which one copy has no block on tape and is retired by a second-copy match, with an error in a last byte
   * - ``noise``
     - 13,400
     - D21.5 payloads with noise, invalid code groups, disparity errors (also in an ID byte), blocks at and one above the default thresholds (8 and 4) and at and one above 20 and 10, and a block with every payload byte errored, then a second track on every lane with disparity errors in both columns, control groups in data bytes, ID bytes naming the next copy behind a disparity error and behind a K28.0, and an error in a last byte
   * - ``overflow``
     - 23,200
     - a lane with ``DISTANCE`` 0 and no tape receives 66 copies, so ``fmt_ready`` falls at the 65th and every copy times out, then ``rw_ready`` is held low while 60 flagged blocks are verified, giving 44 blocks with data, 16 no-data headers and 60 waiting headers

The verify latency lines list every flagged block that was read or predicted on tape and whose header is not held back by ``rw_ready``.
The latency that the model estimates from its nominal delays is 41 to 45 cycles, and it is not checked.

Readings of the contract
------------------------

Where the Interface document leaves a choice that matters bit for bit, the model takes the reading below.
The cases are kept clear of every choice that the robustness runs can vary.

- A block started by the flywheel right after the last block of a track is ended by the track end before its byte 2 and is dropped, as the interface states. The model predates that rule, so no case has a head copy due at a track end, and the testbench's ``framing`` run covers the rule.
- An unassigned block whose ID bytes are not valid data groups is counted in ``UNMATCHED``. No case has one.
- A block ended early gets its verdict with the bytes it did not reach counted as errored.
- A formatter block whose 16th beat lacks ``fmt_last`` is counted once in ``FMT_DROPPED``, together with the beats that it swallows.
- A retirement removes the copy from the ID comparison at once, and the next head is checked for its time-out when that retirement is complete.
- A verdict is flagged when its errored bytes or its longest burst is strictly greater than its threshold.
- A low cycle right after the last pair of a track's last block is followed by the postamble and then the gap between tracks, so the one-in-16 window reaches across the track end.

Self-check
----------

``python3 model/selfcheck.py`` checks clause 36 code groups against known values, the detector's 32-cycle delay and decoding of ideal samples across a gap, an ideal block (no errored byte), one invalid code group that keeps the running disparity (exactly one errored byte), and a block with its comma and ID destroyed between two good ones (a missed verdict).
``python3 model/selfcheck.py --wrong`` expects two errored bytes for the invalid group and must fail.
