diff --git a/doc/interface.rst b/doc/interface.rst
index 1f60d4f..264c1c5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -402,8 +402,8 @@ Registers
 
 The AHB-Lite slave decodes ``ahb_haddr[11:0]``.
 Every register is 32 bits wide, sits in the ``clk`` domain, and is reset by the channel reset.
-An access completes with an ERROR response when its ``ahb_hsize`` is not 2 (word), its address is not word aligned, no register sits at its address, or the channel reset is in effect.
-A write to a read-only register is ignored and completes with OKAY.
+An access completes with an ERROR response when its ``ahb_hsize`` is not 2 (word), its address is not word aligned, no register sits at its address, it writes a read-only register, or the channel reset is in effect.
+A write to a read-only register changes nothing: no register or counter takes a new value, and the lane sees no access on its down bus.
 Bursts are handled as single transfers and ``ahb_hprot`` is ignored.
 Every access takes wait states while the request crosses to ``clk`` and back.
 
diff --git a/doc/protocol_model.rst b/doc/protocol_model.rst
index ef029d9..b18f143 100644
--- a/doc/protocol_model.rst
+++ b/doc/protocol_model.rst
@@ -104,6 +104,7 @@ Due and time-out are free choices at each event, which also stands for any chang
 The lane forwards its oldest copy with a verdict or an assigned block as copy beats, then its verdict beat, and answers lane register reads with read data beats at the lowest priority.
 The top takes a tentative slot at the first copy beat, commits or frees it at the verdict, and queues a header that the rewrite output sends before any data beat.
 The register bridge issues lane register reads (to lane 0 only).
+A write to a read-only register ends in the bridge with ERROR and puts no beat on the down bus, so the model has no step for it.
 A channel reset and an AHB reset can occur between any two steps, and the formatter can stop at any point, after which the system must drain.
 
 Each bus beat is taken by its receiver in the step that sends it.
diff --git a/doc/specification.rst b/doc/specification.rst
index 1e7fc58..de04be7 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -127,7 +127,7 @@ Top
    * - ``ahb_slave``
      - AHB-Lite slave in the ``hclk`` domain with wait states
    * - ``register_bridge``
-     - four-phase request and acknowledge handshake between ``hclk`` and ``clk`` with held data
+     - four-phase request and acknowledge handshake between ``hclk`` and ``clk`` with held data, address decode, and the ERROR decision for unmapped addresses and writes to read-only registers
    * - ``lane_counters``
      - the top's registers, kept from the verdict beats
 
