Rewrite protocol models
=======================

The rewrite protocol carries a written block from the formatter into a lane's copy store, forwards the copy to the top when a block is assigned to it or when it is retired, and returns every flagged block on the rewrite stream as a header beat and, when the rewrite buffer has room, 16 data beats.
Two Murphi models check this protocol against the rules of the Interface specification before the RTL is written.
The message model follows the messages between the formatter, the write distributor, the lanes, the rewrite buffer, the rewrite output and the register bridge.
The pipeline model follows the copy store and the rewrite buffer cycle by cycle, with their tables and SRAM banks.
Both models pass, and every rule below that the Interface specification does not yet state is a decision that the models depend on.

Both models are run by ``murphi/run.sh``, which takes the build directory as its argument (``build/murphi`` by default).
It translates each model with rumur (Debian package ``rumur``) for two threads, compiles the verifier with ``cc -O2 -mcx16``, and runs it under a limit of 300 s.
The script fails when rumur is missing, when translation or compilation fails, when a verifier reports an error, and when a verifier runs past the limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - file
     - states
     - rules fired
     - time
     - result
   * - message
     - ``murphi/rewrite_messages.m``
     - 10,864,106
     - 100,905,228
     - 153 to 176 s
     - no error
   * - pipeline
     - ``murphi/rewrite_pipeline.m``
     - 1,751,876
     - 9,266,641
     - 156 s
     - no error

The figures are from one run of ``murphi/run.sh`` with rumur 2025.02.02 on two threads.
The message model's time varies with the machine's load.
The pipeline model's time includes its liveness pass.

Sizes
-----

Both models keep the smallest sizes at which requests meet.
Lane 0 has enough copies for an ID match on the last copy of the window to retire the copies ahead of it, and lane 1 has one copy, which is enough for its beats and verdicts to meet those of lane 0 at the top.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - lanes
     - 4
     - 2
     - 2
   * - copies held by lane 0, lane 1
     - 64, 64
     - 3, 1
     - 2, 1
   * - ID window
     - head and two more
     - head and two more
     - head and one more
   * - words of a block
     - 16
     - 2
     - 2
   * - up-bus beats of a copy
     - 32 and the verdict
     - 2 and the verdict
     - 2 and the verdict
   * - tentative slots
     - 4
     - 2
     - 2
   * - committed data slots
     - 44
     - 2
     - 2
   * - header capacity
     - 264 (8 flops and a 256-entry ring)
     - 3
     - 3 (1 flop and a 2-entry ring)
   * - rewrite buffer SRAM banks
     - 2
     - not modelled
     - 2

The header capacity bound of the formatter stream becomes "copies held in all lanes plus headers waiting reach 3" in both models.

Message model
-------------

The formatter sends blocks of two beats and may end a block early, leave out ``fmt_last`` or present a first beat whose ID bytes differ from ``fmt_id``.
It carries on through a channel reset, so the rest of a cut block reaches the distributor as a new block.
The distributor applies the drop rules, holds a first beat while the addressed lane is full or the header capacity is reached, and writes copies to the lane with copy first and copy last beats.
A lane keeps its copies in write order.
Tape events are a block that starts on the due head copy, an ID match on any copy of the window (with or without a block already assigned), an ID that matches nothing, the block's end with a flagged or passed verdict, and the time-out of the head copy.
Due and time-out are free choices at each event, which also stands for any change of ``DISTANCE``.
The lane forwards its oldest copy with a verdict or an assigned block as copy beats, then its verdict beat, and answers lane register reads with read data beats at the lowest priority.
The top takes a tentative slot at the first copy beat, commits or frees it at the verdict, and queues a header that the rewrite output sends before any data beat.
The register bridge issues lane register reads (to lane 0 only).
A channel reset and an AHB reset can occur between any two steps, and the formatter can stop at any point, after which the system must drain.

Each bus beat is taken by its receiver in the step that sends it.
The lanes never see ``vf_ready`` low, so the registered stage of each bus only delays a beat, and the other steps that may fall within that delay are explored anyway.

A copy's data is reduced to one bit a word, set only on the words of one watched block that the formatter chooses at random.
A word that reaches the copy of another block then shows as a data beat that disagrees with its header.

