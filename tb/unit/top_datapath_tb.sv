module top_datapath_tb;

  import reschen_pkg::*;

  typedef logic [15:0][63:0] block_t;

  typedef struct packed {
    logic        no_data;
    logic        retired;
    logic        missed;
    logic [7:0]  burst;
    logic [7:0]  errored;
    logic [15:0] id;
    logic [1:0]  head;
  } header_t;

  typedef struct packed {
    block_t      words;
    logic [1:0]  head;
  } rewrite_block_t;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // formatter and bridge side
  logic        fmt_valid = 1'b0;
  logic        fmt_ready;
  logic [63:0] fmt_data = '0;
  logic [15:0] fmt_id = '0;
  logic [1:0]  fmt_head = '0;
  logic        fmt_last = 1'b0;

  logic        lane_request_valid = 1'b0;
  logic        lane_request_ready;
  logic [1:0]  lane_request_lane = '0;
  logic        lane_request_write = 1'b0;
  logic [7:0]  lane_request_offset = '0;
  logic [31:0] lane_request_data = '0;

  logic        rw_valid;
  logic        rw_ready = 1'b1;
  logic [63:0] rw_data;
  logic [15:0] rw_id;
  logic [1:0]  rw_head;
  logic        rw_header;
  logic        rw_last;

  logic [7:0]  top_read_address = '0;
  logic [31:0] top_read_data;
  logic        top_read_hit;

  // units under test
  logic [3:0]       wc_valid;
  logic [1:0]       wc_kind;
  logic [63:0]      wc_data;
  logic [3:0]       vf_valid = '0;
  logic [3:0]       vf_ready;
  logic [3:0][1:0]  vf_kind = '0;
  logic [3:0][31:0] vf_data = '0;

  logic [3:0]       verdict_valid;
  logic [3:0]       lane_read_valid;
  logic [127:0]     lane_read_data;
  logic [3:0]       header_valid;
  logic [3:0][18:0] header_status;
  logic [3:0][15:0] header_id;
  logic [3:0][5:0]  header_area;
  logic [2:0]       overflow_count;
  logic [5:0]       blocks_held;
  logic [3:0]       queue_count;
  logic [8:0]       headers_waiting;
  logic             area_release;
  logic [5:0]       area_release_index;
  logic [1:0]       bank_busy;
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_read_data;
  logic [3:0][6:0]  copies_held;
  logic             block_dropped;

  write_distributor u_write_distributor (
    .clk                 (clk),
    .reset_n             (reset_n),
    .fmt_valid           (fmt_valid),
    .fmt_ready           (fmt_ready),
    .fmt_data            (fmt_data),
    .fmt_id              (fmt_id),
    .fmt_head            (fmt_head),
    .fmt_last            (fmt_last),
    .lane_request_valid  (lane_request_valid),
    .lane_request_ready  (lane_request_ready),
    .lane_request_lane   (lane_request_lane),
    .lane_request_write  (lane_request_write),
    .lane_request_offset (lane_request_offset),
    .lane_request_data   (lane_request_data),
    .verdict_valid       (verdict_valid),
    .headers_waiting     (headers_waiting),
    .wc_valid            (wc_valid),
    .wc_kind             (wc_kind),
    .wc_data             (wc_data),
    .copies_held         (copies_held),
    .block_dropped       (block_dropped)
  );

  rewrite_buffer u_rewrite_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .vf_valid           (vf_valid),
    .vf_ready           (vf_ready),
    .vf_kind            (vf_kind),
    .vf_data            (vf_data),
    .verdict_valid      (verdict_valid),
    .lane_read_valid    (lane_read_valid),
    .lane_read_data     (lane_read_data),
    .header_valid       (header_valid),
    .header_status      (header_status),
    .header_id          (header_id),
    .header_area        (header_area),
    .overflow_count     (overflow_count),
    .blocks_held        (blocks_held),
    .queue_count        (queue_count),
    .area_release       (area_release),
    .area_release_index (area_release_index),
    .bank_busy          (bank_busy),
    .bank_read          (bank_read),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  rewrite_output u_rewrite_output (
    .clk                (clk),
    .reset_n            (reset_n),
    .header_valid       (header_valid),
    .header_status      (header_status),
    .header_id          (header_id),
    .header_area        (header_area),
    .queue_count        (queue_count),
    .headers_waiting    (headers_waiting),
    .area_release       (area_release),
    .area_release_index (area_release_index),
    .bank_busy          (bank_busy),
    .bank_read          (bank_read),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .rw_valid           (rw_valid),
    .rw_ready           (rw_ready),
    .rw_data            (rw_data),
    .rw_id              (rw_id),
    .rw_head            (rw_head),
    .rw_header          (rw_header),
    .rw_last            (rw_last)
  );

  lane_counters u_lane_counters (
    .clk              (clk),
    .reset_n          (reset_n),
    .verdict_valid    (verdict_valid),
    .verdict_data     (vf_data),
    .overflow_count   (overflow_count),
    .block_dropped    (block_dropped),
    .copies_held      (copies_held),
    .blocks_held      (blocks_held),
    .headers_waiting  (headers_waiting),
    .top_read_address (top_read_address),
    .top_read_data    (top_read_data),
    .top_read_hit     (top_read_hit)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // lane models: keep complete copies, answer register reads, forward on request
  block_t      expected_copies [4][$];
  block_t      stored [4][$];
  block_t      partial [4];
  int          partial_words [4];
  int          down_beats [4];
  logic [33:0] up_beats [4][$];
  logic [3:0]  verdict_gate = '0;
  logic [63:0] last_register [4];
  int          unfinished [4];

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!reset_n) begin
        vf_valid[n] <= 1'b0;
      end else begin
        if (vf_valid[n] && vf_ready[n]) begin
          void'(up_beats[n].pop_front());
        end
        if (up_beats[n].size() != 0) begin
          logic [33:0] beat;
          beat = up_beats[n][0];
          if (beat[33:32] == VF_VERDICT && verdict_gate[n]) begin
            vf_valid[n] <= 1'b0;
          end else begin
            vf_valid[n] <= 1'b1;
            vf_kind[n] <= beat[33:32];
            vf_data[n] <= beat[31:0];
          end
        end else begin
          vf_valid[n] <= 1'b0;
        end
      end

      if (reset_n && wc_valid[n]) begin
        down_beats[n]++;
        case (wc_kind)
          WC_COPY_FIRST: begin
            if (partial_words[n] != 0) begin
              unfinished[n]++;
            end
            partial[n][0] = wc_data;
            partial_words[n] = 1;
          end
          WC_COPY: begin
            if (partial_words[n] < 1 || partial_words[n] > 14) begin
              fail($sformatf("lane %0d copy beat at word %0d", n, partial_words[n]));
            end else begin
              partial[n][partial_words[n]] = wc_data;
              partial_words[n]++;
            end
          end
          WC_COPY_LAST: begin
            if (partial_words[n] != 15) begin
              fail($sformatf("lane %0d copy last at word %0d", n, partial_words[n]));
            end else begin
              partial[n][15] = wc_data;
              partial_words[n] = 0;
              if (stored[n].size() >= COPY_SLOTS) begin
                fail($sformatf("lane %0d sent a copy while holding 64", n));
              end
              if (expected_copies[n].size() == 0) begin
                fail($sformatf("lane %0d unexpected copy", n));
              end else if (expected_copies[n].pop_front() != partial[n]) begin
                fail($sformatf("lane %0d copy differs from the block sent", n));
              end
              stored[n].push_back(partial[n]);
            end
          end
          default: begin
            last_register[n] = wc_data;
            if (!wc_data[63]) begin
              up_beats[n].push_back({VF_READ_DATA, 8'(n), 8'd0, 8'd0, wc_data[39:32]});
            end
          end
        endcase
      end
    end
  end

  task automatic forward(input int lane, input logic [18:0] verdict);
    block_t copy;
    if (stored[lane].size() == 0) begin
      fail($sformatf("lane %0d has no copy to forward", lane));
      return;
    end
    copy = stored[lane].pop_front();
    for (int w = 0; w < 16; w++) begin
      up_beats[lane].push_back({VF_COPY, copy[w][31:0]});
      up_beats[lane].push_back({VF_COPY, copy[w][63:32]});
    end
    up_beats[lane].push_back({VF_VERDICT, 13'd0, verdict});
  endtask

  // scoreboard of the rewrite stream
  header_t        expected_headers [$];
  rewrite_block_t expected_data [$];
  rewrite_block_t held_copies [$];
  rewrite_block_t current_block;
  int             data_word = 0;
  int             held_model = 0;
  int             header_cycle [$];
  header_t        seen_headers [$];
  int             verdict_cycles [$];
  int             verified_model [4];
  int             flagged_model [4];
  int             missed_model [4];
  int             errored_model [4];
  int             burst_model [4];
  int             overflow_model = 0;

  // copies under forwarding, so a verdict can be paired with its data
  block_t forwarding [4];
  int     forwarding_beats [4];

  always @(posedge clk) begin
    if (reset_n) begin
      for (int n = 0; n < 4; n++) begin
        if (vf_valid[n] && vf_ready[n]) begin
          case (vf_kind[n])
            VF_COPY: begin
              if (forwarding_beats[n][0]) begin
                forwarding[n][forwarding_beats[n] / 2][63:32] = vf_data[n];
              end else begin
                forwarding[n][forwarding_beats[n] / 2][31:0] = vf_data[n];
              end
              forwarding_beats[n]++;
            end
            VF_VERDICT: begin
              header_t header;
              if (forwarding_beats[n] != 32) begin
                fail($sformatf("lane %0d verdict after %0d copy beats", n, forwarding_beats[n]));
              end
              forwarding_beats[n] = 0;
              verdict_cycles.push_back(cycle);
              verified_model[n]++;
              errored_model[n] += int'(vf_data[n][7:0]);
              if (int'(vf_data[n][15:8]) > burst_model[n]) begin
                burst_model[n] = int'(vf_data[n][15:8]);
              end
              if (vf_data[n][17]) begin
                missed_model[n]++;
              end
              if (vf_data[n][16]) begin
                flagged_model[n]++;
                header.no_data = held_model >= 44;
                header.retired = vf_data[n][18];
                header.missed = vf_data[n][17];
                header.burst = vf_data[n][15:8];
                header.errored = vf_data[n][7:0];
                header.id = forwarding[n][0][23:8];
                header.head = 2'(n);
                expected_headers.push_back(header);
                if (header.no_data) begin
                  overflow_model++;
                end else begin
                  held_model++;
                  held_copies.push_back({forwarding[n], 2'(n)});
                end
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n && rw_valid && rw_ready) begin
      if (rw_header) begin
        header_t expected;
        header_cycle.push_back(cycle);
        if (expected_headers.size() == 0) begin
          fail("header beat with none expected");
        end else begin
          expected = expected_headers.pop_front();
          seen_headers.push_back(expected);
          if (rw_data !== {45'd0, expected.no_data, expected.retired, expected.missed, expected.burst, expected.errored}
              || rw_id !== expected.id || rw_head !== expected.head || rw_last !== expected.no_data) begin
            fail($sformatf("header %h id %h head %0d last %b, expected id %h head %0d no data %b",
                           rw_data, rw_id, rw_head, rw_last, expected.id, expected.head, expected.no_data));
          end
          if (!expected.no_data) begin
            expected_data.push_back(held_copies.pop_front());
          end
        end
      end else begin
        if (expected_data.size() == 0) begin
          fail("data beat before its header");
        end else begin
          current_block = expected_data[0];
          if (rw_data !== current_block.words[data_word] || rw_id !== current_block.words[0][23:8]
              || rw_head !== current_block.head || rw_last !== (data_word == 15)) begin
            fail($sformatf("data word %0d %h id %h head %0d last %b", data_word, rw_data, rw_id, rw_head, rw_last));
          end
          if (data_word == 15) begin
            data_word = 0;
            void'(expected_data.pop_front());
            held_model--;
          end else begin
            data_word++;
          end
        end
      end
    end
  end

  // interface rules checked every cycle
  logic        rw_stalled = 1'b0;
  logic        expect_ready = 1'b0;
  logic [83:0] rw_previous;

  always @(posedge clk) begin
    if (reset_n) begin
      if (wc_valid != 4'd0 && wc_kind == WC_REGISTER && fmt_ready) begin
        fail("fmt_ready high while the down bus carries a register beat");
      end
      if (expect_ready && (vf_valid & ~vf_ready) != 4'd0) begin
        fail("vf_ready low while the lanes forward");
      end
      if ($countones(wc_valid) > 1) begin
        fail("down bus beat for two lanes");
      end
      if (rw_stalled && (!rw_valid || {rw_data, rw_id, rw_head, rw_header, rw_last} !== rw_previous)) begin
        fail("rewrite beat changed while stalled");
      end
      rw_stalled <= rw_valid && !rw_ready;
      rw_previous <= {rw_data, rw_id, rw_head, rw_header, rw_last};
    end else begin
      if (fmt_ready || rw_valid || vf_ready != 4'd0 || lane_request_ready || wc_valid != 4'd0) begin
        fail("a port is open during the channel reset");
      end
      rw_stalled <= 1'b0;
    end
  end

  int fmt_beats = 0;

  always @(posedge clk) begin
    if (fmt_valid && fmt_ready) begin
      fmt_beats <= fmt_beats + 1;
    end
  end

  // formatter driver, inputs change at the falling edge
  int      dropped_model = 0;
  int      next_id = 16'h0100;

  function automatic block_t make_block(input logic [15:0] id);
    block_t block;
    for (int w = 0; w < 16; w++) begin
      block[w] = {$urandom, $urandom};
    end
    block[0][23:0] = {id, 8'hbc};
    for (int w = 1; w < 16; w++) begin
      if (block[w][23:8] == id) begin
        block[w][8] = !block[w][8];
      end
    end
    return block;
  endfunction

  task automatic send_beats(input int head, input logic [15:0] id, input block_t block, input int beats, input int last_at);
    for (int i = 0; i < beats; i++) begin
      @(negedge clk);
      fmt_valid = 1'b1;
      fmt_data = block[i % 16];
      fmt_id = id;
      fmt_head = 2'(head);
      fmt_last = i == last_at;
      while (!fmt_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    fmt_valid = 1'b0;
    fmt_last = 1'b0;
  endtask

  task automatic send_block(input int head);
    block_t block;
    block = make_block(16'(next_id));
    expected_copies[head].push_back(block);
    send_beats(head, 16'(next_id), block, 16, 15);
    next_id++;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    top_read_address = address;
    #1;
    if (!top_read_hit) begin
      fail($sformatf("register %h not mapped", address));
    end
    value = top_read_data;
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((expected_headers.size() != 0 || expected_data.size() != 0 || up_beats[0].size() != 0 || up_beats[1].size() != 0
            || up_beats[2].size() != 0 || up_beats[3].size() != 0 || blocks_held != 0) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("rewrite stream did not drain");
    end
    wait_cycles(8);
  endtask

  task automatic wait_copies();
    while (expected_copies[0].size() != 0 || expected_copies[1].size() != 0 || expected_copies[2].size() != 0
           || expected_copies[3].size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_forwarded();
    int guard;
    guard = 0;
    while ((up_beats[0].size() != 0 || up_beats[1].size() != 0 || up_beats[2].size() != 0 || up_beats[3].size() != 0) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("lanes could not forward");
    end
    wait_cycles(40);
  endtask

  task automatic channel_reset();
    @(negedge clk);
    reset_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      stored[n].delete();
      up_beats[n].delete();
      expected_copies[n].delete();
      partial_words[n] = 0;
      forwarding_beats[n] = 0;
      verified_model[n] = 0;
      flagged_model[n] = 0;
      missed_model[n] = 0;
      errored_model[n] = 0;
      burst_model[n] = 0;
    end
    expected_headers.delete();
    expected_data.delete();
    held_copies.delete();
    data_word = 0;
    held_model = 0;
    overflow_model = 0;
    dropped_model = 0;
    wait_cycles(8);
    reset_n = 1'b1;
  endtask

  function automatic logic [18:0] flagged_verdict();
    logic [18:0] verdict;
    verdict = '0;
    verdict[16] = 1'b1;
    verdict[17] = $urandom_range(0, 3) == 0;
    verdict[18] = verdict[17] && $urandom_range(0, 1) == 1;
    if (!verdict[17]) begin
      verdict[7:0] = 8'($urandom_range(9, 128));
      verdict[15:8] = 8'($urandom_range(0, 8));
    end
    return verdict;
  endfunction

  function automatic logic [18:0] clean_verdict();
    logic [18:0] verdict;
    verdict = '0;
    verdict[7:0] = 8'($urandom_range(0, 4));
    verdict[15:8] = 8'($urandom_range(0, 2));
    return verdict;
  endfunction

  int    copies;
  int    accepted;
  int    reset_beats [2] = '{3, 11};
  int    flagged_total;
  int    overflow_total;
  logic [31:0] value;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    wait_cycles(10);
    reset_n = 1'b1;
    wait_cycles(2);

    // copies reach their lanes
    for (int n = 0; n < 4; n++) begin
      send_block(n);
    end
    wait_cycles(4);
    check_register(8'h0c, 32'h01010101, "COPIES_HELD");

    // drop rules
    begin
      block_t block;
      int     beats_seen;
      beats_seen = down_beats[0];
      block = make_block(16'h7777);
      send_beats(0, 16'h7776, block, 16, 15);
      wait_cycles(4);
      if (down_beats[0] != beats_seen) begin
        fail("block with a wrong ID reached the lane");
      end
      send_beats(0, 16'h7777, block, 6, 5);
      send_beats(0, 16'h7777, block, 19, 18);
      send_beats(0, 16'h7777, block, 1, 0);
      dropped_model = 4;
      send_block(0);
      wait_cycles(4);
      check_register(8'h08, 32'd4, "FMT_DROPPED");
      check_register(8'h0c, 32'h01010102, "COPIES_HELD");
      if (unfinished[0] != 2) begin
        fail($sformatf("lane 0 saw %0d unfinished copies, expected 2", unfinished[0]));
      end
    end

    // a full lane holds the next block
    while (stored[1].size() + expected_copies[1].size() < COPY_SLOTS) begin
      send_block(1);
    end
    fork
      send_block(1);
      begin
        wait_cycles(60);
        if (stored[1].size() != COPY_SLOTS || expected_copies[1].size() != 1 || fmt_ready) begin
          fail("block for a full lane was not held");
        end
        forward(1, clean_verdict());
      end
    join
    wait_cycles(4);
    if (stored[1].size() != COPY_SLOTS) begin
      fail("held block did not follow the verdict");
    end
    wait_idle();

    // register beats share the down bus
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          send_block(2);
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          @(negedge clk);
          lane_request_valid = 1'b1;
          lane_request_lane = 2'(i);
          lane_request_write = i[0];
          lane_request_offset = 8'(4 * i + 4);
          lane_request_data = 32'hc0de0000 + i;
          while (!lane_request_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          lane_request_valid = 1'b0;
          wait_cycles(3);
          if (last_register[i] !== {i[0], 23'd0, 8'(4 * i + 4), 32'hc0de0000 + i}) begin
            fail($sformatf("register beat to lane %0d reads %h", i, last_register[i]));
          end
        end
      end
      begin
        int answers;
        answers = 0;
        repeat (80) begin
          @(posedge clk);
          for (int n = 0; n < 4; n++) begin
            if (lane_read_valid[n]) begin
              answers++;
              if (lane_read_data[32 * n +: 32] !== {8'(n), 16'd0, 8'(4 * n + 4)}) begin
                fail($sformatf("read data of lane %0d is %h", n, lane_read_data[32 * n +: 32]));
              end
            end
          end
        end
        if (answers != 2) begin
          fail($sformatf("%0d read answers, expected 2", answers));
        end
      end
    join

    // four verdicts in one cycle, headers in lane order within 4 cycles
    verdict_gate = 4'hf;
    for (int n = 0; n < 4; n++) begin
      forward(n, flagged_verdict());
    end
    wait_cycles(60);
    header_cycle.delete();
    verdict_cycles.delete();
    seen_headers.delete();
    verdict_gate = 4'h0;
    wait_cycles(12);
    if (verdict_cycles.size() != 4 || verdict_cycles[0] != verdict_cycles[3]) begin
      fail("the four verdicts were not taken in one cycle");
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (header_cycle.size() != 4 || seen_headers[n].head != 2'(n) || header_cycle[n] - verdict_cycles[0] != n + 1) begin
          fail($sformatf("header of lane %0d came %0d cycles after its verdict", n, header_cycle[n] - verdict_cycles[0]));
        end
      end
    end
    wait_idle();

    // four lanes forward at full rate without a stall
    expect_ready = 1'b1;
    for (int n = 0; n < 4; n++) begin
      while (stored[n].size() != 0) begin
        forward(n, clean_verdict());
      end
    end
    wait_idle();
    expect_ready = 1'b0;

    // buffer fills while the output stalls, then no-data headers follow in order
    @(negedge clk);
    rw_ready = 1'b0;
    for (int i = 0; i < 15; i++) begin
      for (int n = 0; n < 4; n++) begin
        send_block(n);
      end
    end
    wait_copies();
    for (int i = 0; i < 15; i++) begin
      for (int n = 0; n < 4; n++) begin
        forward(n, i % 5 == 4 ? clean_verdict() : flagged_verdict());
      end
    end
    wait_forwarded();
    read_register(8'h00, value);
    if (value[5:0] != 6'd44) begin
      fail($sformatf("RW_STATUS holds %0d blocks, expected 44", value[5:0]));
    end
    if (int'(value[24:16]) != expected_headers.size() - 1) begin
      fail($sformatf("RW_STATUS waiting %0d, expected %0d", value[24:16], expected_headers.size() - 1));
    end
    @(negedge clk);
    rw_ready = 1'b1;
    wait_idle();
    check_register(8'h04, 32'(overflow_model), "RW_OVERFLOW");

    // ring fills to the 264 bound
    @(negedge clk);
    rw_ready = 1'b0;
    for (int n = 0; n < 4; n++) begin
      while (stored[n].size() + expected_copies[n].size() < COPY_SLOTS) begin
        send_block(n);
      end
    end
    wait_copies();
    for (int i = 0; i < COPY_SLOTS; i++) begin
      for (int n = 0; n < 4; n++) begin
        forward(n, flagged_verdict());
      end
    end
    wait_forwarded();
    read_register(8'h00, value);
    copies = 0;
    for (int n = 0; n < 4; n++) begin
      copies += stored[n].size();
    end
    if (int'(value[24:16]) != 4 * COPY_SLOTS - 1 || copies != 0) begin
      fail($sformatf("waiting %0d with %0d copies held", value[24:16], copies));
    end
    accepted = 264 - int'(value[24:16]);
    for (int i = 0; i < accepted; i++) begin
      send_block(i % 4);
    end
    fork
      send_block(accepted % 4);
      begin
        wait_cycles(100);
        if (fmt_ready || expected_copies[accepted % 4].size() != 1) begin
          fail("block past the 264 bound was not held");
        end
        @(negedge clk);
        rw_ready = 1'b1;
      end
    join
    wait_copies();
    for (int n = 0; n < 4; n++) begin
      while (stored[n].size() != 0) begin
        forward(n, clean_verdict());
      end
    end
    wait_idle();

    // random stalls of the rewrite stream
    for (int i = 0; i < 10; i++) begin
      for (int n = 0; n < 4; n++) begin
        send_block(n);
      end
    end
    wait_copies();
    for (int i = 0; i < 10; i++) begin
      for (int n = 0; n < 4; n++) begin
        forward(n, $urandom_range(0, 2) == 0 ? clean_verdict() : flagged_verdict());
      end
    end
    fork
      begin
        repeat (3000) begin
          @(negedge clk);
          rw_ready = $urandom_range(0, 2) != 0;
        end
        rw_ready = 1'b1;
      end
      wait_forwarded();
    join
    wait_idle();

    // counters
    check_register(8'h04, 32'(overflow_model), "RW_OVERFLOW");
    check_register(8'h08, 32'(dropped_model), "FMT_DROPPED");
    check_register(8'h00, 32'd0, "RW_STATUS");
    check_register(8'h0c, 32'd0, "COPIES_HELD");
    for (int n = 0; n < 4; n++) begin
      check_register(8'(8'h40 + 8'h20 * n), 32'(verified_model[n]), $sformatf("VERIFIED %0d", n));
      check_register(8'(8'h44 + 8'h20 * n), 32'(flagged_model[n]), $sformatf("FLAGGED %0d", n));
      check_register(8'(8'h48 + 8'h20 * n), 32'(missed_model[n]), $sformatf("MISSED %0d", n));
      check_register(8'(8'h4c + 8'h20 * n), 32'(errored_model[n]), $sformatf("ERRORED %0d", n));
      check_register(8'(8'h50 + 8'h20 * n), 32'(burst_model[n]), $sformatf("BURST %0d", n));
    end
    @(negedge clk);
    top_read_address = 8'h54;
    #1;
    if (top_read_hit) begin
      fail("0x054 reads as mapped");
    end

    flagged_total = flagged_model[0] + flagged_model[1] + flagged_model[2] + flagged_model[3];
    overflow_total = overflow_model;

    // channel reset in the middle of a block and of the rewrite stream
    foreach (reset_beats[i]) begin
      block_t block;
      int     beats_taken;
      for (int n = 0; n < 4; n++) begin
        send_block(n);
      end
      wait_copies();
      for (int n = 0; n < 4; n++) begin
        forward(n, flagged_verdict());
      end
      block = make_block(16'h5a5a);
      beats_taken = fmt_beats;
      fork
        send_beats(1, 16'h5a5a, block, 16, 15);
        begin
          while (fmt_beats < beats_taken + reset_beats[i]) begin
            @(negedge clk);
          end
          channel_reset();
        end
      join
      wait_cycles(4);
      check_register(8'h08, 32'd1, "FMT_DROPPED after reset");
      check_register(8'h0c, 32'd0, "COPIES_HELD after reset");
      send_block(1);
      wait_copies();
      forward(1, flagged_verdict());
      wait_idle();
      check_register(8'h0c, 32'd0, "COPIES_HELD");
      check_register(8'h64, 32'd1, "FLAGGED 1");
      dropped_model = 1;
    end

    if (errors == 0 && expected_headers.size() == 0 && expected_data.size() == 0) begin
      $display("PASS top_datapath_tb, %0d cycles, %0d flagged, %0d no-data headers", cycle, flagged_total, overflow_total);
    end else begin
      $fatal(1, "FAIL top_datapath_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL top_datapath_tb, timeout");
  end

endmodule
