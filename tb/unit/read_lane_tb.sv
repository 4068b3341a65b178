`timescale 1ns / 1ps

module read_lane_tb;

  import reschen_pkg::*;

  localparam int PREAMBLE_GROUPS = 4;
  localparam int BLOCK_BITS = 1280;
  localparam int CURSOR = (TAPS - 1) / 2;

  // an equalized sample waits for the pairs that hold its later taps
  localparam int LOOKAHEAD_PAIRS = (CURSOR + 1) / 2;
  localparam int LANE_LATENCY = 40 + LOOKAHEAD_PAIRS;
  localparam int LATENCY_BOUND = LANE_LATENCY + 1;
  localparam logic [31:0] CURSOR_VALUE = 32'd64 << (8 * CURSOR);
  localparam int WATCHDOG = 400000;

  localparam logic [7:0] COEF_EVEN_LO = 8'h00;
  localparam logic [7:0] COEF_EVEN_HI = 8'h04;
  localparam logic [7:0] COEF_ODD_LO = 8'h08;
  localparam logic [7:0] COEF_ODD_HI = 8'h0C;
  localparam logic [7:0] THRESHOLD = 8'h10;
  localparam logic [7:0] DISTANCE = 8'h14;
  localparam logic [7:0] LANE_STATUS = 8'h18;
  localparam logic [7:0] UNMATCHED = 8'h1C;

  typedef logic [127:0][7:0] block_t;

  typedef struct {
    string       name;
    logic [63:0] words [16];
    int          errored;
    int          burst;
    bit          flagged;
    bit          missed;
    bit          retired;
    int          last_pair;
    int          delay;
    bit          forward_after_id;
  } expected_t;

  int failures = 0;
  int verdicts_seen = 0;
  int worst_latency = 0;
  int reads_inside_copy = 0;
  int base_latency = -1;

  function automatic void fail(string message);
    failures++;
    $display("FAIL at edge %0d: %s", edge_count, message);
  endfunction

  // clock and edge count
  logic clk = 1'b0;
  longint edge_count = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // device under test
  logic        rst_n = 1'b1;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_data = '0;
  logic        wc_valid = 1'b0;
  logic [1:0]  wc_kind = '0;
  logic [63:0] wc_data = '0;
  logic        vf_valid;
  logic        vf_ready = 1'b1;
  logic [1:0]  vf_kind;
  logic [31:0] vf_data;
  logic [3:0]  scan_out;
  bit          ready_noise = 1'b0;

  read_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .wc_valid  (wc_valid),
    .wc_kind   (wc_kind),
    .wc_data   (wc_data),
    .vf_valid  (vf_valid),
    .vf_ready  (vf_ready),
    .vf_kind   (vf_kind),
    .vf_data   (vf_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // 8b/10b encoder, abcdei fghj with a first
  function automatic logic [5:0] six_minus(input logic [4:0] x);
    logic [5:0] table_six [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table_six[x];
  endfunction

  function automatic logic [3:0] four_minus(input logic [2:0] y);
    logic [3:0] table_four [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    return table_four[y];
  endfunction

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // rd is 1 for positive running disparity
  function automatic logic [9:0] encode(input logic [7:0] value, input bit comma, inout bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    bit         alternate;
    if (comma) begin
      logic [9:0] group;
      group = rd ? 10'b1100000101 : 10'b0011111010;
      rd = !rd;
      return group;
    end
    x = value[4:0];
    y = value[7:5];
    six = six_minus(x);
    if (rd && (ones({4'd0, six}) != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    if (ones({4'd0, six}) > 3) begin
      rd = 1'b1;
    end else if (ones({4'd0, six}) < 3) begin
      rd = 1'b0;
    end
    alternate = (y == 3'd7) && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)));
    four = alternate ? 4'b0111 : four_minus(y);
    if (rd && (ones({6'd0, four}) != 2 || four == 4'b1100)) begin
      four = ~four;
    end
    if (ones({6'd0, four}) > 2) begin
      rd = 1'b1;
    end else if (ones({6'd0, four}) < 2) begin
      rd = 1'b0;
    end
    return {six, four};
  endfunction

  // track building
  bit track_bits [$];
  bit track_rd;

  task automatic add_group(input logic [7:0] value, input bit comma);
    logic [9:0] group;
    group = encode(value, comma, track_rd);
    for (int i = 9; i >= 0; i--) begin
      track_bits.push_back(group[i]);
    end
  endtask

  task automatic start_track();
    track_bits.delete();
    track_rd = 1'b0;
    for (int i = 0; i < PREAMBLE_GROUPS; i++) begin
      add_group(8'hB5, 1'b0);
    end
  endtask

  task automatic add_postamble(input int pairs);
    for (int i = 0; i < 2 * pairs; i++) begin
      track_bits.push_back(!i[0]);
    end
  endtask

  // the block goes on tape as given, with or without its comma
  task automatic add_block(input block_t bytes, input bit comma, input int length);
    for (int i = 0; i < length; i++) begin
      add_group(bytes[i], comma && (i == 0));
    end
  endtask

  function automatic block_t make_block(input logic [15:0] id, input int seed);
    block_t bytes;
    int     state = seed;
    bytes[0] = 8'hBC;
    bytes[1] = id[7:0];
    bytes[2] = id[15:8];
    for (int i = 3; i < 128; i++) begin
      state = state * 1103515245 + 12345;
      bytes[i] = 8'(state >>> 16);
    end
    return bytes;
  endfunction

  function automatic expected_t expect_block(string name, block_t bytes, int errored, int burst, bit flagged, bit missed, bit retired, int last_pair);
    expected_t record;
    record.name = name;
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 8; b++) begin
        record.words[w][8*b +: 8] = bytes[8*w + b];
      end
    end
    record.errored = errored;
    record.burst = burst;
    record.flagged = flagged;
    record.missed = missed;
    record.retired = retired;
    record.last_pair = last_pair;
    record.delay = 0;
    record.forward_after_id = !retired;
    return record;
  endfunction

  // sample driver, precoded, at most one empty cycle in 16
  longint pair_edge [$];
  bit     random_gaps = 1'b1;

  // forced_gaps lists pairs of the track that are followed by an empty cycle
  task automatic drive_track(input bit bits [$], input int forced_gaps [$]);
    bit previous [2];
    int until_gap;
    previous[0] = 1'b0;
    previous[1] = 1'b0;
    until_gap = random_gaps ? $urandom_range(16, 40) : -1;
    for (int n = 0; n < bits.size() / 2; n++) begin
      logic [5:0] sample [2];
      for (int phase = 0; phase < 2; phase++) begin
        bit precoded;
        precoded = bits[2*n + phase] ^ previous[phase];
        sample[phase] = 6'(16 * (int'(precoded) - int'(previous[phase])));
        previous[phase] = precoded;
      end
      if (until_gap == 0) begin
        @(posedge clk);
        adc_valid <= 1'b0;
        until_gap = random_gaps ? $urandom_range(16, 40) : -1;
      end
      @(posedge clk);
      adc_valid <= 1'b1;
      adc_data <= {sample[1], sample[0]};
      pair_edge.push_back(edge_count);
      until_gap--;
      foreach (forced_gaps[i]) begin
        if (forced_gaps[i] == n) begin
          until_gap = 0;
        end
      end
    end
    @(posedge clk);
    adc_valid <= 1'b0;
    adc_data <= '0;
    repeat (60) @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (edge_count < target) begin
      @(posedge clk);
    end
  endtask

  // down bus
  task automatic send_copy(input block_t bytes);
    for (int w = 0; w < 16; w++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++) begin
        word[8*b +: 8] = bytes[8*w + b];
      end
      @(posedge clk);
      wc_valid <= 1'b1;
      wc_kind <= (w == 0) ? WC_COPY_FIRST : ((w == 15) ? WC_COPY_LAST : WC_COPY);
      wc_data <= word;
    end
    @(posedge clk);
    wc_valid <= 1'b0;
  endtask

  logic [31:0] read_values [$];

  task automatic write_register(input logic [7:0] offset, input logic [31:0] value);
    @(posedge clk);
    wc_valid <= 1'b1;
    wc_kind <= WC_REGISTER;
    wc_data <= {1'b1, 23'd0, offset, value};
    @(posedge clk);
    wc_valid <= 1'b0;
  endtask

  task automatic read_register(input logic [7:0] offset, output logic [31:0] value);
    int waited = 0;
    @(posedge clk);
    wc_valid <= 1'b1;
    wc_kind <= WC_REGISTER;
    wc_data <= {1'b0, 23'd0, offset, 32'hDEAD_BEEF};
    @(posedge clk);
    wc_valid <= 1'b0;
    while (read_values.size() == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (read_values.size() == 0) begin
      fail($sformatf("no read data for offset 0x%02h", offset));
      value = 'x;
    end else begin
      value = read_values.pop_front();
    end
  endtask

  // empty cycles that delay a block's verdict, counted over the pairs after its last one
  function automatic int gap_after(input int last_pair);
    return int'(pair_edge[last_pair + LOOKAHEAD_PAIRS] - pair_edge[last_pair]) - LOOKAHEAD_PAIRS;
  endfunction

  // edge at which the verdict of a block ending in last_pair is first shown
  task automatic wait_verdict_known(input int last_pair);
    while (pair_edge.size() <= last_pair + LOOKAHEAD_PAIRS || base_latency < 0) begin
      @(posedge clk);
    end
  endtask

  function automatic longint verdict_edge(input int last_pair);
    return pair_edge[last_pair] + 1 + base_latency + gap_after(last_pair);
  endfunction

  // a read whose data is ready in the cycle that the verdict leaves the comparison
  task automatic read_before_verdict(input int last_pair);
    logic [31:0] value;
    wait_verdict_known(last_pair);
    wait_until(verdict_edge(last_pair) - 5);
    read_register(THRESHOLD, value);
    if (value !== 32'h0000_0408) begin
      fail($sformatf("THRESHOLD reads 0x%08h", value));
    end
  endtask

  task automatic check_register(input logic [7:0] offset, input logic [31:0] expected);
    logic [31:0] value;
    read_register(offset, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", offset, value, expected));
    end
  endtask

  // up-bus monitor
  expected_t   expected [$];
  logic [31:0] copy_beats [$];

  // the head copy times out when its age exceeds distance plus 21 ticks, and its forwarding starts at once
  bit timeout_checked = 1'b0;

  // block events at the comparison
  bit     past_id = 1'b0;
  longint first_start_edge = -1;
  int     start_count = 0;
  int     start_ages [$];
  int     track_ends = 0;
  int     end_reached;
  bit     end_assigned;

  function automatic int head_age();
    return int'(12'(dut.u_store.tick - dut.u_store.write_time[dut.u_store.head_slot[5:0]]));
  endfunction

  always @(posedge clk) begin
    if (dut.byte_valid && dut.byte_first) begin
      past_id = 1'b0;
      start_ages.push_back(head_age());
      start_count++;
      if (first_start_edge < 0) begin
        first_start_edge = edge_count;
      end
    end
    if (dut.byte_valid && dut.byte_id) begin
      past_id = 1'b1;
    end
    if (dut.block_end && !dut.byte_valid) begin
      track_ends++;
      end_reached = int'(dut.block_reached);
      end_assigned = dut.u_store.assigned;
    end
  end

  // a refused beat is shown again before any other, and nothing is shown in reset
  bit          refused = 1'b0;
  logic [1:0]  refused_kind;
  logic [31:0] refused_data;

  always @(posedge clk) begin
    if (!dut.lane_rst_n) begin
      refused = 1'b0;
      copy_beats.delete();
      read_values.delete();
      if (vf_valid) begin
        fail("vf_valid high in reset");
      end
    end else if (vf_valid) begin
      if (refused && (vf_kind !== refused_kind || vf_data !== refused_data)) begin
        fail($sformatf("beat of kind %0d refused, then kind %0d shown", refused_kind, vf_kind));
      end
      refused = !vf_ready;
      refused_kind = vf_kind;
      refused_data = vf_data;
    end
  end

  always @(posedge clk) begin
    if (vf_valid && vf_ready) begin
      case (vf_kind)
        VF_COPY: begin
          if (copy_beats.size() == 0 && expected.size() != 0 && expected[0].name == "F") begin
            timeout_checked = 1'b1;
            if (12'(dut.u_store.tick - dut.u_store.write_time[13]) != 12'd52) begin
              fail($sformatf("F forwarded at age %0d ticks, expected 52", 12'(dut.u_store.tick - dut.u_store.write_time[13])));
            end
          end
          // the forwarding of a copy waits for byte 2 of its block
          if (copy_beats.size() == 0 && expected.size() != 0 && expected[0].forward_after_id && !past_id) begin
            fail($sformatf("%s forwarded before byte 2 of its block", expected[0].name));
          end
          copy_beats.push_back(vf_data);
        end
        VF_READ_DATA: begin
          read_values.push_back(vf_data);
          if (copy_beats.size() != 0) begin
            reads_inside_copy++;
          end
        end
        VF_VERDICT: begin
          check_verdict(vf_data);
        end
        default: begin
          fail($sformatf("beat of kind %0d", vf_kind));
        end
      endcase
    end
  end

  task automatic check_verdict(input logic [31:0] beat);
    expected_t record;
    longint    latency;
    verdicts_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected verdict 0x%08h", beat));
      copy_beats.delete();
      return;
    end
    record = expected.pop_front();
    if (copy_beats.size() != 32) begin
      fail($sformatf("%s: %0d copy beats before the verdict", record.name, copy_beats.size()));
    end else begin
      for (int w = 0; w < 16; w++) begin
        if ({copy_beats[2*w + 1], copy_beats[2*w]} !== record.words[w]) begin
          fail($sformatf("%s: forwarded word %0d is 0x%016h, expected 0x%016h", record.name, w,
                         {copy_beats[2*w + 1], copy_beats[2*w]}, record.words[w]));
        end
      end
    end
    copy_beats.delete();
    if (beat[7:0] != 8'(record.errored) || beat[15:8] != 8'(record.burst) || beat[16] != record.flagged
        || beat[17] != record.missed || beat[18] != record.retired || beat[31:19] != '0) begin
      fail($sformatf("%s: verdict errored %0d burst %0d flagged %0d missed %0d retired %0d, expected %0d %0d %0d %0d %0d",
                     record.name, beat[7:0], beat[15:8], beat[16], beat[17], beat[18],
                     record.errored, record.burst, record.flagged, record.missed, record.retired));
    end
    if (record.last_pair >= 0) begin
      int gap;
      latency = edge_count - 1 - pair_edge[record.last_pair];
      gap = gap_after(record.last_pair);
      $display("%s: verdict 0x%05h, latency %0d cycles with %0d empty cycles after the last pair and %0d refused",
               record.name, beat[18:0], latency, gap, record.delay);
      if (latency - record.delay > worst_latency) begin
        worst_latency = int'(latency) - record.delay;
      end
      if (latency - record.delay > LATENCY_BOUND) begin
        fail($sformatf("%s: verdict latency %0d exceeds %0d", record.name, latency - record.delay, LATENCY_BOUND));
      end
      // every block of a lane sees the same pipeline, so a later verdict that is late was held back
      if (base_latency < 0) begin
        base_latency = int'(latency) - gap - record.delay;
        if (base_latency != LANE_LATENCY) begin
          fail($sformatf("%s: lane latency %0d, expected %0d", record.name, base_latency, LANE_LATENCY));
        end
      end else if (latency != base_latency + gap + record.delay) begin
        fail($sformatf("%s: verdict latency %0d, expected %0d", record.name, latency, base_latency + gap + record.delay));
      end
    end else begin
      $display("%s: verdict 0x%05h", record.name, beat[18:0]);
    end
  endtask

  // random refusals on the up bus where enabled, and refusals at the edges from refuse_first to refuse_last
  longint refuse_first = -1;
  longint refuse_last = -1;

  always @(posedge clk) begin
    if (edge_count + 1 >= refuse_first && edge_count + 1 <= refuse_last) begin
      vf_ready <= 1'b0;
    end else begin
      vf_ready <= ready_noise ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  function automatic int last_pair_of(input int pairs_before, input int bits_before, input int block_number);
    return pairs_before + (bits_before + BLOCK_BITS * (block_number + 1) - 1) / 2;
  endfunction

  task automatic wait_expected(input int limit);
    int waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d verdicts missing, next %s", expected.size(), expected[0].name));
      expected.delete();
    end
  endtask

  block_t a_block;
  block_t b_block;
  block_t c_block;
  block_t d_block;
  block_t e_block;
  block_t t_block;
  block_t u_block;
  block_t x_block;
  block_t f_block;
  block_t g_block;
  block_t q_block;
  block_t r_block;
  block_t v_block;
  block_t w_block;
  block_t y_block;
  block_t z_block;
  int     opening_bits;
  block_t tape;
  int     pairs_before;
  longint start_edge;
  int     preamble_bits;
  logic [31:0] value;
  expected_t   entry;

  block_t h1_block;
  block_t h2_block;
  block_t h3_block;
  block_t m_block;
  block_t n_block;
  block_t k1_block;
  block_t k2_block;
  block_t k3_block;
  block_t l_block;
  bit     track_four [$];
  bit     track_five [$];
  int     h1_last;
  int     h2_last;
  int     start_delay;
  int     first_age;
  int     ends_before;

  // refuses the up bus around the edge at which a verdict is first shown
  task automatic refuse_verdict(input int last_pair, input int lead, input int trail);
    wait_verdict_known(last_pair);
    refuse_first = verdict_edge(last_pair) - lead;
    refuse_last = verdict_edge(last_pair) + trail;
  endtask

  // the track's first block starts at the comparison in the middle of the tick at which the newest copy
  // reaches the given age, and the age seen at that start is returned
  task automatic drive_aligned(input bit bits [$], input int age, output int seen);
    int     written;
    int     ticks;
    longint target;
    int     starts;
    repeat (4) @(posedge clk);
    written = int'(dut.u_store.write_time[6'(dut.u_store.tail_slot - 1'b1)]);
    ticks = int'(12'(written + age - int'(dut.u_store.tick)));
    target = edge_count + 64 * ticks + 32 - longint'(dut.u_store.prescale);
    wait_until(target - start_delay - (preamble_bits + 9) / 2);
    starts = start_count;
    drive_track(bits, '{});
    seen = (start_count > starts) ? start_ages[starts] : -1;
  endtask

  // track 4: H1, then a postamble of eight pairs whose first group the flywheel takes as byte 0 of a block
  // while H2 is due. That block ends at the track end before byte 2 and is dropped. Track 5 holds H2,
  // which is verified, and H3, which the track end cuts after byte 59. The up bus refuses the verdict beats
  // of H1 and H2, and a read is answered next to H2's.
  task automatic phantom_tracks();
    send_copy(h1_block);
    send_copy(h2_block);
    start_edge = edge_count;
    start_track();
    add_block(h1_block, 1'b1, 128);
    add_postamble(8);
    track_four = track_bits;
    start_track();
    add_block(h2_block, 1'b1, 128);
    add_block(h3_block, 1'b1, 60);
    add_postamble(2);
    track_five = track_bits;
    pairs_before = pair_edge.size();
    h1_last = last_pair_of(pairs_before, preamble_bits, 0);
    h2_last = last_pair_of(pairs_before + track_four.size() / 2, preamble_bits, 0);
    entry = expect_block("H1", h1_block, 0, 0, 1'b0, 1'b0, 1'b0, h1_last);
    entry.delay = 4;
    expected.push_back(entry);
    entry = expect_block("H2", h2_block, 0, 0, 1'b0, 1'b0, 1'b0, h2_last);
    entry.delay = 2;
    expected.push_back(entry);
    expected.push_back(expect_block("H3", h3_block, 68, 68, 1'b1, 1'b0, 1'b0, -1));
    ends_before = track_ends;
    fork
      begin
        wait_until(start_edge + 64 * 14);
        send_copy(h3_block);
        refuse_verdict(h1_last, 1, 2);
        refuse_verdict(h2_last, 0, 0);
        read_before_verdict(h2_last);
      end
      begin
        wait_until(start_edge + 1330);
        drive_track(track_four, '{});
        if (track_ends != ends_before + 1 || end_reached != 1 || !end_assigned) begin
          fail($sformatf("track 4 ended %0d blocks, the last after %0d bytes, assigned %0d", track_ends - ends_before,
                         end_reached, end_assigned));
        end
        if (copy_beats.size() != 0 || expected.size() != 2) begin
          fail($sformatf("after track 4, %0d copy beats and %0d verdicts outstanding", copy_beats.size(), expected.size()));
        end
        check_register(LANE_STATUS, {17'd0, 7'd2, 8'd0});
        check_register(UNMATCHED, 32'd1);
        wait_until(start_edge + 2400);
        drive_track(track_five, '{});
      end
    join
    wait_expected(2000);
    check_register(LANE_STATUS, 32'd0);
    check_register(UNMATCHED, 32'd1);
  endtask

  // tracks 6 and 7: the head copy is due from an age of exactly D - 10 ticks. M's block, with a damaged id,
  // starts when M is 20 ticks old and is verified against M. N's block, damaged alike, starts when N is
  // 19 ticks old and is unmatched, and N's intact block that follows is verified.
  task automatic due_tracks();
    random_gaps = 1'b0;
    send_copy(m_block);
    start_track();
    tape = m_block;
    tape[1] = 8'hEE;
    tape[2] = 8'hEE;
    add_block(tape, 1'b1, 128);
    add_postamble(2);
    pairs_before = pair_edge.size();
    expected.push_back(expect_block("M", m_block, 2, 2, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, preamble_bits, 0)));
    drive_aligned(track_bits, 20, first_age);
    if (first_age != 20) begin
      fail($sformatf("M's block started at age %0d, expected 20", first_age));
    end
    wait_expected(2000);
    check_register(UNMATCHED, 32'd1);

    send_copy(n_block);
    start_track();
    tape = n_block;
    tape[1] = 8'hEE;
    tape[2] = 8'hEE;
    add_block(tape, 1'b1, 128);
    add_block(n_block, 1'b1, 128);
    add_postamble(2);
    pairs_before = pair_edge.size();
    expected.push_back(expect_block("N", n_block, 0, 0, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, preamble_bits, 1)));
    drive_aligned(track_bits, 19, first_age);
    if (first_age != 19) begin
      fail($sformatf("N's block started at age %0d, expected 19", first_age));
    end
    wait_expected(2000);
    check_register(UNMATCHED, 32'd2);
    check_register(LANE_STATUS, 32'd0);
    random_gaps = 1'b1;
  endtask

  // track 8: K1 is verified, and a channel reset during the forwarding of K2 clears the lane. K3's block,
  // found after the reset, matches no copy. A register is read in the first cycle after the reset.
  task automatic reset_track();
    send_copy(k1_block);
    send_copy(k2_block);
    send_copy(k3_block);
    start_edge = edge_count;
    start_track();
    add_block(k1_block, 1'b1, 128);
    add_block(k2_block, 1'b1, 128);
    add_block(k3_block, 1'b1, 128);
    add_postamble(2);
    pairs_before = pair_edge.size();
    expected.push_back(expect_block("K1", k1_block, 0, 0, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, preamble_bits, 0)));
    fork
      begin
        wait_until(start_edge + 1330);
        drive_track(track_bits, '{});
      end
      begin
        while (expected.size() != 0 || copy_beats.size() < 8) begin
          @(posedge clk);
        end
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        // driven on the falling edge, so the beat meets the first rising edge out of reset
        @(negedge clk);
        while (!dut.lane_rst_n) begin
          @(negedge clk);
        end
        wc_valid <= 1'b1;
        wc_kind <= WC_REGISTER;
        wc_data <= {1'b0, 23'd0, DISTANCE, 32'hDEAD_BEEF};
        @(negedge clk);
        wc_valid <= 1'b0;
        if (!dut.down_valid || dut.down_kind != WC_REGISTER) begin
          fail("read beat not taken in the first cycle after the reset");
        end
        repeat (20) @(posedge clk);
        if (read_values.size() != 1 || read_values[0] !== 32'd40) begin
          fail($sformatf("%0d reads after the reset, first 0x%08h, expected the DISTANCE reset value", read_values.size(), read_values[0]));
        end
        read_values.delete();
      end
    join
    check_register(UNMATCHED, 32'd1);
    check_register(LANE_STATUS, 32'd0);
    check_register(THRESHOLD, 32'h0000_0408);
    check_register(COEF_EVEN_LO, CURSOR_VALUE);
    if (copy_beats.size() != 0) begin
      fail($sformatf("%0d copy beats after the reset", copy_beats.size()));
    end
  endtask

  // track 9: L is verified at the reset distance of 40 ticks
  task automatic reset_distance_track();
    send_copy(l_block);
    start_edge = edge_count;
    start_track();
    add_block(l_block, 1'b1, 128);
    add_postamble(2);
    pairs_before = pair_edge.size();
    expected.push_back(expect_block("L", l_block, 0, 0, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, preamble_bits, 0)));
    wait_until(start_edge + 64 * 31);
    drive_track(track_bits, '{});
    wait_expected(2000);
    check_register(UNMATCHED, 32'd1);
    check_register(LANE_STATUS, 32'd0);
  endtask

  initial begin
    preamble_bits = 10 * PREAMBLE_GROUPS;
    a_block = make_block(16'h0A01, 1);
    b_block = make_block(16'h0A02, 2);
    c_block = make_block(16'h0A03, 3);
    d_block = make_block(16'h0A04, 4);
    e_block = make_block(16'h0A05, 5);
    t_block = make_block(16'h0B01, 6);
    u_block = make_block(16'h0B02, 7);
    x_block = make_block(16'h7777, 8);
    f_block = make_block(16'h0C01, 9);
    g_block = make_block(16'h0C02, 10);
    q_block = make_block(16'h0D01, 11);
    r_block = make_block(16'h0D02, 12);
    v_block = make_block(16'h0D03, 13);
    w_block = make_block(16'h0D04, 14);
    y_block = make_block(16'h0D05, 15);
    z_block = make_block(16'h0D06, 16);
    h1_block = make_block(16'h0E01, 17);
    h2_block = make_block(16'h0E02, 18);
    h3_block = make_block(16'h0E03, 19);
    m_block = make_block(16'h0F01, 20);
    n_block = make_block(16'h0F02, 21);
    k1_block = make_block(16'h1001, 22);
    k2_block = make_block(16'h1002, 23);
    k3_block = make_block(16'h1003, 24);
    l_block = make_block(16'h1004, 25);

    // reset asserted while the clock runs
    repeat (5) @(posedge clk);
    rst_n <= 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // register reset values and write-read
    check_register(COEF_EVEN_LO, CURSOR_VALUE);
    check_register(COEF_EVEN_HI, 32'h0000_0000);
    check_register(COEF_ODD_LO, CURSOR_VALUE);
    check_register(COEF_ODD_HI, 32'h0000_0000);
    check_register(THRESHOLD, 32'h0000_0408);
    check_register(DISTANCE, 32'd40);
    check_register(LANE_STATUS, 32'd0);
    check_register(UNMATCHED, 32'd0);
    write_register(COEF_EVEN_HI, 32'hFFFF_FFFF);
    check_register(COEF_EVEN_HI, (TAPS > 4) ? (32'hFFFF_FFFF >> (8 * (8 - TAPS))) : 32'h0);
    write_register(COEF_EVEN_HI, 32'h0);
    write_register(THRESHOLD, 32'hFFFF_0408);
    check_register(THRESHOLD, 32'h0000_0408);
    write_register(DISTANCE, 32'hFFFF_F01E);
    check_register(DISTANCE, 32'd30);
    check_register(8'h20, 32'h0);

    // track 1: A clean, B with a burst of 5 and one more error, C lost (no comma, bad id), D skipped, E read.
    // Copies arrive one block time apart and the track runs about 23 ticks behind them, so each head copy is
    // due at its block start (distance 30, due from age 20).
    start_track();
    add_block(a_block, 1'b1, 128);
    tape = b_block;
    for (int i = 20; i < 25; i++) begin
      tape[i] = ~tape[i];
    end
    tape[100] = tape[100] ^ 8'h01;
    add_block(tape, 1'b1, 128);
    tape = c_block;
    tape[0] = 8'h55;
    tape[1] = 8'hFF;
    tape[2] = 8'hFF;
    add_block(tape, 1'b0, 128);
    add_block(e_block, 1'b1, 128);
    add_postamble(2);
    pairs_before = pair_edge.size();
    expected.push_back(expect_block("A", a_block, 0, 0, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, preamble_bits, 0)));
    expected.push_back(expect_block("B", b_block, 6, 5, 1'b1, 1'b0, 1'b0, last_pair_of(pairs_before, preamble_bits, 1)));
    expected.push_back(expect_block("C", c_block, 0, 0, 1'b1, 1'b1, 1'b0, last_pair_of(pairs_before, preamble_bits, 2)));
    expected.push_back(expect_block("D", d_block, 0, 0, 1'b1, 1'b1, 1'b1, -1));
    expected.push_back(expect_block("E", e_block, 0, 0, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, preamble_bits, 3)));
    start_edge = edge_count;
    fork
      begin
        send_copy(a_block);
        wait_until(start_edge + 640);
        send_copy(b_block);
        wait_until(start_edge + 1280);
        send_copy(c_block);
        for (int i = 0; i < 8; i++) begin
          wait_until(start_edge + 1460 + 20 * i);
          check_register(THRESHOLD, 32'h0000_0408);
        end
        wait_until(start_edge + 1920);
        send_copy(d_block);
        wait_until(start_edge + 2560);
        send_copy(e_block);
        read_before_verdict(last_pair_of(pairs_before, preamble_bits, 1));
        read_before_verdict(last_pair_of(pairs_before, preamble_bits, 3));
      end
      begin
        wait_until(start_edge + 1430);
        drive_track(track_bits, '{last_pair_of(0, preamble_bits, 1), last_pair_of(0, preamble_bits, 3)});
      end
    join
    wait_expected(2000);
    check_register(LANE_STATUS, 32'd0);
    check_register(UNMATCHED, 32'd0);
    start_delay = int'(first_start_edge - pair_edge[(preamble_bits + 9) / 2]);

    // track 2: T cut short at byte 40 by U's comma, U whose burst passes the threshold at its last byte,
    // then X with no copy
    send_copy(t_block);
    send_copy(u_block);
    check_register(LANE_STATUS, {17'd0, 7'd2, 8'd0});
    start_track();
    add_block(t_block, 1'b1, 40);
    tape = u_block;
    for (int i = 123; i < 128; i++) begin
      tape[i] = tape[i] ^ 8'h80;
    end
    add_block(tape, 1'b1, 128);
    add_block(x_block, 1'b1, 128);
    add_postamble(2);
    pairs_before = pair_edge.size();
    expected.push_back(expect_block("T", t_block, 88, 88, 1'b1, 1'b0, 1'b0, -1));
    expected.push_back(expect_block("U", u_block, 5, 5, 1'b1, 1'b0, 1'b0, pairs_before + (preamble_bits + 400 + BLOCK_BITS - 1) / 2));
    repeat (1500) @(posedge clk);
    drive_track(track_bits, '{});
    wait_expected(2000);
    check_register(UNMATCHED, 32'd1);
    check_register(LANE_STATUS, 32'd0);

    // track 3: Q cut after byte 1, a stray bit that moves the later groups to the other phase of the pair,
    // R, V with its id but no comma, Z matching the third copy so W and Y retire
    send_copy(q_block);
    send_copy(r_block);
    send_copy(v_block);
    send_copy(w_block);
    send_copy(y_block);
    send_copy(z_block);
    start_track();
    add_block(q_block, 1'b1, 2);
    track_bits.push_back(1'b0);
    add_block(r_block, 1'b1, 128);
    add_block(v_block, 1'b0, 128);
    add_block(z_block, 1'b1, 128);
    add_postamble(2);
    track_bits.push_back(1'b1);
    pairs_before = pair_edge.size();
    opening_bits = preamble_bits + 21;
    // Q is forwarded once R's comma has ended it
    entry = expect_block("Q", q_block, 126, 126, 1'b1, 1'b0, 1'b0, -1);
    entry.forward_after_id = 1'b0;
    expected.push_back(entry);
    expected.push_back(expect_block("R", r_block, 0, 0, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, opening_bits, 0)));
    expected.push_back(expect_block("V", v_block, 1, 1, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, opening_bits, 1)));
    expected.push_back(expect_block("W", w_block, 0, 0, 1'b1, 1'b1, 1'b1, -1));
    expected.push_back(expect_block("Y", y_block, 0, 0, 1'b1, 1'b1, 1'b1, -1));
    expected.push_back(expect_block("Z", z_block, 0, 0, 1'b0, 1'b0, 1'b0, last_pair_of(pairs_before, opening_bits, 2)));
    repeat (1500) @(posedge clk);
    drive_track(track_bits, '{});
    wait_expected(2000);
    check_register(UNMATCHED, 32'd1);
    check_register(LANE_STATUS, 32'd0);

    // time-out of F and G with no track, up bus refusing at random
    ready_noise = 1'b1;
    send_copy(f_block);
    send_copy(g_block);
    check_register(LANE_STATUS, {17'd0, 7'd2, 8'd0});
    expected.push_back(expect_block("F", f_block, 0, 0, 1'b1, 1'b1, 1'b1, -1));
    expected.push_back(expect_block("G", g_block, 0, 0, 1'b1, 1'b1, 1'b1, -1));
    repeat (64 * 50) @(posedge clk);
    if (verdicts_seen != 13) begin
      fail($sformatf("%0d verdicts before the time-out, expected 13", verdicts_seen));
    end
    wait_expected(64 * 10);
    if (!timeout_checked) begin
      fail("time-out not checked");
    end
    ready_noise = 1'b0;
    check_register(LANE_STATUS, 32'd0);

    phantom_tracks();
    due_tracks();
    reset_track();
    reset_distance_track();

    repeat (20) @(posedge clk);
    if (copy_beats.size() != 0) begin
      fail($sformatf("%0d copy beats without a verdict", copy_beats.size()));
    end
    $display("verdicts %0d, worst latency %0d cycles, %0d read data beats between copy beats", verdicts_seen, worst_latency, reads_inside_copy);
    if (reads_inside_copy == 0) begin
      fail("no read data beat was sent inside a copy");
    end
    if (failures == 0) begin
      $display("PASS read_lane_tb");
    end else begin
      $display("FAIL read_lane_tb, %0d failures", failures);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL read_lane_tb, watchdog");
    $finish;
  end

endmodule