A message that the receiving state does not expect stops the run with an error:

- a copy beat for a full lane, or copy last without its copy first,
- a copy beat out of word order, or a verdict beat before its copy is complete,
- a flagged verdict when the header capacity is used up,
- a block assigned to, or a copy retired after, a copy that already has its verdict,
- read data that no read asked for, or the read data of another read,
- a second verdict for the watched block, or a header for it when none is owed.

The invariants check that the slot pool (tentative and committed) is never exceeded, that copies held plus headers waiting never exceed the capacity, and that no block sends data before its header.
Deadlock freedom is checked after the formatter stops (the AHB side stops too, and ``rw_ready`` is high).
Every rule that is still enabled then removes or advances a copy, a beat or a header, so every path ends, and the verifier's stuck-state check flags any end state that still holds work.

Pipeline model
--------------

One rule is one ``clk`` cycle.
Its inputs are ``rw_ready`` and, for each lane, whether a down-bus copy write takes the bank that the lane's forwarding read needs, so that the read waits a cycle.
Copies are written by a separate step that is allowed only while the ``fmt_ready`` rules give room (the addressed lane below its copy limit and the header capacity not reached).
A register beat on the down bus only delays that step, so it has no separate input.
Tape events fall between clock edges.

.. list-table:: tables of the pipeline model
   :header-rows: 1

   * - table
     - content
   * - copy FIFO of each lane
     - copies in write order, each open, assigned, failed (flagged or retired) or passed, and the word count forwarded of the oldest
   * - ID window
     - the oldest copies without a verdict
   * - up-bus register of each lane
     - one copy beat or verdict beat a cycle
   * - tentative slot of each lane
     - slot number and next word
   * - held word of each lane
     - one copy word waiting for its bank
   * - slot table and SRAM
     - state and owner of four slots, and the words they hold
   * - committed slot queue
     - slots in header order, with the number whose header has been sent
   * - header queue
     - one flop entry ahead of a two-entry ring in the SRAM, and one ring read in flight
   * - capture register
     - the data word read from the SRAM, at the SRAM pins
   * - output register
     - the header or data beat on the rewrite stream

Each SRAM bank takes one access a cycle.
Word ``w`` of a slot and ring entry ``k`` lie in bank ``w[0]`` and ``k[0]``.
Writes go first (ring writes, then held words, then new copy words, each in lane order), and the ring read and the data read wait for a cycle in which their bank is not written.
A flagged verdict's header goes to the output register when the output register is free and the flops, the ring and the ring read are empty (the bypass), to the flops when the ring is empty and no ring read is in flight, and to the ring otherwise.

The model checks the message model's properties at this timing, and in addition that the header capacity is never exceeded, that a held word is never written to a free slot, and that no header overtakes another.
Order is checked on the watched block.
When its verdict reaches the top, the model counts the headers ahead of it, and every header that leaves before it must be one of those.
Invariants check slot ownership, so that a tentative slot belongs to exactly one lane and a committed slot is queued exactly once.
Slot numbers are a symmetric type, which the verifier reduces.
Deadlock freedom is checked as liveness.
From every state, a state with no copy, beat, slot or header left must be reachable once the formatter stops, with ``rw_ready`` high and no down-bus stalls.

Cases
-----

The cases below were found by running the models with the rule as first written, in copies kept outside the repository.
Each gives the sequence of events and the contract rule that it breaks, then the rule that the models now assume and a bench test.
Each is meant to become a testbench case and a rule of the Interface specification.

Case 1, a copy with a verdict stays the head copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model (284 states).

Lane 0 holds one copy A.
A times out, is retired with a missed verdict, and its 32 copy beats start.
Before its verdict beat has been sent, a block starts on tape.
A is still the oldest copy in the store and is due, so the rule of Interface, Verdicts assigns the block to it, and A gets a second verdict at the block's last byte.
The same holds for a copy whose block has ended and whose verdict beat still waits for its copy beats.
The time-out can retire it, and a byte-2 ID match can retire it or assign a new block to it.
Either way one flagged block is reported twice, or a block is compared with a copy that has left.