diff --git a/doc/verification.rst b/doc/verification.rst
index e267b34..3135a0b 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -84,11 +84,11 @@ Runs
    * - ``chanreset``
      - ``rst_n`` for 8 cycles just after each of the 16 beats of a copy in turn: the short block that remains is dropped and counted, the next whole block is stored and verified, and the first formatter beat and an AHB write in the first cycle after the reset are taken (the write sets a threshold on which that block's flag depends). Then a channel reset in mid-traffic, held while a top read, a lane read, a lane write and a read-only write each get ERROR, followed by the same first-cycle accesses and verified traffic. Then copies on every lane whose last beat is offered in the cycle in which a register write or read reaches the down bus, repeated until one last beat of each lane has been held back by a register beat, and one copy per lane whose last beat's payload is on the port for about 20 cycles with ``fmt_valid`` low. ``COPIES_HELD`` must count each copy once. Last, after a channel reset, a track of seven blocks that starts in the same cycle on every lane, all flagged but the first blocks of lanes 1 to 3. ``rw_ready`` is low through the first three rounds, high until eight blocks have returned their data, and low again through the last four, so that data areas are taken again while a block still waits with its data. The headers of each round must leave in lane order, every data beat must be its block's own, and ``RW_OVERFLOW`` and ``RW_STATUS`` must end at 0. Then the channel reset is applied twice, the second time 28 cycles off the first one's tick phase. After each, ``DISTANCE`` is set to 0 and one copy per lane is written at the same cycle after the reset ends, and each copy must time out and return its missed and retired header at the same cycle after both resets, because the tick count restarts with the channel reset.
    * - ``ahbreset``
-     - sixteen ``hresetn`` pulses of 4 ``hclk`` cycles during traffic on all lanes, each cutting an access in flight (a read, or a write of the value already held). The first eight fall 0 to 2 ``hclk`` cycles into the data phase, the other eight 3 ns after the edge that took the address, before the request can have left the slave. A write or a read is made in the first cycle after each release and must complete correctly, and every header and counter of the traffic must be as if no AHB reset had happened. At the end, on lanes 0 and 1, a write whose address phase the master already drives while ``hresetn`` is low must be taken in the first cycle after the release, and ``THRESHOLD`` must then hold its data, not that of the write before it.
+     - sixteen ``hresetn`` pulses of 4 ``hclk`` cycles during traffic on all lanes, each cutting an access in flight (a read, or a write of the value already held). The first eight fall 0 to 2 ``hclk`` cycles into the data phase, the other eight 3 ns after the edge that took the address, before the request can have left the slave. A write or a read is made in the first cycle after each release and must complete correctly, and every header and counter of the traffic must be as if no AHB reset had happened. After the third and seventh pulses that first access is a write to ``RW_OVERFLOW`` or to the lane's ``UNMATCHED``, which must complete with ERROR, and ``RW_OVERFLOW`` must still read 0 at the end. At the end, on lanes 0 and 1, a write whose address phase the master already drives while ``hresetn`` is low must be taken in the first cycle after the release, and ``THRESHOLD`` must then hold its data, not that of the write before it.
    * - ``bridge``
-     - read-only registers ignore writes, read-write registers keep their own value in each lane with taps at or above the tap count reading 0, ERROR for sizes 0, 1 and 3, for misaligned and for unmapped addresses, a one-beat INCR burst. Then ``rst_n`` for 8 cycles starting at each ``clk`` cycle in turn of a lane register read, a lane register write, a top register read and a top register write, each giving ERROR or a correct OKAY without hanging, and the next access reading the reset value. Then verified traffic, and a track of 16 flagged blocks on every lane, the lanes 157 cycles apart, with a read of the lane's ``THRESHOLD`` started 25 to 30 cycles after each block's last sample pair, so that its read beat reaches the lane within a few cycles of the verdict beat. Every read must return its value and every header must meet the verify bound. During the verdict read sweep no block has a gap in its look-ahead or a header of another lane ahead of its own, so every header must come within the budget less four cycles (44, or 45 in release 2.0), and a read beat taken ahead of a verdict beat fails the run. Last, the four lanes read identical tracks of six flagged blocks, so that their verdicts reach the top in one cycle and the top gives new rewrite areas one lane a cycle, and a read of lane 3's ``THRESHOLD`` started 25 to 30 cycles after each block's last sample pair, whose beat is refused twice, must be answered.
+     - a write of its inverted value to every read-only register, which must complete with ERROR and leave the register unchanged (the counters hold the counts of the traffic before), read-write registers keep their own value in each lane with taps at or above the tap count reading 0, ERROR for sizes 0, 1 and 3, for misaligned and for unmapped addresses, a one-beat INCR burst. Then two streams of ten copies for lane 0. Writes to ``LANE_STATUS`` and ``UNMATCHED`` of every lane among the beats of the first must get ERROR and must not bring ``fmt_ready`` low while word 2 to 15 of a block is offered, and lane reads among the beats of the second must bring it low, which shows that a down-bus beat is seen. With the 20 copies held, writes to ``COPIES_HELD`` and ``LANE_STATUS`` of lane 0 leave them unchanged, and each lane has a refused write between a read and a ``THRESHOLD`` write, or between a ``DISTANCE`` write and a read, with both registers read back. Then ``rst_n`` for 8 cycles starting at each ``clk`` cycle in turn of a lane register read, a lane register write, a top register read and a write to ``COPIES_HELD``, each giving ERROR or a correct OKAY without hanging (ERROR in every cycle for the write), and the next access reading the reset value. Then verified traffic, and a track of 16 flagged blocks on every lane, the lanes 157 cycles apart, with a read of the lane's ``THRESHOLD`` started 25 to 30 cycles after each block's last sample pair, so that its read beat reaches the lane within a few cycles of the verdict beat. Every read must return its value and every header must meet the verify bound. During the verdict read sweep no block has a gap in its look-ahead or a header of another lane ahead of its own, so every header must come within the budget less four cycles (44, or 45 in release 2.0), and a read beat taken ahead of a verdict beat fails the run. Last, the four lanes read identical tracks of six flagged blocks, so that their verdicts reach the top in one cycle and the top gives new rewrite areas one lane a cycle, and a read of lane 3's ``THRESHOLD`` started 25 to 30 cycles after each block's last sample pair, whose beat is refused twice, must be answered.
    * - ``resets``
-     - both resets together at their minimum lengths from a random start, the reset value of every register, verified traffic, then ``rst_n`` alone and ``hresetn`` alone at their minimum lengths (registers and counters kept through ``hresetn``, with a read in its first cycle), the three drop rules on lane 2 with ``FMT_DROPPED`` and ``COPIES_HELD`` and random back-pressure on ``rw_ready``, a track of 40 flagged blocks on every lane under the stalls of ``rw_ready`` described above (``RW_OVERFLOW`` stays 0 and ``RW_STATUS`` returns to 0), and both resets together in mid-traffic
+     - both resets together at their minimum lengths from a random start, the reset value of every register, verified traffic, then ``rst_n`` alone and ``hresetn`` alone at their minimum lengths (registers and counters kept through ``hresetn``, with a read in its first cycle), a write to ``LANE_STATUS`` of lane 1 in the first cycle after ``rst_n`` and a second ``hresetn`` pulse with a write to ``VERIFIED`` of lane 0 in its first cycle, both completing with ERROR and changing nothing, the three drop rules on lane 2 with ``FMT_DROPPED`` and ``COPIES_HELD`` and random back-pressure on ``rw_ready``, a track of 40 flagged blocks on every lane under the stalls of ``rw_ready`` described above (``RW_OVERFLOW`` stays 0 and ``RW_STATUS`` returns to 0), and both resets together in mid-traffic
    * - ``equalizer``
      - traffic on all lanes with one coefficient set after another, each a single tap on both phases (every tap position in turn, gains of 127, -128, 96, 64, -96, 48 and -64), which moves or scales the ideal samples and leaves every verdict known. Register reads run among half of the sets. Then 20 copies of each lane in turn time out with register reads of that lane among their copy and verdict beats, followed on that lane by a track of three blocks with a preamble of 24 groups: a clean block and one with an error in byte 127, both under the thresholds of 2 and 1, whose verdicts wait for the forwarding of the retired copies, and a block with five errored bytes that starts while those two verdicts wait. That block must not be assigned. Its copy must return after the 20 as a missed and retired header with its data, and the lane's ``UNMATCHED`` must have grown. Last, with the cursor tap alone at 64 and both thresholds at 0, a track of four clean blocks with exact detector ties on every lane, none of which may be flagged or count an errored byte. Then, with the cursor tap at 64 on both phases and the last even tap at -1, which leaves every ideal sample unchanged, two clean blocks on every lane under thresholds of 0, with every even sample that stays in state 1 driven as 15. The detector must take that branch from state 1 by its margin of two, so no block may be flagged. Then, after a channel reset, 36 copies per lane are held with ``DISTANCE`` at 200 and time out one after another when it is written to 0, two lanes at a time, and the first copy of each lane must return within 131 cycles (99 + 32) of the write. Last, two lone copies per lane, written eight ticks apart into slots 36 and 37 with ``DISTANCE`` at 0, must each return between 21 ticks and 23 ticks plus 99 cycles after their last beat.
    * - ``framing``
@@ -141,6 +141,9 @@ Not checked
 -----------
 
 The testbench does not look inside the design, so the verdict order of different lanes in one cycle, the down and up buses and the SRAM order of requests are seen only through their effect on the rewrite stream and the counters.
+A refused write must not reach the lane's down bus, but the lane ignores writes to its read-only offsets, so the only effect at the ports is the cycle of ``fmt_ready`` low that a register beat causes inside a block.
+The copy streams of ``bridge`` check that effect for the refused lane writes among their beats (eight with seed 1).
+A register beat sent while no block is taken, or at word 0 or 1 of a block, would show nothing, so outside those streams the rule is covered only by the equivalence check of the layout against the RTL.
 The directed runs check the value of ``UNMATCHED`` only where the count is known (the track from the release of ``rst_n`` in ``testmode`` and the block before its copy is due in ``framing``), because a block that the flywheel predicts after the last block of a track may or may not count there.
 ``equalizer`` checks only that it grows across the block left unassigned.
 Scan shift is not exercised, and ``scan_en`` is held at 0. ``test_mode`` is 1 only in the run ``testmode``.
@@ -322,6 +325,29 @@ With the bench built as ``tb/run_bench.sh`` builds it, ``build/bench/obj/Vresche
    ...
    BENCH FAIL with 16 errors
 
+Writes to read-only registers
+-----------------------------
+
+From release 1.1 a write to a read-only register completes with ERROR and changes nothing.
+The patched testbench was built against the RTL of release 1.0 with ``tb/run_bench.sh``, and ``ahbreset``, ``bridge`` and ``resets`` failed with 2, 65 and 2 errors, while the other nine runs passed.
+Every write to a read-only register completed with OKAY there, although the values read back were unchanged, as release 1.0 ignores such writes. In ``bridge`` the copy stream with refused writes saw ``fmt_ready`` low inside blocks in 14 cycles, against 13 for the stream with lane reads.
+Some of the lines, with the error print limit raised for ``bridge`` to show them all:
+
+.. code-block:: text
+
+   ahbreset: ERROR cycle 2363 (20545000): refused write in the first cycle after hresetn: write of ffffffff to read-only 004 completed with OKAY
+   resets:   ERROR cycle 4522 (39325000): first access after the channel reset alone: write of 00007f01 to read-only 218 completed with OKAY
+   resets:   ERROR cycle 9249 (80425000): first access after the AHB reset alone: write of fffffffd to read-only 040 completed with OKAY
+   bridge:   ERROR cycle 3476 (30225000): read-only register: write of fffffffd to read-only 040 completed with OKAY
+   bridge:   copy stream with 8 refused lane writes: fmt_ready low in 14 cycles inside blocks
+   bridge:   ERROR cycle 7372 (64104000): 8 refused lane writes held fmt_ready low for 14 cycles inside blocks
+   bridge:   ERROR cycle 7903 (68725000): refused write after a write, lane 1: write of ffffffff to read-only 21c completed with OKAY
+   bridge:   ERROR cycle 13255 (115265000): undisturbed refused top register write completed with OKAY
+   bridge:   BENCH FAIL with 65 errors
+
+On release 1.1 the twelve runs passed in 7.0 to 7.5 s together in six repetitions, and the previous testbench took 6.8 to 7.7 s in three on the same RTL (failing ``bridge``), so the added time is within the spread between repetitions.
+``bridge``, ``resets``, ``ahbreset``, ``chanreset`` and ``testmode`` also pass for every seed from 1 to 32.
+
 Surviving mutants
 -----------------
 
diff --git a/rtl/register_bridge.sv b/rtl/register_bridge.sv
index 1a74dda..9f430db 100644
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -53,6 +53,8 @@ module register_bridge (
   logic        top_space;
   logic        lane_space;
   logic [1:0]  lane;
+  logic        read_only;
+  logic        refused;
 
   // hclk side
   assign request_ready = !request & !acknowledge_sync;
@@ -114,6 +116,10 @@ module register_bridge (
   assign lane_space = (address[11:8] >= 4'd1) && (address[11:8] <= 4'd4) && (address[7:5] == 3'd0);
   assign lane = address[9:8] - 2'd1;
 
+  // every top register, and LANE_STATUS and UNMATCHED of each lane, are read-only
+  assign read_only = top_space || address[4:3] == 2'b11;
+  assign refused = write && read_only;
+
   assign top_read_address = {address[7:2], 2'b00};
   assign lane_request_lane = lane;
   assign lane_request_write = write;
@@ -133,7 +139,7 @@ module register_bridge (
         end
       end
       DECODE: begin
-        next_state = channel_reset_n && lane_space ? SEND : IDLE;
+        next_state = channel_reset_n && lane_space && !refused ? SEND : IDLE;
       end
       SEND: begin
         if (!channel_reset_n || sent && write) begin
@@ -173,7 +179,7 @@ module register_bridge (
   always_ff @(posedge clk) begin
     case (state)
       DECODE: begin
-        error <= !channel_reset_n || !(top_space ? top_read_hit : lane_space);
+        error <= !channel_reset_n || refused || !(top_space ? top_read_hit : lane_space);
         data <= top_read_data;
       end
       SEND: begin
diff --git a/tb/reschen_raw_tb.sv b/tb/reschen_raw_tb.sv
index 8065c53..8f05d83 100644
--- a/tb/reschen_raw_tb.sv
+++ b/tb/reschen_raw_tb.sv
@@ -401,6 +401,7 @@ module reschen_raw_tb;
   int block_beats_taken [int];
   longint first_beat_after_reset;
   event fmt_taken;
+  int block_stops;
 
   // rewrite stream
   int rw_ready_mode;
@@ -435,6 +436,7 @@ module reschen_raw_tb;
     fmt_taken_last = '0;
     fmt_taken_cycle = 0;
     first_beat_after_reset = -1;
+    block_stops = 0;
     rw_ready_mode = 0;
     rw_low_first = -1;
     rw_low_last = -1;
@@ -721,6 +723,10 @@ module reschen_raw_tb;
         -> fmt_taken;
       end
 
+      // fmt_ready low while word 2 to 15 of a block is offered
+      if (fmt_valid && !sampled_fmt_ready && fmt_current.word >= 2)
+        block_stops++;
+
       // rewrite beat
       if (sampled_rw_valid) begin
         if (rw_holding) begin
@@ -1076,6 +1082,25 @@ module reschen_raw_tb;
         fail($sformatf("%s: %s of %h with size %0d completed without ERROR", what, write ? "write" : "read", address, size));
     endtask
 
+    static task automatic ahb_write_refused(input logic [11:0] address, input logic [31:0] write_data, input string what);
+      logic [31:0] data;
+      logic error;
+      logic abandoned;
+      ahb_transfer(1'b1, address, write_data, 3'd2, data, error, abandoned);
+      if (abandoned)
+        fail($sformatf("%s: write of %h to read-only %h abandoned", what, write_data, address));
+      else if (!error)
+        fail($sformatf("%s: write of %h to read-only %h completed with OKAY", what, write_data, address));
+    endtask
+
+    // the inverse of the value held, then the value read again
+    static task automatic read_only_unchanged(input logic [11:0] address, input string what);
+      logic [31:0] value;
+      ahb_read(address, value);
+      ahb_write_refused(address, ~value, what);
+      ahb_check(address, value, '1, {what, ", after the write"});
+    endtask
+
     // lane registers written by the bench keep their expected flag rules
     static task automatic set_threshold(input int lane, input int errored, input int burst);
       ahb_write(lane_register(lane, THRESHOLD), {16'd0, 8'(burst), 8'(errored)});
@@ -2302,6 +2327,11 @@ module reschen_raw_tb;
               fail($sformatf("read in the first cycle after hresetn: DISTANCE %0d reads %h, expected 12", lane, data));
             ahb_check(lane_register(lane, THRESHOLD), written[lane], 32'hffff, "threshold after a write cut by hresetn");
           end else if (pulse % 2 == 0) begin
+            // the counters move with the traffic, so only RW_OVERFLOW, which stays 0, is read back at the end
+            if (pulse == 2)
+              ahb_write_refused(RW_OVERFLOW, '1, "refused write in the first cycle after hresetn");
+            if (pulse == 6)
+              ahb_write_refused(lane_register(lane, UNMATCHED), 32'h0000_ffff, "refused write in the first cycle after hresetn");
             value = {16'd0, 8'(random_range(0, 8)), 8'(random_range(0, 2))};
             ahb_transfer(1'b1, lane_register(lane, THRESHOLD), value, 3'd2, data, error, abandoned);
             if (error || abandoned)
@@ -2384,7 +2414,7 @@ module reschen_raw_tb;
 
       name = kind == LANE_READ ? $sformatf("lane %0d register read", sweep_lane)
              : kind == LANE_WRITE ? $sformatf("lane %0d register write", sweep_lane)
-             : kind == TOP_READ ? "top register read" : "top register write";
+             : kind == TOP_READ ? "top register read" : "refused top register write";
       handshake_setup(kind);
       fork
         handshake_access(kind, data, error, abandoned);
@@ -2397,8 +2427,14 @@ module reschen_raw_tb;
       length = int'(($realtime - start) / clk_period) + 3;
       if (length < 16)
         length = 16;
-      if (error || abandoned)
-        fail($sformatf("undisturbed %s failed", name));
+      if (abandoned)
+        fail($sformatf("undisturbed %s abandoned", name));
+      else if (error && kind != TOP_WRITE)
+        fail($sformatf("undisturbed %s completed with ERROR", name));
+      else if (!error && kind == TOP_WRITE)
+        fail($sformatf("undisturbed %s completed with OKAY", name));
+      if (kind == TOP_WRITE)
+        ahb_check(COPIES_HELD, 32'h0100, 32'h7f7f7f7f, "COPIES_HELD after a refused write");
       channel_reset(8);
 
       okay = 0;
@@ -2422,6 +2458,8 @@ module reschen_raw_tb;
           erred++;
         else begin
           okay++;
+          if (kind == TOP_WRITE)
+            fail($sformatf("%s with rst_n at cycle %0d: OKAY", name, offset));
           if (kind == LANE_READ && data[15:0] != 16'h0a0b)
             fail($sformatf("%s with rst_n at cycle %0d: OKAY with %h", name, offset, data));
           if (kind == TOP_READ && (data & 32'h7f7f7f7f) != 32'h0100)
@@ -2439,7 +2477,6 @@ module reschen_raw_tb;
 
     static task automatic run_bridge();
       logic [11:0] read_only [$];
-      logic [31:0] value;
       logic [31:0] data;
 
       watchdog_cycles = 200000;
@@ -2449,7 +2486,7 @@ module reschen_raw_tb;
       traffic_noise = 1;
       run_traffic("traffic before the register checks", 4'hf, 1, 2);
 
-      // read-only registers ignore writes
+      // writes to read-only registers, with the counters of the traffic nonzero
       read_only.push_back(RW_STATUS);
       read_only.push_back(RW_OVERFLOW);
       read_only.push_back(FMT_DROPPED);
@@ -2460,11 +2497,8 @@ module reschen_raw_tb;
         read_only.push_back(lane_register(lane, LANE_STATUS));
         read_only.push_back(lane_register(lane, UNMATCHED));
       end
-      foreach (read_only[i]) begin
-        ahb_read(read_only[i], value);
-        ahb_write(read_only[i], ~value);
-        ahb_check(read_only[i], value, '1, "read-only register after a write");
-      end
+      foreach (read_only[i])
+        read_only_unchanged(read_only[i], "read-only register");
 
       // read-write registers, each lane its own
       for (int lane = 0; lane < LANES; lane++) begin
@@ -2529,6 +2563,7 @@ module reschen_raw_tb;
       if (data[15:0] != 16'h0603)
         fail($sformatf("THRESHOLD 3 reads %h after a one-beat INCR write of 0603", data));
 
+      read_only_among_copies();
       channel_reset(8);
       handshake_sweep(LANE_READ);
       handshake_sweep(LANE_WRITE);
@@ -2541,6 +2576,78 @@ module reschen_raw_tb;
       lockstep_read_sweep();
     endtask
 
+    // Ten copies for lane 0 with accesses among their beats. A register beat on the down bus holds fmt_ready low
+    // for a cycle, and from word 2 of a block on nothing else may, so a refused write must leave it high there.
+    // The lane reads of the second stream show that the stop is seen at all.
+    static task automatic copy_stream(input logic refused, output int accesses, output int stops);
+      int token;
+
+      @(tick);
+      for (int i = 0; i < 10; i++) begin
+        token = make_block(0, CLEAN, 0, 1'b0, 1'b0);
+        queue_copy(token, cycle);
+      end
+      do
+        @(fmt_taken);
+      while (fmt_taken_last.word != 2);
+      stops = block_stops;
+      accesses = 0;
+      while (fmt_queue.size() > 16) begin
+        logic [31:0] data;
+        if (refused)
+          ahb_write_refused(lane_register((accesses / 2) % LANES, accesses % 2 == 0 ? LANE_STATUS : UNMATCHED),
+                            random_next(), "refused write among copy beats");
+        else
+          ahb_read(lane_register(accesses % LANES, THRESHOLD), data);
+        accesses++;
+      end
+      wait_block_taken(token, 200, "copy stream");
+      stops = block_stops - stops;
+    endtask
+
+    static task automatic read_only_among_copies();
+      int accesses;
+      int stops;
+      logic [11:0] read_only;
+      logic [31:0] value;
+      logic [31:0] held;
+
+      copy_stream(1'b1, accesses, stops);
+      $display("copy stream with %0d refused lane writes: fmt_ready low in %0d cycles inside blocks", accesses, stops);
+      if (stops > 0)
+        fail($sformatf("%0d refused lane writes held fmt_ready low for %0d cycles inside blocks", accesses, stops));
+      copy_stream(1'b0, accesses, stops);
+      $display("copy stream with %0d lane reads: fmt_ready low in %0d cycles inside blocks", accesses, stops);
+      if (stops == 0)
+        fail($sformatf("bench: %0d lane reads among copy beats never held fmt_ready low inside a block", accesses));
+
+      // status registers away from their reset value
+      ahb_check(COPIES_HELD, 20, 32'h7f7f7f7f, "COPIES_HELD after two streams");
+      ahb_check(lane_register(0, LANE_STATUS), 32'h1400, 32'h7f00, "LANE_STATUS 0 after two streams");
+      read_only_unchanged(COPIES_HELD, "COPIES_HELD with copies held");
+      read_only_unchanged(lane_register(0, LANE_STATUS), "LANE_STATUS 0 with copies held");
+
+      // refused writes between good accesses, both orders
+      for (int lane = 0; lane < LANES; lane++) begin
+        read_only = lane == 0 ? lane_register(0, LANE_STATUS)
+                    : lane == 1 ? lane_register(1, UNMATCHED)
+                    : lane == 2 ? counter_register(2, 0) : COPIES_HELD;
+        value = 32'h0000_0120 + lane;
+        ahb_read(read_only, held);
+        if (lane % 2 == 0) begin
+          ahb_write_refused(read_only, ~held, $sformatf("refused write after a read, lane %0d", lane));
+          ahb_write(lane_register(lane, THRESHOLD), value);
+          ahb_check(lane_register(lane, THRESHOLD), value, 32'hffff, "THRESHOLD written after a refused write");
+          ahb_check(read_only, held, '1, "read-only register refused before a write");
+        end else begin
+          ahb_write(lane_register(lane, DISTANCE), value);
+          ahb_write_refused(read_only, ~held, $sformatf("refused write after a write, lane %0d", lane));
+          ahb_check(read_only, held, '1, "read-only register read after its refused write");
+          ahb_check(lane_register(lane, DISTANCE), value, 32'h0fff, "DISTANCE written before a refused write");
+        end
+      end
+    endtask
+
     // Every block of these tracks is flagged, and a read of its lane's THRESHOLD starts 25 to 30 cycles after
     // the block's last sample pair. The read beat then reaches the lane within a few cycles of the verdict
     // beat, which must still go first. The lanes are 157 cycles apart so that each meets other hclk phases.
@@ -3568,6 +3675,8 @@ module reschen_raw_tb;
       ahb_write(lane_register(3, COEF_EVEN_LO), 32'h0102_0304);
       channel_reset(8);
       wait_reset_end();
+      ahb_start_now = 1'b1;
+      ahb_write_refused(lane_register(1, LANE_STATUS), 32'h0000_7f01, "first access after the channel reset alone");
       check_reset_values("after the channel reset alone");
       program_lanes(2, 1, 12);
       run_traffic("first blocks after the channel reset alone", 4'hf, 1, 2);
@@ -3579,6 +3688,10 @@ module reschen_raw_tb;
       if (error || abandoned || data[15:0] != 16'h0102)
         fail($sformatf("THRESHOLD 0 read in the first cycle after hresetn: %s %h", error ? "ERROR" : "OKAY", data));
       check_counters("after the AHB reset alone");
+      ahb_reset_pulse(4);
+      ahb_start_now = 1'b1;
+      ahb_write_refused(counter_register(0, 0), ~verified_expected[0], "first access after the AHB reset alone");
+      ahb_check(counter_register(0, 0), verified_expected[0], '1, "VERIFIED 0 after its refused write");
 
       drop_rules();
       stalled_rewrite();
diff --git a/tb/unit/ahb_bridge_tb.sv b/tb/unit/ahb_bridge_tb.sv
index cf7ee62..2c7a641 100644
--- a/tb/unit/ahb_bridge_tb.sv
+++ b/tb/unit/ahb_bridge_tb.sv
@@ -220,6 +220,9 @@ module ahb_bridge_tb;
       if (sent && data_busy && {lane_request_lane, lane_request_offset, lane_request_write} != {2'(data_phase.address[11:8] - 4'd1), data_phase.address[7:0], data_phase.write}) begin
         fail($sformatf("lane beat %0d %h %0d for transfer %h", lane_request_lane, lane_request_offset, lane_request_write, data_phase.address));
       end
+      if (sent && data_busy && data_phase.write && read_only(data_phase.address)) begin
+        fail($sformatf("lane beat %0d %h for the refused write to %h", lane_request_lane, lane_request_offset, data_phase.address));
+      end
       if (sent && data_busy && lane_request_write && lane_request_data != data_phase.data) begin
         fail($sformatf("lane write data %h, expected %h", lane_request_data, data_phase.data));
       end
@@ -276,6 +279,11 @@ module ahb_bridge_tb;
     return address[11:8] >= 4'd1 && address[11:8] <= 4'd4 && address[7:5] == 3'd0 && address[1:0] == 2'd0;
   endfunction
 
+  // every top register, and LANE_STATUS and UNMATCHED of a lane, are read-only
+  function automatic bit read_only(logic [11:0] address);
+    return address < 12'h100 || address[4:3] == 2'b11;
+  endfunction
+
   // ahb master
   typedef struct {
     logic [11:0] address;
@@ -329,6 +337,7 @@ module ahb_bridge_tb;
     end else begin
       expect_error |= !lane_mapped(t.address);
     end
+    expect_error |= t.write && read_only(t.address);
     if (error != expect_error) begin
       fail($sformatf("%s %h size %0d: response %0d, expected %0d", t.write ? "write" : "read", t.address, t.size, error, expect_error));
       return;