Rule
   A copy leaves the head position and the ID window when its verdict is decided, at its block's last byte or when it is retired.
   From then on it is only forwarded.
   The head copy, which is tested for due and time-out, and the three copies whose IDs are compared at byte 2 are the oldest copies that have no verdict.

Bench test
   Retire the head copy by time-out and start a block on the next copy while the retired copy is still being forwarded, then repeat with a byte-2 ID that equals the retired copy's ID.

Case 2, copies counted out at their verdict decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model (4,557,343 states, header capacity exceeded).

Lane 0 holds three copies A, B and C, its full store, and the formatter's next block D for lane 0 waits after its first beat.
A block on tape matches C at byte 2, so A and B are retired and C is assigned, and the block ends flagged.
Interface, Verdicts says that a copy leaves the copy store at its verdict.
If A, B and C leave the count then, lane 0 holds no copy and D is stored, while none of the three verdict beats has reached the top.
D then times out.
The four verdict beats arrive one after another and need four headers in a capacity of three.

At full size a lane can have three copies with a decided verdict that is not yet sent (two retired and one judged), so the header queue can overrun 264 by up to 12 entries.
The same count also lets the lane's 64-copy rule write a new copy over a slot that is still being forwarded.

Rule
   A copy counts as held, for the 64-copy rule, for the 264 bound and in ``COPIES_HELD``, from the cycle in which its copy last beat is sent until the top takes its verdict beat.
   In that cycle the copy count falls and the header count rises together, so a verdict never raises the sum.

Bench test
   Fill a lane and hold ``rw_ready`` low so that headers are waiting up to the bound, then retire two copies by an ID match and check that ``fmt_ready`` stays low until the verdict beats have reached the top and that no header is lost.

Case 3, read data of a read abandoned by the AHB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model (156 states).

The bridge sends a register read beat to lane 0.
``hresetn`` falls before the lane has answered, and the slave and both sides of the bridge are cleared, as Interface, Resets says.
The lane still sends its read data beat, which reaches a bridge with no read waiting.
If a new read to the same lane has been sent by then, the old read data is taken as its answer, because read data carries no tag and answers read beats in order.
Read data has the lowest priority on the up bus, so it can wait behind a whole copy (32 beats and a verdict) and any retirements after it, far longer than a four-cycle AHB reset and the synchronizer.

Rule
   After an AHB reset the bridge's ``clk`` side keeps waiting for the read data of a lane read that it has sent, discards it, and takes no new request until then.
   The new access takes wait states meanwhile.
   A channel reset ends the wait, since it clears the lane, which then never answers.

Bench test
   Read a lane register while the lane forwards a copy, assert ``hresetn`` before the read completes, then read another register of the same lane in the first cycle after the reset and check its data.

Case 4, two copy words on one bank in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (1,944 states, data beat read from an unwritten SRAM word).

Lanes 0 and 1 both start forwarding a copy, and their word 0 reach the top in the same cycle.
Banking by word parity puts both on bank 0, which takes one write.
Interface, Where requests meet orders a write before a read but says nothing about two writes, and the up bus gives the top no way to refuse the beat.
Without a place to keep it, lane 1's word is lost and its data beat later reads a word that was never written.

Rule
   Each lane has a held-word register between the up bus and the rewrite buffer.
   A bank takes, in each cycle, a ring write first, then held words and then new copy words, each in lane order.
   With two lanes the held word is always written before the same lane's next word arrives, and the model shows no overrun.

Four lanes that start forwarding in the same cycle are outside the model.
Each lane completes a word every second cycle and alternates banks, so four lanes in phase write both banks in every cycle for about 34 cycles.
Worked by hand, a lane then holds up to two words, one more than the register above, and the data read and the ring read wait for the whole burst instead of one cycle.
The top therefore needs a second held word per lane or a stated rule for ``vf_ready``, and the wait of a data beat needs a stated bound.
This is left open for the specification.

Bench test
   Four lanes that start forwarding in the same cycle while the rewrite stream sends data beats, with the data of every block checked.

Case 5, a held word for a freed slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (3,730 states).

Lane 1's last copy word collides with lane 0's word and is held.
Lane 1's verdict arrives in the next cycle, passes, and frees the slot.
The held word is then written into a free slot, which another lane may already have taken as its tentative slot.

Rule
   When a verdict frees a slot (a passed block, or a no-data header), a word still held for that slot is dropped.

Bench test
   The collision of case 4 followed at once by a passing verdict on the lane whose word is held, and a new copy on the other lane.

Case 6, the bypass passes waiting headers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (267,537 states).

Headers of earlier verdicts wait in the flop and the ring while ``rw_ready`` is low, and ``rw_ready`` rises.
The output register and the flop empty while the oldest ring entry is still being read, and in that cycle a verdict of lane 1 reaches the top.
Its header takes the bypass into the output register ahead of the headers in the ring.

Rule
   A verdict's header takes the bypass only when the output register is free and the flops, the ring and the ring read are all empty, and only the first flagged verdict of a cycle (in lane order) can take it.

Bench test
   Hold ``rw_ready`` low until headers wait in the flops and the ring, raise it in the cycle of a new verdict, and check header order.

Case 7, a new header enters the flops ahead of the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (66,307 states).

The ring holds one header and its read into the flops is in flight.
A verdict arrives while a flop entry is free, and its header takes that entry.
The header read from the ring then lands behind it, so the newer header leaves first (in the model the landing finds no free flop).

Rule
   A header enters the flops only when the ring is empty and no ring read is in flight, and a ring read is issued only when a flop entry will be free for it.

Bench test
   Enough waiting headers to reach the ring, then a verdict in the cycle after a ring read is issued.

Other decisions
---------------

These rules are built into both models without a case that fails without them.

- The header's block ID and head come from the tentative slot's flops, loaded from the first copy beat, since word 0 of the copy holds the ID.
- The no-data choice is made when the verdict beat reaches the top. When 44 slots are committed, the header is sent with the no-data bit and the tentative slot is freed.
- A block's data is read only after its header has left on the rewrite stream. The word read waits in the register at the SRAM pins while headers go first.
- A committed slot is freed when its last word has been read into that register, so the rest of its data travels in registers only.
- Headers of verdicts that reach the top in one cycle are queued in lane order, lane 0 first.
- After a channel reset the first formatter beat is a first beat, and the rest of a cut block is dropped by the short-block rule, as Interface, Formatter stream says. The plan's description of the write distributor (discarding beats up to the first ``fmt_last``) would also drop a whole good block that begins right after the reset, and should be brought into line with the Interface specification.
- A channel reset can stop the rewrite stream between two data beats of a block, so the formatter sees a block without ``rw_last``. The Interface specification should state that such a block is discarded.

Checking the checks
-------------------

A copy of the message model was changed so that a lane sends its verdict beat after the first copy beat of its copy.
The verifier stops within a few hundred states with "verdict before its copy is complete", and ``murphi/run.sh`` run on that copy reports FAIL and exits with status 1.
The state counts of the cases come from single runs on two threads and vary a little from run to run.
The rules as first written, in cases 1 to 7, are further faults that the models catch, and each was run from a copy of the model in the build directory.

What the models leave out
-------------------------

- Time. Block length, the 50-cycle verify bound, the due and time-out thresholds and the gap rules of the samples are not modelled, so the models say nothing about latency, and the pipeline model allows tape events closer together than a real lane can make them.
- Four lanes, 64 copies, 16 words and the full header capacity. Case 4 shows a collision that needs four lanes, and it was worked by hand only.
- Half-word beats. The pipeline model sends one beat a word, so each lane loads the banks twice as fast as the real up bus.
- The down bus in the pipeline model. Copy writes appear directly in the lane, and their SRAM writes appear only as stall inputs on the lane's forwarding read. The drop rules of the formatter stream are checked in the message model only.
- Register writes, reads of top registers, lane 1 reads and AHB error responses. The register path is modelled only for reads of lane 0 and one read at a time in a lane.
- Starvation of read data on the up bus under sustained copy traffic, which is a question of rates.
- The verdict record. The errored-byte count, the burst and the missed and retired bits are not carried, so a wrong retired bit on a header would not be seen.
- Equal block IDs among the copies of one window, and the physical slot numbering of the lane's copy store.
- Deadlock in the message model is checked as the absence of stuck states after the formatter stops, which is conclusive only because every step then makes progress. A liveness check of the same property was stopped after five minutes and is not part of the run.
