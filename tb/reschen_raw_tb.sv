`timescale 1ns/1ps

package write_channel_pkg;

  // 5b/6b groups abcdei at negative running disparity
  function automatic logic [5:0] group_6b(input logic [4:0] value);
    case (value)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b groups fghj at negative running disparity
  function automatic logic [3:0] group_4b(input logic [2:0] value, input logic [4:0] low, input logic positive);
    case (value)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: begin
        // alternate D.x.7 avoids a run of five inside the group pair
        if (!positive && (low == 5'd17 || low == 5'd18 || low == 5'd20))
          return 4'b0111;
        if (positive && (low == 5'd11 || low == 5'd13 || low == 5'd14))
          return 4'b0111;
        return 4'b1110;
      end
    endcase
  endfunction

  // one code group abcdeifghj, a in bit 9; control encodes K28.5 only
  function automatic logic [9:0] encode_8b10b(input logic [7:0] value, input logic control, inout logic positive);
    logic [5:0] six;
    logic [3:0] four;

    six = control ? 6'b001111 : group_6b(value[4:0]);
    if ($countones(six) == 3) begin
      if (!control && value[4:0] == 5'd7 && positive)
        six = 6'b000111;
    end else begin
      if (positive)
        six = ~six;
      positive = ~positive;
    end

    four = control ? 4'b0101 : group_4b(value[7:5], value[4:0], positive);
    if ($countones(four) == 2) begin
      if (positive && (control || value[7:5] == 3'd3))
        four = ~four;
    end else begin
      if (positive)
        four = ~four;
      positive = ~positive;
    end

    return {six, four};
  endfunction

  // Kx.7 control groups are balanced, so the running disparity is kept. The malformed group, the positive
  // K28 six bits with the primary x.7 four bits, is no code group and leaves the disparity positive.
  function automatic logic [9:0] control_group(input logic [4:0] low, input logic malformed, inout logic positive);
    logic [5:0] six;
    if (malformed) begin
      positive = 1'b1;
      return 10'b110000_1110;
    end
    six = low == 5'd28 ? 6'b001111 : group_6b(low);
    return positive ? {~six, 4'b0111} : {six, 4'b1000};
  endfunction

  // ideal 1 - D^2 read sample of a precoded bit, p(k) = c(k) xor p(k-2)
  function automatic int precoded_sample(input logic coded, inout logic [1:0] history);
    logic precoded;
    int sample;

    precoded = coded ^ history[1];
    sample = 16 * (int'(precoded) - int'(history[1]));
    history = {history[0], precoded};
    return sample;
  endfunction

endpackage

module reschen_raw_tb;

  import write_channel_pkg::*;

  localparam int LANES = 4;
  localparam int CASE_CYCLES = 1 << 20;
  localparam int CASE_BEATS = 1 << 17;
  localparam int CASE_HEADERS = 1 << 15;
  localparam int CASE_WORDS = 1 << 19;
  localparam int CASE_REGISTERS = 1024;
  localparam int LATENCY_BOUND = 50;
  // total of the specification's verify latency budget
  localparam int LATENCY_BUDGET = 48;
  localparam int SWEEP_BLOCKS = 16;
  localparam int SWEEP_FIRST = 25;
  localparam int SWEEP_OFFSETS = 6;
  localparam int SWEEP_STAGGER = 157;
  localparam int ARRIVAL_TRIALS = 6;
  localparam int ARRIVAL_FIRST = 38;
  localparam int ARRIVAL_STAGGER = 157;
  localparam int ARRIVAL_DISTANCE = 4;
  localparam int TICK_CYCLES = 64;
  localparam int FORWARD_CYCLES = 99;
  localparam int RETIRE_COPIES = 36;
  localparam int LONE_GAP = 8;
  localparam int LOCKSTEP_BLOCKS = 6;
  localparam int LOCKSTEP_FIRST = 25;
  localparam int STALL_BLOCKS = 40;
  localparam int STALL_FEWEST = 6;
  localparam int STALL_MOST = 32;
  localparam int AHB_WAIT_LIMIT = 256;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 3.1;
  localparam real HCLK_DRIVE = 2.0;

  // block kinds on tape
  localparam int CLEAN = 0;
  localparam int CORRUPT = 1;
  localparam int MISSED = 2;
  localparam int TAIL = 3;

  // top registers
  localparam logic [11:0] RW_STATUS = 12'h000;
  localparam logic [11:0] RW_OVERFLOW = 12'h004;
  localparam logic [11:0] FMT_DROPPED = 12'h008;
  localparam logic [11:0] COPIES_HELD = 12'h00C;

  // lane register offsets
  localparam int COEF_EVEN_LO = 'h00;
  localparam int COEF_EVEN_HI = 'h04;
  localparam int COEF_ODD_LO = 'h08;
  localparam int COEF_ODD_HI = 'h0C;
  localparam int THRESHOLD = 'h10;
  localparam int DISTANCE = 'h14;
  localparam int LANE_STATUS = 'h18;
  localparam int UNMATCHED = 'h1C;

  // design ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic [3:0] adc_valid;
  logic [11:0] adc_data [LANES];
  logic fmt_valid;
  logic fmt_ready;
  logic [63:0] fmt_data;
  logic [15:0] fmt_id;
  logic [1:0] fmt_head;
  logic fmt_last;
  logic rw_valid;
  logic rw_ready;
  logic [63:0] rw_data;
  logic [15:0] rw_id;
  logic [1:0] rw_head;
  logic rw_header;
  logic rw_last;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [19:0] scan_out;
  logic test_mode;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // Design inputs are written by module processes alone. Class methods set requested and trigger inputs_changed,
  // because Verilator updates design logic that reads a variable written inside a method only at the next clock
  // edge. A module task called from a method is inlined into it and has the same fault.
  typedef struct packed {
    logic rst_n;
    logic hresetn;
    logic [LANES-1:0] adc_valid;
    logic [LANES-1:0][11:0] adc_data;
    logic fmt_valid;
    logic [63:0] fmt_data;
    logic [15:0] fmt_id;
    logic [1:0] fmt_head;
    logic fmt_last;
    logic rw_ready;
    logic ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0] ahb_htrans;
    logic ahb_hwrite;
    logic [2:0] ahb_hsize;
    logic [2:0] ahb_hburst;
    logic [3:0] ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic test_mode;
  } inputs_t;

  inputs_t requested;
  event inputs_changed;

  task automatic apply_inputs();
    rst_n = requested.rst_n;
    hresetn = requested.hresetn;
    adc_valid = requested.adc_valid;
    for (int lane = 0; lane < LANES; lane++)
      adc_data[lane] = requested.adc_data[lane];
    fmt_valid = requested.fmt_valid;
    fmt_data = requested.fmt_data;
    fmt_id = requested.fmt_id;
    fmt_head = requested.fmt_head;
    fmt_last = requested.fmt_last;
    rw_ready = requested.rw_ready;
    ahb_hsel = requested.ahb_hsel;
    ahb_haddr = requested.ahb_haddr;
    ahb_htrans = requested.ahb_htrans;
    ahb_hwrite = requested.ahb_hwrite;
    ahb_hsize = requested.ahb_hsize;
    ahb_hburst = requested.ahb_hburst;
    ahb_hprot = requested.ahb_hprot;
    ahb_hwdata = requested.ahb_hwdata;
    test_mode = requested.test_mode;
  endtask

  always @(inputs_changed)
    apply_inputs();

  reschen_raw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .adc0_valid    (adc_valid[0]),
    .adc0_data     (adc_data[0]),
    .adc1_valid    (adc_valid[1]),
    .adc1_data     (adc_data[1]),
    .adc2_valid    (adc_valid[2]),
    .adc2_data     (adc_data[2]),
    .adc3_valid    (adc_valid[3]),
    .adc3_data     (adc_data[3]),
    .fmt_valid     (fmt_valid),
    .fmt_ready     (fmt_ready),
    .fmt_data      (fmt_data),
    .fmt_id        (fmt_id),
    .fmt_head      (fmt_head),
    .fmt_last      (fmt_last),
    .rw_valid      (rw_valid),
    .rw_ready      (rw_ready),
    .rw_data       (rw_data),
    .rw_id         (rw_id),
    .rw_head       (rw_head),
    .rw_header     (rw_header),
    .rw_last       (rw_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // run state
  string test_name;
  int errors;
  int error_prints;
  real clk_period;
  real drive_delay;
  longint watchdog_cycles;

  logic run_incomplete;
  int taps;

  // random numbers of the bench's own, independent of the simulator's seed
  logic [31:0] random_state;

  // clocks and idle inputs
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    requested = '0;
    requested.rw_ready = 1'b1;
    requested.ahb_htrans = 2'b00;
    requested.ahb_hsize = 3'd2;
    requested.ahb_hburst = 3'd0;
    requested.ahb_hprot = 4'b0011;
    apply_inputs();
    clk_period = 8.695;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    drive_delay = clk_period / 8.0;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(HCLK_PHASE);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD / 2.0);
        end
      end
    join_none
  end

  // Inputs are driven a little after each rising clk edge and outputs are sampled at the falling edge before
  // the edge that takes them, so the bench never races the design on an edge.

  longint cycle;
  event tick;
  logic monitor_on;
  longint reset_low_edge;
  longint reset_high_edge;
  logic rst_n_previous;

  logic sampled_fmt_ready;
  logic sampled_rw_valid;
  logic [63:0] sampled_rw_data;
  logic [15:0] sampled_rw_id;
  logic [1:0] sampled_rw_head;
  logic sampled_rw_header;
  logic sampled_rw_last;

  // samples: per lane queue of {valid, data} with a block tag on the pair of a block's last bit
  logic [12:0] sample_queue [LANES][$];
  int sample_tag [LANES][$];

  // case replay
  logic replay_active;
  longint replay_base;
  int replay_length;
  logic [52:0] case_adc [CASE_CYCLES];

  // formatter
  typedef struct packed {
    longint earliest;
    logic [15:0] id;
    logic [1:0] head;
    logic last;
    logic [63:0] data;
    int token;
    int word;
  } beat_t;

  beat_t fmt_queue [$];
  beat_t fmt_current;
  logic fmt_current_valid;
  int fmt_taken_total;
  beat_t fmt_taken_last;
  longint fmt_taken_cycle;
  int block_beats_taken [int];
  longint first_beat_after_reset;
  event fmt_taken;

  // rewrite stream
  int rw_ready_mode;
  longint rw_low_first;
  longint rw_low_last;
  logic rw_holding;
  logic [84:0] rw_held;
  longint rw_since;
  logic rw_stalled;
  int rw_target;
  int blocks_returned;

  initial begin
    cycle = 0;
    monitor_on = 1'b0;
    reset_low_edge = -100;
    reset_high_edge = -100;
    rst_n_previous = 1'b1;
    sampled_fmt_ready = 1'b0;
    sampled_rw_valid = 1'b0;
    sampled_rw_data = '0;
    sampled_rw_id = '0;
    sampled_rw_head = '0;
    sampled_rw_header = 1'b0;
    sampled_rw_last = 1'b0;
    replay_active = 1'b0;
    replay_base = 0;
    replay_length = 0;
    fmt_current = '0;
    fmt_current_valid = 1'b0;
    fmt_taken_total = 0;
    fmt_taken_last = '0;
    fmt_taken_cycle = 0;
    first_beat_after_reset = -1;
    rw_ready_mode = 0;
    rw_low_first = -1;
    rw_low_last = -1;
    rw_holding = 1'b0;
    rw_held = '0;
    rw_since = 0;
    rw_stalled = 1'b0;
    rw_target = 0;
    blocks_returned = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      bench::edge_checks();
      if (cycle > watchdog_cycles) begin
        bench::fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        run_incomplete = 1'b1;
        bench::finish_run();
      end
      #(drive_delay);
      bench::drive_inputs();
      apply_inputs();
      -> tick;
      @(negedge clk);
      sampled_fmt_ready = fmt_ready;
      sampled_rw_valid = rw_valid;
      sampled_rw_data = rw_data;
      sampled_rw_id = rw_id;
      sampled_rw_head = rw_head;
      sampled_rw_header = rw_header;
      sampled_rw_last = rw_last;
    end
  end

  // expected rewrite stream

  // header word as in the case files: lane, {0, no data, retired, missed}, id, burst, errored
  logic [63:0] token_header [int];
  int token_data [int];
  longint token_last_bit [int];
  int expect_queue [LANES][$];
  logic [63:0] data_pool [$];
  int pending_data [$];
  int pending_word;
  int next_token;

  int latency_count;
  int latency_worst;
  int latency_budget;
  logic latency_on;
  logic latency_quiet;
  longint last_header_cycle [LANES];
  int last_header_token [LANES];
  longint track_end [LANES][$];
  int header_gap_worst;
  int header_gaps;
  int headers_seen;
  int data_beats_seen;

  // expected counters

  int verified_expected [LANES];
  int flagged_expected [LANES];
  int missed_expected [LANES];
  int errored_expected [LANES];
  int burst_expected [LANES];
  int dropped_expected;
  int threshold_errored [LANES];
  int threshold_burst [LANES];

  // AHB-Lite master

  longint hcycle;
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;
  logic sampled_hresetn;
  logic ahb_busy;
  int idle_violations;
  int unwaited_accesses;
  logic ahb_start_now;
  logic [2:0] ahb_next_burst;
  realtime ahb_address_time;
  event ahb_address_taken;
  int ahb_waits_worst;

  initial begin
    hcycle = 0;
    sampled_hreadyout = 1'b1;
    sampled_hresp = 1'b0;
    sampled_hrdata = '0;
    sampled_hresetn = 1'b0;
    ahb_busy = 1'b0;
    idle_violations = 0;
    unwaited_accesses = 0;
    ahb_start_now = 1'b0;
    ahb_next_burst = 3'd0;
    ahb_waits_worst = 0;
    forever begin
      @(negedge hclk);
      sampled_hreadyout = ahb_hreadyout;
      sampled_hresp = ahb_hresp;
      sampled_hrdata = ahb_hrdata;
      @(posedge hclk);
      hcycle++;
      sampled_hresetn = hresetn;
      if (hcycle > 2 && !hresetn && !sampled_hreadyout)
        bench::fail("ahb_hreadyout low while hresetn is low");
      // an IDLE transfer gets a zero wait state OKAY response
      if (hcycle > 2 && hresetn && !ahb_busy && monitor_on && (!sampled_hreadyout || sampled_hresp)) begin
        if (idle_violations == 0)
          bench::fail($sformatf("wait state or ERROR on an IDLE transfer: hreadyout %b hresp %b", sampled_hreadyout,
                                sampled_hresp));
        idle_violations++;
      end
    end
  end

  // blocks written by the bench
  logic [7:0] tape_pool [$];
  int token_tape [int];
  logic token_comma [int];
  logic [15:0] token_id [int];
  int token_lane [int];
  logic token_flagged [int];
  int token_errored [int];
  int token_burst [int];
  logic token_missed [int];
  int token_cut [int];
  int token_hole [int];
  logic token_ties [int];
  logic [7:0] token_control [int];
  logic token_malformed [int];
  int token_short [int];
  logic token_control_id [int];
  logic token_bad_group [int];
  logic token_odd_high [int];
  logic [15:0] next_id;

  // track writer state
  logic track_disparity;
  logic [1:0] track_history;
  int track_sample_even;
  logic track_half;
  int track_since_gap;
  logic track_gap_wanted;
  logic track_gaps;
  int track_noise;
  int track_tail_pairs;
  int tie_step [2];
  logic track_margin;
  logic track_level_preamble;
  int preamble_value;
  logic postamble_odd_rise;
  int soft_rise;
  logic soft_odd;

  // traffic on every lane: tracks of blocks, each copy written twelve ticks ahead of its block
  int traffic_noise;
  logic traffic_gaps;
  int traffic_missed_percent;
  logic traffic_coarse;

  // case files, with a top bit that marks lines never read
  logic [32:0] case_params [8];
  logic [44:0] case_registers [CASE_REGISTERS];
  logic [128:0] case_formatter [CASE_BEATS];
  logic [64:0] case_headers [CASE_HEADERS];
  logic [64:0] case_words [CASE_WORDS];
  logic [64:0] case_latency [CASE_HEADERS];
  logic [32:0] case_counters [26];

  // register access kinds of the handshake sweep
  localparam int LANE_READ = 0;
  localparam int LANE_WRITE = 1;
  localparam int TOP_READ = 2;
  localparam int TOP_WRITE = 3;
  int sweep_lane;

  // background lane register reads
  logic hammer_on;
  logic hammer_done;
  int hammer_reads;
  int hammer_lane;

  // copy arrivals and the headers they come back with
  longint copy_written [int];
  longint block_start [int];
  longint header_cycle [int];
  logic header_retired [int];
  logic retired_open [int];

  always @(fmt_taken)
    if (fmt_taken_last.last)
      copy_written[fmt_taken_last.token] = fmt_taken_cycle;

  // The procedures are static methods of a class because the simulator inlines a module's tasks at every call,
  // which made the C++ of this bench too large to build in reasonable time. Methods are compiled once.
  class bench;

    static task automatic fail(input string message);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        if (replay_active)
          $display("ERROR case cycle %0d (%0t): %s", cycle - replay_base, $time, message);
        else
          $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
      end
    endtask

    static task automatic finish_run();
      if (idle_violations > 0)
        $display("ERROR %0d hclk cycles of wait states or ERROR on IDLE transfers", idle_violations);
      if (unwaited_accesses > 0)
        $display("ERROR %0d accesses completed without a wait state", unwaited_accesses);
      if (latency_count > 0)
        $display("FIGURE verify_latency %0d", latency_worst);
      if (errors == 0 && !run_incomplete)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask

    static function automatic logic [31:0] random_next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic int random_range(input int low, input int high);
      return low + int'(random_next() % 32'(high - low + 1));
    endfunction

    // in test mode the reset follows rst_n at once and ends at the first edge with rst_n high
    static function automatic logic in_channel_reset(input longint edge_number);
      int entry;
      int release_edges;
      entry = requested.test_mode ? 0 : 5;
      release_edges = requested.test_mode ? 0 : 4;
      if (reset_low_edge > reset_high_edge)
        return edge_number >= reset_low_edge + entry;
      return edge_number >= reset_low_edge + entry && edge_number <= reset_high_edge + release_edges;
    endfunction

    static function automatic logic near_channel_reset(input longint edge_number);
      if (reset_low_edge > reset_high_edge)
        return 1'b1;
      return edge_number <= reset_high_edge + (requested.test_mode ? 0 : 4);
    endfunction

    static task automatic edge_checks();
      // channel reset edges, rst_n never changes at a clk edge
      if (!rst_n && rst_n_previous)
        reset_low_edge = cycle;
      if (rst_n && !rst_n_previous)
        reset_high_edge = cycle;
      rst_n_previous = rst_n;
      if (in_channel_reset(cycle))
        monitor_on = 1'b1;
      if (!monitor_on)
        return;

      if (in_channel_reset(cycle)) begin
        if (sampled_fmt_ready)
          fail("fmt_ready high while the channel reset is in effect");
        if (sampled_rw_valid)
          fail("rw_valid high while the channel reset is in effect");
      end

      // formatter beat
      if (fmt_valid && sampled_fmt_ready) begin
        fmt_current_valid = 1'b0;
        fmt_taken_total++;
        fmt_taken_last = fmt_current;
        fmt_taken_cycle = cycle;
        if (first_beat_after_reset < reset_high_edge)
          first_beat_after_reset = cycle;
        if (block_beats_taken.exists(fmt_current.token))
          block_beats_taken[fmt_current.token]++;
        else
          block_beats_taken[fmt_current.token] = 1;
        -> fmt_taken;
      end

      // rewrite beat
      if (sampled_rw_valid) begin
        if (rw_holding) begin
          if ({sampled_rw_data, sampled_rw_id, sampled_rw_head, sampled_rw_header, sampled_rw_last} != rw_held)
            fail("rewrite beat changed while rw_ready was low");
        end else begin
          rw_holding = 1'b1;
          rw_held = {sampled_rw_data, sampled_rw_id, sampled_rw_head, sampled_rw_header, sampled_rw_last};
          rw_since = cycle;
        end
        if (rw_ready) begin
          take_rewrite_beat(cycle, rw_since);
          rw_holding = 1'b0;
        end
      end else if (rw_holding) begin
        if (!near_channel_reset(cycle))
          fail("rw_valid fell before its beat was taken");
        rw_holding = 1'b0;
      end
    endtask

    static task automatic drive_inputs();
      longint next;
      logic [12:0] entry;
      int tag;

      next = cycle + 1;

      // samples
      for (int lane = 0; lane < LANES; lane++) begin
        if (replay_active && next >= replay_base && next < replay_base + replay_length) begin
          entry = case_adc[next - replay_base][13 * lane +: 13];
        end else if (sample_queue[lane].size() > 0) begin
          entry = sample_queue[lane].pop_front();
          tag = sample_tag[lane].pop_front();
          if (tag >= 0)
            token_last_bit[tag] = next;
        end else begin
          entry = {1'b0, 12'(random_next())};
        end
        requested.adc_valid[lane] = entry[12];
        requested.adc_data[lane] = entry[11:0];
      end

      // formatter
      if (!fmt_current_valid && fmt_queue.size() > 0 && fmt_queue[0].earliest <= next) begin
        fmt_current = fmt_queue.pop_front();
        fmt_current_valid = 1'b1;
      end
      requested.fmt_valid = fmt_current_valid;
      if (fmt_current_valid) begin
        requested.fmt_data = fmt_current.data;
        requested.fmt_id = fmt_current.id;
        requested.fmt_head = fmt_current.head;
        requested.fmt_last = fmt_current.last;
      end

      // rewrite ready
      case (rw_ready_mode)
        1: requested.rw_ready = !(next >= rw_low_first && next <= rw_low_last);
        2: requested.rw_ready = 3'(random_next()) != 3'd0;
        3: requested.rw_ready = stall_ready(next);
        default: requested.rw_ready = 1'b1;
      endcase
    endtask

    // A stall lasts until one to four more flagged blocks wait for their data, and the stream then runs until
    // one to four blocks have returned theirs. Blocks are counted from their last sample pair, so the count
    // never falls below the blocks held with data and the buffer never runs out of data slots.
    static function automatic logic stall_ready(input longint next);
      int waiting;
      waiting = pending_data.size();
      for (int lane = 0; lane < LANES; lane++)
        foreach (expect_queue[lane][i])
          if (token_last_bit.exists(expect_queue[lane][i]))
            waiting++;
      if (rw_stalled && (waiting >= rw_target || waiting >= STALL_MOST)) begin
        rw_stalled = 1'b0;
        rw_target = blocks_returned + random_range(1, 4);
      end else if (!rw_stalled && (blocks_returned >= rw_target || waiting < STALL_FEWEST)) begin
        rw_stalled = 1'b1;
        rw_target = waiting + random_range(1, 4);
      end
      return !rw_stalled;
    endfunction

    static task automatic request_inputs();
      -> inputs_changed;
    endtask

    static task automatic wait_clk(input int count);
      repeat (count) @(tick);
    endtask

    static task automatic take_rewrite_beat(input longint at, input longint since);
      int lane;
      int token;
      logic [63:0] expected;
      logic [63:0] word;
      longint latency;

      if (sampled_rw_header) begin
        headers_seen++;
        lane = sampled_rw_head;
        if (expect_queue[lane].size() == 0) begin
          fail($sformatf("unexpected header: lane %0d id %h data %h last %b", lane, sampled_rw_id, sampled_rw_data, sampled_rw_last));
          return;
        end
        token = expect_queue[lane].pop_front();
        expected = token_header[token];
        // a copy that reached its lane close to its block's start may or may not have been held there
        if (retired_open.exists(token))
          expected[57] = sampled_rw_data[17];
        header_cycle[token] = since;
        header_retired[token] = sampled_rw_data[17];
        word = {45'd0, expected[58:56], expected[15:0]};
        if (sampled_rw_id != expected[55:40] || sampled_rw_data != word || sampled_rw_last != expected[58])
          fail($sformatf("header of lane %0d: expected id %h data %h last %b, seen id %h data %h last %b",
                         lane, expected[55:40], word, expected[58], sampled_rw_id, sampled_rw_data, sampled_rw_last));
        // retired copies have no latency bound
        if (token_last_bit.exists(token) && latency_on && !expected[57]) begin
          latency = since - token_last_bit[token];
          latency_count++;
          if (int'(latency) > latency_worst)
            latency_worst = int'(latency);
          if (latency > LATENCY_BOUND || latency < 0)
            fail($sformatf("verify latency %0d of lane %0d id %h (last bit at cycle %0d, header at %0d)",
                           latency, lane, expected[55:40], token_last_bit[token] - (replay_active ? replay_base : 0),
                           since - (replay_active ? replay_base : 0)));
          if (latency > latency_budget)
            fail($sformatf("verify latency %0d of lane %0d id %h above the budget of %0d cycles",
                           latency, lane, expected[55:40], latency_budget));
          if (latency_quiet)
            quiet_latency(int'(latency), lane, expected[55:40]);
        end
        if (!expected[58])
          pending_data.push_back(token);

        // block time from successive headers of blocks in one track
        if (last_header_token[lane] >= 0 && token_last_bit.exists(token) && token_last_bit.exists(last_header_token[lane])
            && !track_end_between(lane, token_last_bit[last_header_token[lane]], token_last_bit[token])) begin
          header_gaps++;
          if (int'(since - last_header_cycle[lane]) > header_gap_worst)
            header_gap_worst = int'(since - last_header_cycle[lane]);
        end
        last_header_cycle[lane] = since;
        last_header_token[lane] = token;
      end else begin
        data_beats_seen++;
        if (pending_data.size() == 0) begin
          fail($sformatf("unexpected data beat: head %0d id %h data %h", sampled_rw_head, sampled_rw_id, sampled_rw_data));
          return;
        end
        token = pending_data[0];
        expected = token_header[token];
        word = data_pool[token_data[token] + pending_word];
        if (sampled_rw_data != word || sampled_rw_id != expected[55:40] || sampled_rw_head != expected[61:60]
            || sampled_rw_last != (pending_word == 15))
          fail($sformatf("data beat %0d of lane %0d id %h: expected %h, seen head %0d id %h data %h last %b",
                         pending_word, expected[61:60], expected[55:40], word, sampled_rw_head, sampled_rw_id,
                         sampled_rw_data, sampled_rw_last));
        pending_word++;
        if (pending_word == 16) begin
          pending_word = 0;
          blocks_returned++;
          void'(pending_data.pop_front());
        end
      end
    endtask

    // a track ends with four cycles without a sample
    static function automatic logic track_end_between(input int lane, input longint first, input longint last);
      foreach (track_end[lane][i])
        if (track_end[lane][i] > first && track_end[lane][i] <= last)
          return 1'b1;
      return 1'b0;
    endfunction

    static task automatic check_drained(input string where);
      for (int lane = 0; lane < LANES; lane++) begin
        if (expect_queue[lane].size() > 0)
          fail($sformatf("%s: %0d headers of lane %0d never came, first id %h", where, expect_queue[lane].size(),
                         lane, token_header[expect_queue[lane][0]][55:40]));
      end
      if (pending_data.size() > 0)
        fail($sformatf("%s: data of %0d blocks never came, first id %h word %0d", where, pending_data.size(),
                       token_header[pending_data[0]][55:40], pending_word));
    endtask

    // everything in flight is lost with a channel reset
    static task automatic forget_channel();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_queue[lane].delete();
        sample_queue[lane].delete();
        sample_tag[lane].delete();
        counter_reset(lane);
        last_header_cycle[lane] = -1;
        last_header_token[lane] = -1;
      end
      pending_data.delete();
      pending_word = 0;
      dropped_expected = 0;
      threshold_errored = '{default: 8};
      threshold_burst = '{default: 4};
    endtask

    static task automatic counter_reset(input int lane);
      verified_expected[lane] = 0;
      flagged_expected[lane] = 0;
      missed_expected[lane] = 0;
      errored_expected[lane] = 0;
      burst_expected[lane] = 0;
    endtask

    static function automatic logic [11:0] lane_register(input int lane, input int offset);
      return 12'(32'h100 * (lane + 1) + offset);
    endfunction

    static function automatic logic [11:0] counter_register(input int lane, input int index);
      return 12'(32'h040 + 32'h20 * lane + 4 * index);
    endfunction

    static task automatic check_counters(input string where);
      logic [31:0] value;
      for (int lane = 0; lane < LANES; lane++) begin
        ahb_check(counter_register(lane, 0), verified_expected[lane], '1, $sformatf("%s VERIFIED %0d", where, lane));
        ahb_check(counter_register(lane, 1), flagged_expected[lane], '1, $sformatf("%s FLAGGED %0d", where, lane));
        ahb_check(counter_register(lane, 2), missed_expected[lane], '1, $sformatf("%s MISSED %0d", where, lane));
        ahb_check(counter_register(lane, 3), errored_expected[lane], '1, $sformatf("%s ERRORED %0d", where, lane));
        ahb_check(counter_register(lane, 4), burst_expected[lane], 32'hff, $sformatf("%s BURST %0d", where, lane));
      end
      ahb_check(RW_OVERFLOW, 0, '1, $sformatf("%s RW_OVERFLOW", where));
      ahb_check(FMT_DROPPED, dropped_expected, '1, $sformatf("%s FMT_DROPPED", where));
    endtask

    static task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                input logic [2:0] size, output logic [31:0] read_data, output logic error,
                                output logic abandoned);
      int waits;
      logic first_error;

      read_data = '0;
      error = 1'b0;
      abandoned = 1'b0;
      if (ahb_start_now)
        ahb_start_now = 1'b0;
      else begin
        @(posedge hclk);
        #(HCLK_DRIVE);
      end

      // address phase
      requested.ahb_hsel = 1'b1;
      requested.ahb_htrans = 2'b10;
      requested.ahb_haddr = address;
      requested.ahb_hwrite = write;
      requested.ahb_hsize = size;
      requested.ahb_hburst = ahb_next_burst;
      requested.ahb_hprot = ahb_next_burst == 3'd0 ? 4'b0011 : 4'b1110;
      request_inputs();
      ahb_next_burst = 3'd0;
      waits = 0;
      do begin
        @(posedge hclk);
        #(HCLK_DRIVE);
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB address phase at %h never taken", address));
          requested.ahb_htrans = 2'b00;
          request_inputs();
          abandoned = 1'b1;
          return;
        end
      end while (!sampled_hresetn || !sampled_hreadyout);
      ahb_address_time = $realtime;
      -> ahb_address_taken;

      // data phase
      ahb_busy = 1'b1;
      requested.ahb_hsel = 1'b0;
      requested.ahb_htrans = 2'b00;
      requested.ahb_hwdata = write ? write_data : random_next();
      request_inputs();
      waits = 0;
      first_error = 1'b0;
      forever begin
        @(posedge hclk);
        #(HCLK_DRIVE);
        if (!sampled_hresetn) begin
          abandoned = 1'b1;
          break;
        end
        if (sampled_hreadyout)
          break;
        if (first_error)
          fail($sformatf("ERROR response to %h not completed in the cycle after its first", address));
        first_error = sampled_hresp;
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB access to %h hangs", address));
          abandoned = 1'b1;
          break;
        end
      end
      ahb_busy = 1'b0;
      if (waits > ahb_waits_worst)
        ahb_waits_worst = waits;
      if (waits == 0 && !abandoned) begin
        if (unwaited_accesses == 0)
          fail($sformatf("%s of %h completed without a wait state", write ? "write" : "read", address));
        unwaited_accesses++;
      end
      if (!abandoned) begin
        error = sampled_hresp;
        read_data = sampled_hrdata;
        if (error && !first_error)
          fail($sformatf("ERROR response to %h without its first cycle", address));
      end
    endtask

    static task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      logic error;
      logic abandoned;
      ahb_transfer(1'b1, address, data, 3'd2, read_data, error, abandoned);
      if (error || abandoned)
        fail($sformatf("AHB write of %h to %h: %s", data, address, abandoned ? "abandoned" : "ERROR response"));
    endtask

    static task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      logic abandoned;
      ahb_transfer(1'b0, address, '0, 3'd2, data, error, abandoned);
      if (error || abandoned)
        fail($sformatf("AHB read of %h: %s", address, abandoned ? "abandoned" : "ERROR response"));
    endtask

    static task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data & mask, expected & mask));
    endtask

    static task automatic ahb_expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                                    input string what);
      logic [31:0] data;
      logic error;
      logic abandoned;
      ahb_transfer(write, address, random_next(), size, data, error, abandoned);
      if (!error || abandoned)
        fail($sformatf("%s: %s of %h with size %0d completed without ERROR", what, write ? "write" : "read", address, size));
    endtask

    // lane registers written by the bench keep their expected flag rules
    static task automatic set_threshold(input int lane, input int errored, input int burst);
      ahb_write(lane_register(lane, THRESHOLD), {16'd0, 8'(burst), 8'(errored)});
      threshold_errored[lane] = errored;
      threshold_burst[lane] = burst;
    endtask

    // rst_n and hresetn low from time 0, released together
    static task automatic start_resets(input logic shortest);
      forget_channel();
      if (shortest) begin
        fork
          begin
            repeat (8)
              @(tick);
            requested.rst_n = 1'b1;
            request_inputs();
          end
          begin
            repeat (4)
              @(posedge hclk);
            #(HCLK_DRIVE);
            requested.hresetn = 1'b1;
            request_inputs();
          end
        join
      end else begin
        repeat (6)
          @(posedge hclk);
        #(HCLK_DRIVE);
        requested.hresetn = 1'b1;
        request_inputs();
        @(tick);
        requested.rst_n = 1'b1;
        request_inputs();
      end
      @(tick);
      if (!monitor_on)
        fail("channel reset never took effect");
      wait_clk(8);
    endtask

    // channel reset of the given length in clk cycles, asserted just after an edge
    static task automatic channel_reset_assert();
      requested.rst_n = 1'b0;
      request_inputs();
      for (int lane = 0; lane < LANES; lane++) begin
        sample_queue[lane].delete();
        sample_tag[lane].delete();
      end
    endtask

    static task automatic channel_reset_release();
      forget_channel();
      requested.rst_n = 1'b1;
      request_inputs();
    endtask

    static task automatic channel_reset(input int length);
      @(tick);
      channel_reset_assert();
      wait_clk(length);
      channel_reset_release();
      wait_clk(6);
    endtask

    // returns in the first cycle after the channel reset has ended
    static task automatic wait_reset_end();
      while (reset_high_edge < reset_low_edge || cycle < reset_high_edge + (requested.test_mode ? 0 : 4))
        @(tick);
    endtask

    // hresetn asserted between edges for the given number of hclk edges and released synchronously;
    // returns at the release, so that the caller can start a transfer in the first cycle
    static task automatic ahb_reset_pulse(input int length, input logic at_once = 1'b0);
      if (!at_once) begin
        @(posedge hclk);
        #5.0;
      end else
        #3.0;
      requested.hresetn = 1'b0;
      requested.ahb_htrans = 2'b00;
      requested.ahb_hsel = 1'b0;
      request_inputs();
      repeat (length)
        @(posedge hclk);
      #(HCLK_DRIVE);
      requested.hresetn = 1'b1;
      request_inputs();
    endtask

    // a block, its copy and what its lane will make of it
    static function automatic int make_block(input int lane, input int kind, input int corrupt, input logic adjacent,
                                      input logic level_pattern);
      int token;
      logic [7:0] copy [128];
      logic [7:0] tape [128];
      logic [15:0] id;
      int first;
      int burst;
      int errored;

      token = next_token++;
      id = next_id;
      next_id = next_id + 16'd1;
      if (next_id >= 16'hF000)
        next_id = 16'h0100;
      copy[0] = 8'hBC;
      copy[1] = id[7:0];
      copy[2] = id[15:8];
      for (int b = 3; b < 128; b++)
        copy[b] = level_pattern ? 8'hB5 : 8'(random_next());
      tape = copy;
      errored = 0;
      burst = 0;
      token_comma[token] = 1'b1;

      if (kind == CORRUPT && corrupt > 0) begin
        if (adjacent)
          first = random_range(3, 128 - corrupt);
        else
          first = random_range(3, 128 - 2 * corrupt + 1);
        for (int i = 0; i < corrupt; i++) begin
          int position;
          position = adjacent ? first + i : first + 2 * i;
          tape[position] = copy[position] ^ 8'(random_range(1, 255));
        end
        errored = corrupt;
        burst = adjacent ? corrupt : 1;
      end

      if (kind == TAIL) begin
        tape[127] = copy[127] ^ 8'(random_range(1, 255));
        errored = 1;
        burst = 1;
      end

      // neither comma nor a held ID
      if (kind == MISSED) begin
        tape[0] = 8'h00;
        tape[1] = 8'(random_next());
        tape[2] = 8'hF0 | 4'(random_next());
        token_comma[token] = 1'b0;
      end

      token_lane[token] = lane;
      token_id[token] = id;
      token_missed[token] = kind == MISSED;
      token_errored[token] = errored;
      token_burst[token] = burst;
      token_flagged[token] = kind == MISSED || errored > threshold_errored[lane] || burst > threshold_burst[lane];
      token_header[token] = {4'(lane), 3'b000, kind == MISSED, id, 24'd0, 8'(burst), 8'(errored)};
      token_data[token] = data_pool.size();
      for (int w = 0; w < 16; w++)
        data_pool.push_back({copy[8 * w + 7], copy[8 * w + 6], copy[8 * w + 5], copy[8 * w + 4],
                             copy[8 * w + 3], copy[8 * w + 2], copy[8 * w + 1], copy[8 * w]});
      token_tape[token] = tape_pool.size();
      for (int b = 0; b < 128; b++)
        tape_pool.push_back(tape[b]);
      return token;
    endfunction

    // K23.7 in place of the ID's low byte, and D17.7 with the alternate fghj after positive disparity, which
    // is no code group in either column. Both keep the running disparity of the groups they replace.
    static function automatic logic [9:0] foreign_group(input int token, input int b, input logic [9:0] group);
      if (token_control_id.exists(token) && b == 1)
        return {group[9:4], group[3:0] == 4'b0001 ? 4'b1000 : 4'b0111};
      if (token_bad_group.exists(token) && (b == 40 || b == 41) && group == 10'b1000110001)
        return 10'b1000111000;
      return group;
    endfunction

    // Byte 3 is chosen so that the odd phase's precoded bit is 1 after it. A D21.5 payload then holds the odd
    // detector in state 1 with zero samples, where only its path metrics tell the state.
    static task automatic raise_odd_phase(input int token);
      logic [9:0] group;
      logic positive;
      if (track_history[0])
        return;
      for (int value = 0; value < 256; value++) begin
        positive = track_disparity;
        group = encode_8b10b(8'(value), 1'b0, positive);
        if (group[8] ^ group[6] ^ group[4] ^ group[2] ^ group[0]) begin
          set_byte(token, 3, 8'(value));
          return;
        end
      end
    endtask

    // The last group of a postamble can be chosen so that the odd phase rises in the track's last two pairs
    // and stays high. Those pairs are never equalized, and would leave the odd detector in state 1 if they
    // reached the next track.
    static function automatic logic [7:0] postamble_byte(input logic last);
      logic [9:0] group;
      logic positive;
      logic state_five;
      logic state_seven;
      if (!(postamble_odd_rise && last))
        return 8'(random_next());
      for (int value = 0; value < 256; value++) begin
        positive = track_disparity;
        group = encode_8b10b(8'(value), 1'b0, positive);
        state_five = track_history[0] ^ group[8] ^ group[6] ^ group[4];
        state_seven = state_five ^ group[2];
        if (group[0] ? !state_seven : group[2] && !state_five)
          return 8'(value);
      end
      return 8'(random_next());
    endfunction

    // the 16 formatter beats of a block's copy
    static task automatic queue_copy(input int token, input longint earliest);
      for (int w = 0; w < 16; w++) begin
        beat_t beat;
        beat.earliest = earliest;
        beat.id = token_id[token];
        beat.head = 2'(token_lane[token]);
        beat.last = w == 15;
        beat.data = data_pool[token_data[token] + w];
        beat.token = token;
        beat.word = w;
        fmt_queue.push_back(beat);
      end
    endtask

    // the edge at which a sample appended now is driven; valid right after a tick
    static function automatic longint sample_end_cycle(input int lane);
      return cycle + 2 + longint'(sample_queue[lane].size());
    endfunction

    static task automatic push_idle(input int lane, input int count);
      for (int i = 0; i < count; i++) begin
        sample_queue[lane].push_back({1'b0, 12'(random_next())});
        sample_tag[lane].push_back(-1);
      end
    endtask

    static function automatic logic [5:0] noisy(input int sample);
      int value;
      value = sample;
      if (track_noise > 0)
        value = value + random_range(-track_noise, track_noise);
      if (value > 31)
        value = 31;
      if (value < -32)
        value = -32;
      return 6'(value);
    endfunction

    // An ideal 0 read as -16 while the written path stays in state 0 gives both branches into state 0 the same
    // sum, and the tie must go to state 0, which is the written path. The +1 ahead of each tie moves the path
    // metric by one, so that successive ties meet different metric values, and a transition between them
    // restores the gap of 16 between the two metrics that the tie needs.
    static function automatic int tie_sample(input int sample, input logic phase);
      if (tie_step[phase] == 1 && sample == 0) begin
        tie_step[phase] = 2;
        return 1;
      end
      if (tie_step[phase] == 2 && sample != 0)
        tie_step[phase] = 3;
      else if (tie_step[phase] == 3 && sample == 0 && !track_history[0]) begin
        tie_step[phase] = 0;
        return -16;
      end
      return sample;
    endfunction

    static task automatic push_group(input int lane, input logic [9:0] group, input int tag, input int bits = 10);
      int sample;
      for (int b = 9; b >= 10 - bits; b--) begin
        sample = tie_sample(precoded_sample(group[b], track_history), track_half);
        if (track_margin && !track_half && sample == 0 && track_history[0])
          sample = 15;
        if (soft_rise != 0 && track_half == soft_odd && sample == 16) begin
          sample = soft_rise;
          soft_rise = 0;
        end
        if (!track_half) begin
          track_sample_even = sample;
          track_half = 1'b1;
        end else begin
          track_half = 1'b0;
          if (track_gaps && track_since_gap >= 15 && (track_gap_wanted || 4'(random_next()) == 4'd0)) begin
            push_idle(lane, 1);
            track_since_gap = 0;
            track_gap_wanted = 1'b0;
          end
          sample_queue[lane].push_back({1'b1, noisy(sample), noisy(track_sample_even)});
          sample_tag[lane].push_back(b == 0 ? tag : -1);
          track_since_gap++;
        end
      end
    endtask

    // byte 127 of a clean block chosen so that the running disparity is positive after it
    static task automatic end_positive(input int token);
      logic [7:0] value;
      logic positive;
      value = tape_pool[token_tape[token] + 127];
      for (int i = 0; i < 256; i++) begin
        positive = track_disparity;
        void'(encode_8b10b(value, 1'b0, positive));
        if (positive)
          break;
        value = value + 8'd1;
      end
      tape_pool[token_tape[token] + 127] = value;
      data_pool[token_data[token] + 15][63:56] = value;
    endtask

    // one track: preamble, blocks, postamble, then idle; returns each block's start edge
    static task automatic write_track(input int lane, input int tokens [$], input int preamble, input int postamble,
                               input logic timed, output longint starts [$]);
      logic [9:0] group;
      int base;
      starts.delete();
      track_disparity = 1'b0;
      track_history = 2'b00;
      track_half = 1'b0;
      track_since_gap = 0;
      track_gap_wanted = 1'b0;
      tie_step = '{0, 0};

      for (int g = 0; g < preamble; g++) begin
        group = encode_8b10b(track_level_preamble ? 8'hB5 : preamble_value >= 0 ? 8'(preamble_value) : 8'(random_next()), 1'b0,
                             track_disparity);
        push_group(lane, group, -1);
      end

      foreach (tokens[t]) begin
        int token;
        token = tokens[t];
        base = token_tape[token];
        starts.push_back(sample_end_cycle(lane));
        for (int b = 0; b < 128; b++) begin
          if (token_short.exists(token) && b == token_short[token])
            break;
          if (token_odd_high.exists(token) && b == 3)
            raise_odd_phase(token);
          if (b == 127 && t + 1 < tokens.size() && token_malformed.exists(tokens[t + 1]))
            end_positive(token);
          if (b == 0 && token_control.exists(token))
            group = control_group(token_control[token][4:0], token_malformed.exists(token), track_disparity);
          else
            group = encode_8b10b(tape_pool[base + b], b == 0 && token_comma[token], track_disparity);
          group = foreign_group(token, b, group);
          if (token_hole.exists(token) && b == 60)
            push_idle(lane, token_hole[token]);
          if (token_ties.exists(token) && b % 20 == 10)
            tie_step = '{1, 1};
          // A cut block ends the track three pairs into its byte, so that the byte is incomplete
          // whether or not the equalizer's look-ahead pairs are flushed at the track end.
          if (token_cut.exists(token) && b == token_cut[token]) begin
            push_group(lane, group, -1, 6);
            break;
          end
          push_group(lane, group, b == 127 && timed ? token : -1);
        end
        track_gap_wanted = 1'b1;
        expect_verdict(token);
        if (token_cut.exists(token)) begin
          push_idle(lane, 20);
          return;
        end
      end

      for (int g = 0; g < postamble; g++) begin
        group = encode_8b10b(postamble_byte(g == postamble - 1), 1'b0, track_disparity);
        if (track_tail_pairs > 0)
          push_group(lane, group, -1, 2 * track_tail_pairs - 10 * g < 10 ? 2 * track_tail_pairs - 10 * g : 10);
        else
          push_group(lane, group, -1);
      end
      push_idle(lane, 20);
    endtask

    static task automatic expect_verdict(input int token);
      int lane;
      lane = token_lane[token];
      verified_expected[lane]++;
      if (token_flagged[token]) begin
        flagged_expected[lane]++;
        expect_queue[lane].push_back(token);
      end
      if (token_missed[token])
        missed_expected[lane]++;
      errored_expected[lane] += token_errored[token];
      if (token_burst[token] > burst_expected[lane])
        burst_expected[lane] = token_burst[token];
    endtask

    static function automatic int traffic_block(input int lane, input int position);
      int choice;
      int corrupt;
      choice = random_range(0, 99);
      if (position > 0 && choice < traffic_missed_percent)
        return make_block(lane, MISSED, 0, 1'b0, 1'b0);
      if (choice < 44 || (choice < 50 && traffic_coarse))
        return make_block(lane, CLEAN, 0, 1'b0, random_range(0, 9) == 0);
      if (choice < 50)
        return make_block(lane, TAIL, 0, 1'b0, 1'b0);
      corrupt = traffic_coarse ? random_range(3, 10) : random_range(1, 10);
      return make_block(lane, CORRUPT, corrupt, random_range(0, 1) == 1, random_range(0, 9) == 0);
    endfunction

    static task automatic start_traffic(input int lane_mask, input int tracks, input int blocks);
      longint write_cycle [$];
      int write_token [$];
      int tokens [$];
      longint starts [$];

      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_mask[lane])
          continue;
        for (int track = 0; track < tracks; track++) begin
          tokens.delete();
          for (int b = 0; b < blocks; b++)
            tokens.push_back(traffic_block(lane, b));
          push_idle(lane, 900 + random_range(0, 40));
          track_gaps = traffic_gaps;
          track_noise = traffic_noise;
          write_track(lane, tokens, random_range(4, 6), random_range(1, 2), 1'b1, starts);
          foreach (tokens[i]) begin
            int position;
            position = write_cycle.size();
            for (int j = 0; j < write_cycle.size(); j++) begin
              if (write_cycle[j] > starts[i] - 768) begin
                position = j;
                break;
              end
            end
            write_cycle.insert(position, starts[i] - 768);
            write_token.insert(position, tokens[i]);
          end
        end
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);
    endtask

    static task automatic wait_traffic(input int drain);
      logic busy;
      do begin
        @(tick);
        busy = fmt_queue.size() > 0 || fmt_current_valid;
        for (int lane = 0; lane < LANES; lane++)
          busy = busy || sample_queue[lane].size() > 0;
      end while (busy);
      wait_clk(drain);
    endtask

    static task automatic run_traffic(input string where, input int lane_mask, input int tracks, input int blocks);
      start_traffic(lane_mask, tracks, blocks);
      wait_traffic(200);
      check_drained(where);
      check_counters(where);
    endtask

    static task automatic program_lanes(input int errored, input int burst, input int distance);
      for (int lane = 0; lane < LANES; lane++) begin
        set_threshold(lane, errored, burst);
        ahb_write(lane_register(lane, DISTANCE), distance);
      end
    endtask

    static function automatic logic case_file(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 1'b0;
      $fclose(handle);
      return 1'b1;
    endfunction

    static task automatic run_replay(input string name);
      string folder;
      int run_length;
      int beats;
      int headers;
      int latencies;
      int registers;
      int words;
      int header_tokens [$];
      logic [31:0] value;
      logic [11:0] address;
      logic missing;

      folder = {"tests/cases/", name, "/"};
      missing = 1'b0;
      foreach (case_params[i])
        case_params[i] = {1'b1, 32'd0};
      foreach (case_counters[i])
        case_counters[i] = {1'b1, 32'd0};
      for (int i = 0; i < CASE_REGISTERS; i++)
        case_registers[i] = {1'b1, 44'd0};
      for (int i = 0; i < CASE_BEATS; i++)
        case_formatter[i] = {1'b1, 128'd0};
      for (int i = 0; i < CASE_HEADERS; i++) begin
        case_headers[i] = {1'b1, 64'd0};
        case_latency[i] = {1'b1, 64'd0};
      end
      for (int i = 0; i < CASE_WORDS; i++)
        case_words[i] = {1'b1, 64'd0};
      for (int i = 0; i < CASE_CYCLES; i++)
        case_adc[i] = {1'b1, 52'd0};

      if (!case_file({folder, "params.hex"}) || !case_file({folder, "regs.hex"}) || !case_file({folder, "adc.hex"})
          || !case_file({folder, "fmt.hex"}) || !case_file({folder, "expect_header.hex"})
          || !case_file({folder, "expect_data.hex"}) || !case_file({folder, "expect_latency.hex"})
          || !case_file({folder, "expect_counters.hex"})) begin
        fail($sformatf("case %s is missing or incomplete in tests/cases", name));
        run_incomplete = 1'b1;
        return;
      end

      $readmemh({folder, "params.hex"}, case_params);
      for (int i = 0; i < 7; i++)
        if (case_params[i][32]) begin
          fail($sformatf("params.hex of case %s has no line %0d", name, i));
          run_incomplete = 1'b1;
          return;
        end
      run_length = case_params[0][31:0];
      beats = case_params[3][31:0];
      headers = case_params[4][31:0];
      latencies = case_params[5][31:0];
      registers = case_params[6][31:0];
      if (run_length > CASE_CYCLES || beats > CASE_BEATS || headers > CASE_HEADERS || latencies > CASE_HEADERS
          || registers > CASE_REGISTERS) begin
        fail($sformatf("case %s is larger than the bench's memories", name));
        run_incomplete = 1'b1;
        return;
      end
      if (registers > 0)
        $readmemh({folder, "regs.hex"}, case_registers, 0, registers - 1);
      $readmemh({folder, "adc.hex"}, case_adc, 0, run_length - 1);
      if (beats > 0)
        $readmemh({folder, "fmt.hex"}, case_formatter, 0, beats - 1);
      if (headers > 0)
        $readmemh({folder, "expect_header.hex"}, case_headers, 0, headers - 1);
      if (latencies > 0)
        $readmemh({folder, "expect_latency.hex"}, case_latency, 0, latencies - 1);
      $readmemh({folder, "expect_counters.hex"}, case_counters);
      words = 0;
      for (int i = 0; i < headers; i++)
        if (!case_headers[i][58])
          words += 16;
      if (words > CASE_WORDS) begin
        fail($sformatf("case %s has more data words than the bench holds", name));
        run_incomplete = 1'b1;
        return;
      end
      if (words > 0)
        $readmemh({folder, "expect_data.hex"}, case_words, 0, words - 1);

      // every line counted in params must have been read
      missing = run_length > 0 && case_adc[run_length - 1][52];
      missing = missing || (registers > 0 && case_registers[registers - 1][44]);
      missing = missing || (beats > 0 && case_formatter[beats - 1][128]);
      missing = missing || (headers > 0 && case_headers[headers - 1][64]);
      missing = missing || (latencies > 0 && case_latency[latencies - 1][64]);
      missing = missing || (words > 0 && case_words[words - 1][64]);
      missing = missing || case_counters[25][32];
      if (missing) begin
        fail($sformatf("case %s has fewer lines than params.hex states", name));
        run_incomplete = 1'b1;
        return;
      end
      $display("case %s: %0d cycles, %0d formatter beats, %0d headers, %0d latency lines, %0d register writes",
               name, run_length, beats, headers, latencies, registers);
      watchdog_cycles = 2048 + 200 + longint'(run_length) + 2000 + 20000;
      start_resets(1'b0);
      replay_base = reset_high_edge + 2048;

      // expected stream
      words = 0;
      for (int i = 0; i < headers; i++) begin
        int token;
        int lane;
        token = next_token++;
        lane = int'(case_headers[i][63:60]);
        if (lane >= LANES) begin
          fail($sformatf("expect_header line %0d names lane %0d", i, lane));
          continue;
        end
        token_header[token] = case_headers[i][63:0];
        if (!case_headers[i][58]) begin
          token_data[token] = data_pool.size();
          for (int w = 0; w < 16; w++)
            data_pool.push_back(case_words[words + w][63:0]);
          words += 16;
        end
        expect_queue[lane].push_back(token);
        header_tokens.push_back(token);
      end

      // latency lines match the first unmatched header of their lane and ID
      for (int i = 0; i < latencies; i++) begin
        logic found;
        found = 1'b0;
        foreach (header_tokens[h]) begin
          int token;
          token = header_tokens[h];
          if (token_header[token][63:60] == case_latency[i][63:60] && token_header[token][55:40] == case_latency[i][55:40]
              && !token_last_bit.exists(token)) begin
            token_last_bit[token] = longint'(case_latency[i][31:0]);
            found = 1'b1;
            break;
          end
        end
        if (!found)
          fail($sformatf("expect_latency line %0d (lane %0d id %h) has no expected header", i, case_latency[i][63:60],
                         case_latency[i][55:40]));
      end

      foreach (header_tokens[h])
        if (token_last_bit.exists(header_tokens[h]))
          token_last_bit[header_tokens[h]] += replay_base;
      for (int lane = 0; lane < LANES; lane++) begin
        int empty;
        empty = 0;
        for (int c = 0; c < run_length; c++) begin
          empty = case_adc[c][13 * lane + 12] ? 0 : empty + 1;
          if (empty == 4)
            track_end[lane].push_back(replay_base + c);
        end
      end

      for (int i = 0; i < registers; i++)
        ahb_write(case_registers[i][43:32], case_registers[i][31:0]);
      if (cycle >= replay_base - 1) begin
        fail($sformatf("register writes of case %s end at cycle %0d, after cycle 0", name, cycle - replay_base));
        run_incomplete = 1'b1;
        return;
      end

      for (int i = 0; i < beats; i++) begin
        beat_t beat;
        beat.earliest = replay_base + longint'(case_formatter[i][127:96]);
        beat.id = case_formatter[i][95:80];
        beat.head = case_formatter[i][77:76];
        beat.last = case_formatter[i][72];
        beat.data = case_formatter[i][63:0];
        beat.token = -1;
        beat.word = i;
        fmt_queue.push_back(beat);
      end
      if (case_params[1][31:0] != 32'hffffffff) begin
        rw_low_first = replay_base + longint'(case_params[1][31:0]);
        rw_low_last = replay_base + longint'(case_params[2][31:0]);
      end
      rw_ready_mode = 1;
      replay_length = run_length;
      replay_active = 1'b1;

      while (cycle < replay_base + run_length + 2000)
        @(tick);
      if (fmt_queue.size() > 0 || fmt_current_valid)
        fail($sformatf("%0d formatter beats were never taken", fmt_queue.size() + int'(fmt_current_valid)));
      check_drained(name);

      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 6; index++) begin
          address = index == 5 ? lane_register(lane, UNMATCHED) : counter_register(lane, index);
          ahb_check(address, case_counters[6 * lane + index][31:0], '1,
                    $sformatf("lane %0d %s", lane, index == 0 ? "VERIFIED" : index == 1 ? "FLAGGED" : index == 2 ? "MISSED"
                              : index == 3 ? "ERRORED" : index == 4 ? "BURST" : "UNMATCHED"));
        end
      end
      ahb_check(RW_OVERFLOW, case_counters[24][31:0], '1, "RW_OVERFLOW");
      ahb_check(FMT_DROPPED, case_counters[25][31:0], '1, "FMT_DROPPED");
      $display("case %s: %0d headers and %0d data beats seen", name, headers_seen, data_beats_seen);
      // a block of the case meets a gap in the look-ahead and three headers of other lanes ahead of its own
      if (name == "gaps" && latency_worst != latency_budget)
        fail($sformatf("worst verify latency %0d of the case, expected the budget of %0d cycles", latency_worst,
                       latency_budget));
      if (name == "workload") begin
        if (header_gaps == 0)
          fail("no two successive headers of one track were seen, so the block time was not measured");
        else
          $display("FIGURE block_cycles %0d", header_gap_worst);
      end
    endtask

    // The tap count is found from the coefficient registers rather than from the RTL package, because a
    // gate-level run of the bench has no package.
    static task automatic find_taps();
      logic [31:0] saved [2];
      logic [31:0] ones [2];
      ahb_read(lane_register(0, COEF_EVEN_LO), saved[0]);
      ahb_read(lane_register(0, COEF_EVEN_HI), saved[1]);
      ahb_write(lane_register(0, COEF_EVEN_LO), '1);
      ahb_write(lane_register(0, COEF_EVEN_HI), '1);
      ahb_read(lane_register(0, COEF_EVEN_LO), ones[0]);
      ahb_read(lane_register(0, COEF_EVEN_HI), ones[1]);
      ahb_write(lane_register(0, COEF_EVEN_LO), saved[0]);
      ahb_write(lane_register(0, COEF_EVEN_HI), saved[1]);
      taps = 0;
      for (int j = 0; j < 7; j++)
        if (ones[j / 4][8 * (j % 4) +: 8] == 8'hff)
          taps = j + 1;
      $display("equalizer taps found: %0d", taps);
      if (taps < 3 || taps > 7)
        fail($sformatf("coefficient registers read %h %h after writing ones: no tap count of 3 to 7", ones[0], ones[1]));
    endtask

    static function automatic logic [31:0] cursor_word(input logic high);
      int cursor;
      cursor = (taps - 1) / 2;
      if (high)
        return cursor >= 4 ? 32'(64) << (8 * (cursor - 4)) : 32'd0;
      return cursor < 4 ? 32'(64) << (8 * cursor) : 32'd0;
    endfunction

    // taps at or above the tap count read 0
    static function automatic logic [31:0] tap_mask(input logic high);
      logic [31:0] mask;
      mask = '0;
      for (int j = 0; j < 4; j++)
        if ((high ? j + 4 : j) < taps)
          mask[8 * j +: 8] = 8'hff;
      return mask;
    endfunction

    static task automatic check_reset_values(input string where, input int dropped = 0);
      dropped_expected = dropped;
      if (taps == 0)
        find_taps();
      ahb_check(RW_STATUS, 0, 32'h01ff003f, {where, " RW_STATUS"});
      ahb_check(RW_OVERFLOW, 0, '1, {where, " RW_OVERFLOW"});
      ahb_check(FMT_DROPPED, dropped, '1, {where, " FMT_DROPPED"});
      ahb_check(COPIES_HELD, 0, 32'h7f7f7f7f, {where, " COPIES_HELD"});
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 5; index++)
          ahb_check(counter_register(lane, index), 0, '1, $sformatf("%s counter %0d of lane %0d", where, index, lane));
        ahb_check(lane_register(lane, COEF_EVEN_LO), cursor_word(1'b0), '1, $sformatf("%s COEF_EVEN_LO %0d", where, lane));
        ahb_check(lane_register(lane, COEF_EVEN_HI), cursor_word(1'b1), 32'h00ffffff, $sformatf("%s COEF_EVEN_HI %0d", where, lane));
        ahb_check(lane_register(lane, COEF_ODD_LO), cursor_word(1'b0), '1, $sformatf("%s COEF_ODD_LO %0d", where, lane));
        ahb_check(lane_register(lane, COEF_ODD_HI), cursor_word(1'b1), 32'h00ffffff, $sformatf("%s COEF_ODD_HI %0d", where, lane));
        ahb_check(lane_register(lane, THRESHOLD), 32'h0408, '1, $sformatf("%s THRESHOLD %0d", where, lane));
        ahb_check(lane_register(lane, DISTANCE), 40, 32'h0fff, $sformatf("%s DISTANCE %0d", where, lane));
        ahb_check(lane_register(lane, LANE_STATUS), 0, 32'h7f01, $sformatf("%s LANE_STATUS %0d", where, lane));
        ahb_check(lane_register(lane, UNMATCHED), 0, 32'hffff, $sformatf("%s UNMATCHED %0d", where, lane));
      end
    endtask

    static task automatic check_lane_counters(input int lane, input string where);
      ahb_check(counter_register(lane, 0), verified_expected[lane], '1, $sformatf("%s VERIFIED %0d", where, lane));
      ahb_check(counter_register(lane, 1), flagged_expected[lane], '1, $sformatf("%s FLAGGED %0d", where, lane));
      ahb_check(counter_register(lane, 3), errored_expected[lane], '1, $sformatf("%s ERRORED %0d", where, lane));
      ahb_check(counter_register(lane, 4), burst_expected[lane], 32'hff, $sformatf("%s BURST %0d", where, lane));
    endtask

    // formatter beats taken after the reset, waiting at most the given cycles
    static task automatic wait_block_taken(input int token, input int limit, input string where);
      longint deadline;
      deadline = cycle + limit;
      while ((!block_beats_taken.exists(token) || block_beats_taken[token] < 16) && cycle < deadline)
        @(tick);
      if (!block_beats_taken.exists(token) || block_beats_taken[token] < 16)
        fail($sformatf("%s: block %h not taken by the formatter stream", where, token_id[token]));
    endtask

    // the first access of each port after a channel reset: a whole block offered throughout the reset,
    // and a threshold write in the first hclk cycle, on which the block's flag depends
    static task automatic after_channel_reset(input int lane, input int follower, input int cut_taken, input string where);
      longint first_beat;
      logic [31:0] data;
      logic error;
      logic abandoned;
      int tokens [$];
      longint starts [$];

      wait_reset_end();
      ahb_start_now = 1'b1;
      ahb_transfer(1'b1, lane_register(lane, THRESHOLD), 32'h0803, 3'd2, data, error, abandoned);
      if (error || abandoned)
        fail($sformatf("%s: threshold write in the first cycle after the reset: %s", where, abandoned ? "abandoned" : "ERROR"));
      threshold_errored[lane] = 3;
      threshold_burst[lane] = 8;

      wait_block_taken(follower, 400, where);
      first_beat = first_beat_after_reset - reset_high_edge - (requested.test_mode ? 0 : 4);
      if (first_beat > 16)
        fail($sformatf("%s: first formatter beat after the reset taken %0d cycles after it ended", where, first_beat));
      wait_clk(20);
      dropped_expected = cut_taken < 16 ? 1 : 0;
      ahb_check(FMT_DROPPED, dropped_expected, '1, {where, " FMT_DROPPED"});
      ahb_check(COPIES_HELD, 32'd1 << (8 * lane), 32'h7f7f7f7f, {where, " COPIES_HELD"});
      ahb_check(lane_register(lane, THRESHOLD), 32'h0803, 32'hffff, {where, " THRESHOLD"});

      @(tick);
      tokens.push_back(follower);
      push_idle(lane, 16);
      track_gaps = 1'b0;
      track_noise = 2;
      write_track(lane, tokens, 4, 1, 1'b1, starts);
      wait_traffic(150);
      check_drained(where);
      check_lane_counters(lane, where);
    endtask

    // rst_n at each beat of a copy: the cut block is dropped, the next one is kept
    static task automatic cut_block_sweep();
      for (int beat = 0; beat < 16; beat++) begin
        int lane;
        int cut;
        int follower;
        int taken;

        lane = beat % LANES;
        cut = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
        threshold_errored[lane] = 3;
        threshold_burst[lane] = 8;
        follower = make_block(lane, CORRUPT, 6, 1'b0, 1'b0);

        @(tick);
        queue_copy(cut, cycle);
        do
          @(fmt_taken);
        while (fmt_taken_last.token != cut || fmt_taken_last.word != beat);
        @(tick);
        channel_reset_assert();
        // the follower is offered once the reset is in effect, so that none of its beats is taken before it
        queue_copy(follower, cycle + 6);
        wait_clk(8);
        taken = block_beats_taken[cut];
        channel_reset_release();
        $display("rst_n at beat %0d of a copy: %0d beats taken before the reset", beat, taken);
        after_channel_reset(lane, follower, taken, $sformatf("reset at beat %0d", beat));
      end
    endtask

    // rst_n just after a formatter beat that is not a block's last; the formatter keeps only that block's rest,
    // which a channel reset cuts into a short block
    static task automatic channel_reset_in_copy(output int cut);
      beat_t rest [$];
      do
        @(fmt_taken);
      while (fmt_taken_last.word == 15 || fmt_taken_last.token < 0);
      @(tick);
      cut = fmt_taken_last.token;
      channel_reset_assert();
      foreach (fmt_queue[i])
        if (fmt_queue[i].token == cut)
          rest.push_back(fmt_queue[i]);
      fmt_queue = rest;
    endtask

    // channel reset alone in mid-traffic, with accesses answered during it
    static task automatic mid_traffic_channel_reset();
      int cut;
      int taken;
      int follower;

      program_lanes(2, 1, 12);
      traffic_noise = 3;
      traffic_gaps = 1'b1;
      traffic_missed_percent = 10;
      start_traffic(4'hf, 2, 3);
      wait_clk(1300);
      channel_reset_in_copy(cut);
      wait_clk(10);

      ahb_expect_error(1'b0, counter_register(0, 0), 3'd2, "top register read during the channel reset");
      ahb_expect_error(1'b0, lane_register(1, THRESHOLD), 3'd2, "lane register read during the channel reset");
      ahb_expect_error(1'b1, lane_register(2, DISTANCE), 3'd2, "lane register write during the channel reset");
      ahb_expect_error(1'b1, FMT_DROPPED, 3'd2, "read-only write during the channel reset");
      ahb_expect_error(1'b0, COPIES_HELD, 3'd2, "top register read during the channel reset");
      if (rst_n)
        fail("bench: channel reset released before its accesses ended");

      taken = block_beats_taken[cut];
      threshold_errored[1] = 3;
      threshold_burst[1] = 8;
      follower = make_block(1, CORRUPT, 6, 1'b0, 1'b0);
      @(tick);
      queue_copy(follower, cycle);
      channel_reset_release();
      $display("channel reset in mid-traffic: %0d beats of the cut copy taken before it", taken);
      after_channel_reset(1, follower, taken, "mid-traffic channel reset");

      program_lanes(2, 1, 12);
      run_traffic("traffic after the channel reset", 4'hf, 1, 3);
    endtask

    // The tick count restarts with the channel reset, so a copy written in the same cycle after two resets must
    // time out and return its header in the same cycle, whatever the tick phase was before each reset. The
    // second reset starts 28 cycles off the first one's tick phase.
    static task automatic timeout_after_resets();
      longint asserted;
      longint first [LANES];

      for (int pass = 0; pass < 2; pass++) begin
        int tokens [LANES];
        longint seen [LANES];
        longint base;
        int left;

        @(tick);
        while (pass == 1 && (cycle - asserted) % 64 != 28)
          @(tick);
        asserted = cycle;
        channel_reset_assert();
        wait_clk(8);
        channel_reset_release();
        wait_reset_end();
        base = cycle;

        // copies time out 22 ticks after their write with DISTANCE at 0
        for (int lane = 0; lane < LANES; lane++)
          ahb_write(lane_register(lane, DISTANCE), 0);
        if (cycle > base + 250)
          fail($sformatf("bench: DISTANCE writes after the reset ended only at cycle %0d of 250", cycle - base));
        for (int lane = 0; lane < LANES; lane++) begin
          tokens[lane] = lost_block(lane);
          queue_copy(tokens[lane], base + 300 + 64 * lane);
          expect_verdict(tokens[lane]);
          seen[lane] = -1;
        end

        left = LANES;
        while (left > 0 && cycle < base + 3000) begin
          @(tick);
          if (sampled_rw_valid && sampled_rw_header)
            for (int lane = 0; lane < LANES; lane++)
              if (seen[lane] < 0 && sampled_rw_id == token_id[tokens[lane]]) begin
                seen[lane] = cycle - base;
                left--;
              end
        end
        wait_clk(300);
        check_drained($sformatf("time-outs after reset %0d", pass + 1));

        for (int lane = 0; lane < LANES; lane++) begin
          if (pass == 0)
            first[lane] = seen[lane];
          else if (seen[lane] != first[lane])
            fail($sformatf("timed-out copy of lane %0d: header %0d cycles after the second reset, %0d after the first",
                           lane, seen[lane], first[lane]));
        end
        $display("time-out headers after reset %0d at cycles %0d %0d %0d %0d", pass + 1, seen[0], seen[1], seen[2],
                 seen[3]);
      end
    endtask

    static task automatic run_chanreset();
      watchdog_cycles = 200000;
      start_resets(1'b0);
      cut_block_sweep();
      mid_traffic_channel_reset();
      copy_beats_meet_registers();
      lanes_in_step();
      timeout_after_resets();
    endtask

    // Every copy must be counted once in COPIES_HELD, also when a register beat holds its last beat back.
    // The bench cannot see when a register beat will reach the down bus, so each last beat is offered in the
    // cycle, counted from the hclk edge that took the address, in which the previous access reached the bus,
    // until one last beat of the lane has met a register beat.
    static task automatic copy_beats_meet_registers();
      int copies [LANES];
      int delay;
      int accesses;
      logic [31:0] held;
      logic [31:0] expected;

      // no copy may time out while it waits without a block
      for (int lane = 0; lane < LANES; lane++) begin
        ahb_write(lane_register(lane, DISTANCE), 2000);
        copies[lane] = 0;
      end

      delay = 8;
      accesses = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int token;
        int meetings;

        // last beat's payload on the port for about 20 cycles before its valid
        @(tick);
        token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
        queue_copy(token, cycle);
        fmt_queue[fmt_queue.size() - 1].earliest = cycle + 40;
        copies[lane]++;
        do
          @(fmt_taken);
        while (fmt_taken_last.token != token || fmt_taken_last.word != 14);
        @(tick);
        requested.fmt_data = fmt_queue[0].data;
        requested.fmt_last = 1'b1;
        request_inputs();
        wait_block_taken(token, 100, "copy with its last beat shown early");

        // last beat against a register beat
        meetings = 0;
        for (int attempt = 0; attempt < 24 && meetings == 0; attempt++) begin
          longint start;
          longint stop;
          logic twice;

          @(tick);
          token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
          queue_copy(token, cycle);
          fmt_queue[fmt_queue.size() - 1].earliest = cycle + 100000;
          copies[lane]++;
          do
            @(fmt_taken);
          while (fmt_taken_last.token != token || fmt_taken_last.word != 14);
          wait_clk(2);

          stop = -1;
          twice = 1'b0;
          fork
            begin
              if (accesses % 2 == 0)
                set_threshold(accesses / 2 % LANES, threshold_errored[accesses / 2 % LANES],
                              threshold_burst[accesses / 2 % LANES]);
              else
                ahb_check(lane_register(accesses / 2 % LANES, DISTANCE), 2000, 32'h0fff,
                          "DISTANCE read among copy beats");
              accesses++;
            end
            begin
              @(ahb_address_taken);
              start = cycle;
              fmt_queue[0].earliest = start + delay;
              while (stop < 0 && cycle < start + 100) begin
                @(tick);
                if (!sampled_fmt_ready)
                  stop = cycle;
              end
              @(tick);
              twice = !sampled_fmt_ready;
            end
          join
          wait_block_taken(token, 100, "copy against a register beat");
          if (stop < 0) begin
            fail("register access among copy beats never held fmt_ready low");
            break;
          end

          // With the stream idle a register beat holds fmt_ready low for one cycle, and for two when it holds a beat.
          // The cycle in which the register beat was on the bus is the target of the next attempt.
          if (fmt_taken_cycle == stop - 1 && twice) begin
            meetings++;
            delay = int'(stop - 1 - start);
          end else
            delay = int'(stop - 2 - start);
        end
        $display("lane %0d: %0d copies, last beat held by a register beat %0d times", lane, copies[lane], meetings);
        if (meetings == 0)
          fail($sformatf("bench: no last beat of lane %0d met a register beat", lane));
      end

      expected = {1'b0, 7'(copies[3]), 1'b0, 7'(copies[2]), 1'b0, 7'(copies[1]), 1'b0, 7'(copies[0])};
      ahb_read(COPIES_HELD, held);
      if ((held & 32'h7f7f7f7f) != expected)
        fail($sformatf("COPIES_HELD reads %h after copies met register beats, expected %h", held & 32'h7f7f7f7f,
                       expected));

      channel_reset(8);
      wait_reset_end();
    endtask

    // Tracks that start in the same cycle on every lane, so that verdicts of several lanes reach the header
    // queue together and must leave in lane order. Only lane 0 flags its first block, which moves the queue by
    // one entry. rw_ready is low through the first three rounds, runs until eight blocks have returned their
    // data and is low again through the last four, so that the areas freed by the first eight are taken again
    // while the ninth still waits with its data.
    static task automatic lanes_in_step();
      int tokens [LANES][$];
      longint write_cycle [$];
      int write_token [$];
      longint lead;
      int returned;
      logic watching;
      int seen;
      logic [17:0] order [$];

      program_lanes(0, 0, 12);
      latency_on = 1'b0;
      rw_low_first = cycle + 1;
      rw_low_last = cycle + 1000000;
      rw_ready_mode = 1;

      @(tick);
      lead = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (sample_queue[lane].size() > lead)
          lead = sample_queue[lane].size();
      for (int lane = 0; lane < LANES; lane++) begin
        longint starts [$];
        for (int b = 0; b < 7; b++)
          tokens[lane].push_back(make_block(lane, b == 0 && lane > 0 ? CLEAN : TAIL, 0, 1'b0, 1'b0));
        push_idle(lane, 900 + int'(lead) - sample_queue[lane].size());
        track_gaps = 1'b0;
        track_noise = 1;
        write_track(lane, tokens[lane], 4, 1, 1'b1, starts);
        foreach (tokens[lane][i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[lane][i]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);

      // headers in the order taken
      watching = 1'b1;
      seen = headers_seen;
      fork
        while (watching) begin
          @(tick);
          if (headers_seen != seen)
            order.push_back({sampled_rw_head, sampled_rw_id});
          seen = headers_seen;
        end
        begin
          // eight blocks out after the third round
          while (!token_last_bit.exists(tokens[LANES - 1][2]) || cycle < token_last_bit[tokens[LANES - 1][2]] + 60)
            @(tick);
          returned = blocks_returned;
          rw_low_last = cycle;
          while (blocks_returned < returned + 8)
            @(tick);
          rw_low_first = cycle + 1;
          rw_low_last = cycle + 1000000;

          while (!token_last_bit.exists(tokens[LANES - 1][6]) || cycle < token_last_bit[tokens[LANES - 1][6]] + 100)
            @(tick);
          rw_low_last = cycle;
          wait_traffic(0);
          while (cycle < token_last_bit[tokens[LANES - 1][6]] + 2000 && (pending_data.size() > 0
                 || expect_queue[0].size() > 0 || expect_queue[1].size() > 0 || expect_queue[2].size() > 0
                 || expect_queue[3].size() > 0))
            @(tick);
          wait_clk(50);
          watching = 1'b0;
        end
      join
      rw_ready_mode = 0;

      // verdicts of one round leave in lane order
      for (int b = 1; b < 7; b++) begin
        int previous;
        previous = -1;
        for (int lane = 0; lane < LANES; lane++) begin
          int position;
          position = -1;
          foreach (order[i])
            if (order[i] == {2'(lane), token_id[tokens[lane][b]]})
              position = i;
          if (position <= previous) begin
            fail($sformatf("lanes in step: header of lane %0d in round %0d not after the lanes below it", lane, b));
            break;
          end
          previous = position;
        end
      end
      latency_on = 1'b1;
      check_drained("lanes in step");
      check_counters("lanes in step");
      ahb_check(RW_STATUS, 0, 32'h01ff003f, "RW_STATUS after the lanes in step");
    endtask

    // hresetn alone while the channel runs
    static task automatic run_ahbreset();
      logic [31:0] written [LANES];

      watchdog_cycles = 200000;
      start_resets(1'b0);
      program_lanes(2, 1, 12);
      for (int lane = 0; lane < LANES; lane++)
        written[lane] = 32'h0102;
      traffic_noise = 2;
      traffic_gaps = 1'b1;
      traffic_missed_percent = 8;
      traffic_coarse = 1'b1;
      start_traffic(4'hf, 3, 3);

      fork
        wait_traffic(200);
        for (int pulse = 0; pulse < 16; pulse++) begin
          int lane;
          logic [31:0] data;
          logic error;
          logic abandoned;
          logic [31:0] value;

          lane = pulse % LANES;
          wait_clk(random_range(300, 900));

          // An access in flight is abandoned. An odd pulse cuts a write of the value already held, except from
          // pulse 8 on, where the write is cut before it can have left the slave and must not take effect.
          value = written[lane];
          if (pulse >= 8)
            value[7:0] = 8'((value[7:0] + 1) % 3);
          fork
            if (pulse % 2 == 0)
              ahb_transfer(1'b0, counter_register(lane, 0), '0, 3'd2, data, error, abandoned);
            else
              ahb_transfer(1'b1, lane_register(lane, THRESHOLD), value, 3'd2, data, error, abandoned);
            // from pulse 8 on, hresetn falls in the first cycle of the data phase, before the request can
            // have left the slave
            begin
              @(ahb_address_taken);
              if (pulse < 8)
                repeat (pulse % 3)
                  @(posedge hclk);
              ahb_reset_pulse(4, pulse >= 8);
            end
          join

          // first cycle after the release, or ten idle cycles later for the last four pulses
          if (pulse >= 12)
            repeat (10)
              @(posedge hclk);
          else
            ahb_start_now = 1'b1;
          if (pulse % 2 == 1 && pulse >= 8 && pulse < 12) begin
            ahb_transfer(1'b0, lane_register(lane, DISTANCE), '0, 3'd2, data, error, abandoned);
            if (error || abandoned)
              fail($sformatf("read in the first cycle after hresetn: %s", abandoned ? "abandoned" : "ERROR"));
            else if (data[11:0] != 12'd12)
              fail($sformatf("read in the first cycle after hresetn: DISTANCE %0d reads %h, expected 12", lane, data));
            ahb_check(lane_register(lane, THRESHOLD), written[lane], 32'hffff, "threshold after a write cut by hresetn");
          end else if (pulse % 2 == 0) begin
            value = {16'd0, 8'(random_range(0, 8)), 8'(random_range(0, 2))};
            ahb_transfer(1'b1, lane_register(lane, THRESHOLD), value, 3'd2, data, error, abandoned);
            if (error || abandoned)
              fail($sformatf("write in the first cycle after hresetn: %s", abandoned ? "abandoned" : "ERROR"));
            else
              written[lane] = value;
            ahb_check(lane_register(lane, THRESHOLD), written[lane], 32'hffff, "threshold written after hresetn");
          end else begin
            ahb_transfer(1'b0, lane_register(lane, THRESHOLD), '0, 3'd2, data, error, abandoned);
            if (error || abandoned)
              fail($sformatf("read in the first cycle after hresetn: %s", abandoned ? "abandoned" : "ERROR"));
            else if (data[15:0] != written[lane][15:0])
              fail($sformatf("read in the first cycle after hresetn: THRESHOLD %0d reads %h, expected %h", lane, data,
                             written[lane]));
          end
        end
      join
      check_drained("traffic through AHB resets");
      check_counters("traffic through AHB resets");
      write_across_hresetn();
    endtask

    // A write whose address phase is already on the bus while hresetn is low is taken in the first cycle
    // after the release and writes the data of its own data phase. The write ahead of it leaves other data
    // on ahb_hwdata.
    static task automatic write_across_hresetn();
      for (int lane = 0; lane < 2; lane++) begin
        logic [31:0] data;
        logic error;
        logic abandoned;

        set_threshold(lane, 3, 6);
        fork
          ahb_reset_pulse(4);
          begin
            @(negedge hresetn);
            ahb_transfer(1'b1, lane_register(lane, THRESHOLD), 32'h0000_0205, 3'd2, data, error, abandoned);
          end
        join
        if (error || abandoned)
          fail($sformatf("write started during hresetn: %s", abandoned ? "abandoned" : "ERROR"));
        threshold_errored[lane] = 5;
        threshold_burst[lane] = 2;
        ahb_check(lane_register(lane, THRESHOLD), 32'h0000_0205, 32'hffff, "THRESHOLD written across hresetn");
      end
    endtask

    static task automatic handshake_setup(input int kind);
      int token;
      if (kind == LANE_READ || kind == LANE_WRITE) begin
        ahb_write(lane_register(sweep_lane, THRESHOLD), 32'h0a0b);
      end else begin
        token = make_block(1, CLEAN, 0, 1'b0, 1'b0);
        @(tick);
        queue_copy(token, cycle);
        wait_block_taken(token, 200, "handshake set-up");
        wait_clk(10);
      end
    endtask

    static task automatic handshake_access(input int kind, output logic [31:0] data, output logic error, output logic abandoned);
      case (kind)
        LANE_READ: ahb_transfer(1'b0, lane_register(sweep_lane, THRESHOLD), '0, 3'd2, data, error, abandoned);
        LANE_WRITE: ahb_transfer(1'b1, lane_register(sweep_lane, THRESHOLD), 32'h0c0d, 3'd2, data, error, abandoned);
        TOP_READ: ahb_transfer(1'b0, COPIES_HELD, '0, 3'd2, data, error, abandoned);
        default: ahb_transfer(1'b1, COPIES_HELD, '1, 3'd2, data, error, abandoned);
      endcase
    endtask

    // rst_n asserted in each clk cycle of a register handshake in turn
    static task automatic handshake_sweep(input int kind);
      string name;
      realtime start;
      int length;
      int okay;
      int erred;
      logic [31:0] data;
      logic error;
      logic abandoned;

      name = kind == LANE_READ ? $sformatf("lane %0d register read", sweep_lane)
             : kind == LANE_WRITE ? $sformatf("lane %0d register write", sweep_lane)
             : kind == TOP_READ ? "top register read" : "top register write";
      handshake_setup(kind);
      fork
        handshake_access(kind, data, error, abandoned);
        begin
          @(ahb_address_taken);
          start = $realtime;
        end
      join
      // at least the two crossings of the bridge, however short the undisturbed access
      length = int'(($realtime - start) / clk_period) + 3;
      if (length < 16)
        length = 16;
      if (error || abandoned)
        fail($sformatf("undisturbed %s failed", name));
      channel_reset(8);

      okay = 0;
      erred = 0;
      for (int offset = 0; offset <= length; offset++) begin
        handshake_setup(kind);
        fork
          handshake_access(kind, data, error, abandoned);
          begin
            @(ahb_address_taken);
            @(tick);
            wait_clk(offset);
            channel_reset_assert();
            wait_clk(8);
            channel_reset_release();
          end
        join
        if (abandoned)
          fail($sformatf("%s with rst_n at cycle %0d abandoned", name, offset));
        else if (error)
          erred++;
        else begin
          okay++;
          if (kind == LANE_READ && data[15:0] != 16'h0a0b)
            fail($sformatf("%s with rst_n at cycle %0d: OKAY with %h", name, offset, data));
          if (kind == TOP_READ && (data & 32'h7f7f7f7f) != 32'h0100)
            fail($sformatf("%s with rst_n at cycle %0d: OKAY with %h", name, offset, data));
        end
        wait_reset_end();
        wait_clk(4);
        if (kind == LANE_READ || kind == LANE_WRITE)
          ahb_check(lane_register(sweep_lane, THRESHOLD), 32'h0408, '1, $sformatf("%s, next access after rst_n at cycle %0d", name, offset));
        else
          ahb_check(COPIES_HELD, 0, 32'h7f7f7f7f, $sformatf("%s, next access after rst_n at cycle %0d", name, offset));
      end
      $display("%s: %0d cycles swept, %0d OKAY and %0d ERROR responses", name, length + 1, okay, erred);
    endtask

    static task automatic run_bridge();
      logic [11:0] read_only [$];
      logic [31:0] value;
      logic [31:0] data;

      watchdog_cycles = 200000;
      start_resets(1'b0);
      find_taps();
      program_lanes(2, 1, 12);
      traffic_noise = 1;
      run_traffic("traffic before the register checks", 4'hf, 1, 2);

      // read-only registers ignore writes
      read_only.push_back(RW_STATUS);
      read_only.push_back(RW_OVERFLOW);
      read_only.push_back(FMT_DROPPED);
      read_only.push_back(COPIES_HELD);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 5; index++)
          read_only.push_back(counter_register(lane, index));
        read_only.push_back(lane_register(lane, LANE_STATUS));
        read_only.push_back(lane_register(lane, UNMATCHED));
      end
      foreach (read_only[i]) begin
        ahb_read(read_only[i], value);
        ahb_write(read_only[i], ~value);
        ahb_check(read_only[i], value, '1, "read-only register after a write");
      end

      // read-write registers, each lane its own
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] coefficients [4];
        for (int i = 0; i < 4; i++) begin
          coefficients[i] = random_next();
          ahb_write(lane_register(lane, 4 * i), coefficients[i]);
        end
        ahb_write(lane_register(lane, THRESHOLD), 32'h0000_0500 + lane);
        ahb_write(lane_register(lane, DISTANCE), 32'h0000_0100 + lane);
        for (int i = 0; i < 4; i++)
          ahb_check(lane_register(lane, 4 * i), coefficients[i] & tap_mask(i % 2 == 1), i % 2 == 1 ? 32'h00ffffff : '1,
                    $sformatf("coefficient register %0d of lane %0d", i, lane));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        ahb_check(lane_register(lane, THRESHOLD), 32'h0000_0500 + lane, 32'hffff, $sformatf("THRESHOLD %0d", lane));
        ahb_check(lane_register(lane, DISTANCE), 32'h0000_0100 + lane, 32'h0fff, $sformatf("DISTANCE %0d", lane));
        ahb_write(lane_register(lane, COEF_EVEN_LO), cursor_word(1'b0));
        ahb_write(lane_register(lane, COEF_EVEN_HI), cursor_word(1'b1));
        ahb_write(lane_register(lane, COEF_ODD_LO), cursor_word(1'b0));
        ahb_write(lane_register(lane, COEF_ODD_HI), cursor_word(1'b1));
      end

      // ERROR responses: size, alignment, unmapped addresses
      for (int i = 0; i < 3; i++) begin
        logic [2:0] size;
        size = i == 0 ? 3'd0 : i == 1 ? 3'd1 : 3'd3;
        ahb_expect_error(1'b0, counter_register(0, 0), size, "read of wrong size");
        ahb_expect_error(1'b1, lane_register(2, THRESHOLD), size, "write of wrong size");
      end
      ahb_check(lane_register(2, THRESHOLD), 32'h0000_0502, 32'hffff, "THRESHOLD after writes of wrong size");
      for (int i = 0; i < 5; i++) begin
        logic [11:0] address;
        address = i == 0 ? 12'h041 : i == 1 ? 12'h042 : i == 2 ? 12'h043 : i == 3 ? 12'h112 : 12'h301;
        ahb_expect_error(1'b0, address, 3'd2, "misaligned read");
        ahb_expect_error(1'b1, address, 3'd2, "misaligned write");
      end
      ahb_check(lane_register(0, THRESHOLD), 32'h0000_0500, 32'hffff, "THRESHOLD after misaligned writes");
      for (int i = 0; i < 10; i++) begin
        logic [11:0] address;
        case (i)
          0: address = 12'h010;
          1: address = 12'h03c;
          2: address = 12'h054;
          3: address = 12'h05c;
          4: address = 12'h0c0;
          5: address = 12'h0fc;
          6: address = 12'h120;
          7: address = 12'h1fc;
          8: address = 12'h500;
          default: address = 12'hffc;
        endcase
        ahb_expect_error(1'b0, address, 3'd2, "unmapped read");
        ahb_expect_error(1'b1, address, 3'd2, "unmapped write");
      end

      // a one-beat INCR burst is a single transfer
      ahb_next_burst = 3'd1;
      ahb_write(lane_register(3, THRESHOLD), 32'h0000_0603);
      ahb_next_burst = 3'd1;
      ahb_read(lane_register(3, THRESHOLD), data);
      if (data[15:0] != 16'h0603)
        fail($sformatf("THRESHOLD 3 reads %h after a one-beat INCR write of 0603", data));

      channel_reset(8);
      handshake_sweep(LANE_READ);
      handshake_sweep(LANE_WRITE);
      handshake_sweep(TOP_READ);
      handshake_sweep(TOP_WRITE);

      program_lanes(2, 1, 12);
      run_traffic("traffic after the handshake sweeps", 4'hf, 1, 2);
      verdict_read_sweep();
      lockstep_read_sweep();
    endtask

    // Every block of these tracks is flagged, and a read of its lane's THRESHOLD starts 25 to 30 cycles after
    // the block's last sample pair. The read beat then reaches the lane within a few cycles of the verdict
    // beat, which must still go first. The lanes are 157 cycles apart so that each meets other hclk phases.
    static task automatic verdict_read_sweep();
      int tokens [LANES][$];
      longint write_cycle [$];
      int write_token [$];

      program_lanes(0, 0, 12);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        longint starts [$];
        for (int b = 0; b < SWEEP_BLOCKS; b++)
          tokens[lane].push_back(make_block(lane, TAIL, 0, 1'b0, 1'b0));
        push_idle(lane, 900 + SWEEP_STAGGER * lane);
        track_gaps = 1'b0;
        track_noise = 1;
        write_track(lane, tokens[lane], 4, 1, 1'b1, starts);
        foreach (tokens[lane][i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[lane][i]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);

      latency_quiet = 1'b1;
      for (int b = 0; b < SWEEP_BLOCKS; b++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int token;
          token = tokens[lane][b];
          while (!token_last_bit.exists(token) || cycle < token_last_bit[token] + SWEEP_FIRST + b % SWEEP_OFFSETS)
            @(tick);
          if (cycle > token_last_bit[token] + SWEEP_FIRST + b % SWEEP_OFFSETS)
            fail($sformatf("read of lane %0d for block %0d started %0d cycles late", lane, b,
                           cycle - token_last_bit[token] - SWEEP_FIRST - b % SWEEP_OFFSETS));
          ahb_check(lane_register(lane, THRESHOLD), 0, 32'hffff,
                    $sformatf("THRESHOLD %0d read against the verdict of block %0d", lane, b));
        end
      end
      wait_traffic(200);
      latency_quiet = 1'b0;
      check_drained("reads against verdict beats");
      check_counters("reads against verdict beats");
    endtask

    // With no gap in a block's look-ahead and no header of another lane ahead of its own, the budget has three
    // header beats and one gap cycle to spare. A register read beat must not use them.
    static task automatic quiet_latency(input int latency, input int lane, input logic [15:0] id);
      if (latency > latency_budget - 4)
        fail($sformatf("verify latency %0d of lane %0d id %h with no gap and no other header ahead, above %0d cycles",
                       latency, lane, id, latency_budget - 4));
    endtask

    // The four lanes read identical tracks, so their flagged verdicts reach the top in one cycle and the top
    // then gives the lanes new rewrite areas one a cycle, lane 0 first. A read of lane 3 whose beat is ready
    // right after its verdict is refused twice before it is taken, and must still be answered.
    static task automatic lockstep_read_sweep();
      int tokens [LANES][$];
      longint write_cycle [$];
      int write_token [$];

      program_lanes(0, 0, 12);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        longint starts [$];
        for (int b = 0; b < LOCKSTEP_BLOCKS; b++)
          tokens[lane].push_back(make_block(lane, TAIL, 0, 1'b0, 1'b0));
        push_idle(lane, 900);
        track_gaps = 1'b0;
        track_noise = 1;
        write_track(lane, tokens[lane], 4, 1, 1'b1, starts);
        foreach (tokens[lane][i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[lane][i]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);

      for (int b = 0; b < LOCKSTEP_BLOCKS; b++) begin
        int token;
        token = tokens[LANES - 1][b];
        while (!token_last_bit.exists(token) || cycle < token_last_bit[token] + LOCKSTEP_FIRST + b)
          @(tick);
        ahb_check(lane_register(LANES - 1, THRESHOLD), 0, 32'hffff,
                  $sformatf("THRESHOLD %0d read against the verdicts of all lanes, block %0d", LANES - 1, b));
      end
      wait_traffic(200);
      check_drained("reads against verdicts of all lanes");
      check_counters("reads against verdicts of all lanes");
    endtask

    // malformed copies on lane 2 among good ones
    static task automatic drop_rules();
      int good [$];
      int bad;
      logic [31:0] held;
      longint starts [$];

      set_threshold(2, 2, 1);
      ahb_write(lane_register(2, DISTANCE), 100);
      for (int i = 0; i < 4; i++)
        good.push_back(make_block(2, CORRUPT, 4, 1'b1, 1'b0));

      @(tick);
      queue_copy(good[0], cycle);

      // ID in the first word differs from fmt_id
      bad = make_block(2, CLEAN, 0, 1'b0, 1'b0);
      queue_copy(bad, cycle);
      fmt_queue[fmt_queue.size() - 16].data[23:8] = ~token_id[bad];
      queue_copy(good[1], cycle);

      // fmt_last on the tenth beat
      bad = make_block(2, CLEAN, 0, 1'b0, 1'b0);
      queue_copy(bad, cycle);
      for (int i = 0; i < 6; i++)
        void'(fmt_queue.pop_back());
      fmt_queue[fmt_queue.size() - 1].last = 1'b1;
      queue_copy(good[2], cycle);

      // no fmt_last on the 16th beat, the block ends four beats later
      bad = make_block(2, CLEAN, 0, 1'b0, 1'b0);
      queue_copy(bad, cycle);
      fmt_queue[fmt_queue.size() - 1].last = 1'b0;
      queue_copy(bad, cycle);
      for (int i = 0; i < 12; i++)
        void'(fmt_queue.pop_back());
      fmt_queue[fmt_queue.size() - 1].last = 1'b1;
      queue_copy(good[3], cycle);

      wait_block_taken(good[3], 400, "drop rules");
      wait_clk(20);
      dropped_expected += 3;
      ahb_check(FMT_DROPPED, dropped_expected, '1, "FMT_DROPPED after the drop rules");
      ahb_read(COPIES_HELD, held);
      if (held[22:16] != 7'd4)
        fail($sformatf("lane 2 holds %0d copies after the drop rules, expected 4", held[22:16]));

      // the good copies are verified, with back-pressure on the rewrite stream
      rw_ready_mode = 2;
      latency_on = 1'b0;
      @(tick);
      push_idle(2, 16);
      track_gaps = 1'b1;
      track_noise = 2;
      write_track(2, good, 4, 2, 1'b0, starts);
      wait_traffic(400);
      rw_ready_mode = 0;
      latency_on = 1'b1;
      check_drained("drop rules");
      check_counters("drop rules");
    endtask

    // flagged blocks on every lane while rw_ready stalls, so that the rewrite buffer's data slots are taken
    // and freed while other blocks are still held
    static task automatic stalled_rewrite();
      longint write_cycle [$];
      int write_token [$];

      program_lanes(0, 0, 12);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];
        for (int b = 0; b < STALL_BLOCKS; b++) begin
          if (random_range(0, 2) == 0)
            tokens.push_back(make_block(lane, TAIL, 0, 1'b0, 1'b0));
          else
            tokens.push_back(make_block(lane, CORRUPT, random_range(1, 6), random_range(0, 1) == 1, 1'b0));
        end
        push_idle(lane, 900 + 211 * lane);
        track_gaps = 1'b1;
        track_noise = 1;
        write_track(lane, tokens, 4, 2, 1'b1, starts);
        foreach (tokens[i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);

      rw_stalled = 1'b1;
      rw_target = STALL_FEWEST;
      rw_ready_mode = 3;
      latency_on = 1'b0;
      wait_traffic(50);
      rw_ready_mode = 0;
      wait_clk(1500);
      latency_on = 1'b1;
      check_drained("blocks held through rw_ready stalls");
      check_counters("blocks held through rw_ready stalls");
      ahb_check(RW_STATUS, 0, 32'h01ff003f, "RW_STATUS after rw_ready stalls");
    endtask

    // a block cut short by the end of its track, after byte 2
    static function automatic int cut_block(input int lane, input int reached);
      int token;
      token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
      token_cut[token] = reached;
      token_errored[token] = 128 - reached;
      token_burst[token] = 128 - reached;
      token_flagged[token] = 128 - reached > threshold_errored[lane] || 128 - reached > threshold_burst[lane];
      token_header[token][15:0] = {8'(128 - reached), 8'(128 - reached)};
      return token;
    endfunction

    // a retired copy returns as missed and retired, whatever its block held
    static function automatic void expect_retired(input int token);
      token_missed[token] = 1'b1;
      token_flagged[token] = 1'b1;
      token_errored[token] = 0;
      token_burst[token] = 0;
      token_header[token][57:56] = 2'b11;
      token_header[token][15:0] = '0;
    endfunction

    // a copy whose block is never read, so that it times out
    static function automatic int lost_block(input int lane);
      int token;
      token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
      expect_retired(token);
      return token;
    endfunction

    static task automatic insert_copy(inout longint write_cycle [$], inout int write_token [$], input longint at,
                                      input int token);
      int position;
      position = write_cycle.size();
      for (int j = 0; j < write_cycle.size(); j++) begin
        if (write_cycle[j] > at) begin
          position = j;
          break;
        end
      end
      write_cycle.insert(position, at);
      write_token.insert(position, token);
    endtask

    // lane register reads with known values until hammer_on falls
    static task automatic read_hammer();
      int lane;
      hammer_done = 1'b0;
      hammer_reads = 0;
      lane = hammer_lane >= 0 ? hammer_lane : 0;
      while (hammer_on) begin
        if (hammer_reads % 2 == 0)
          ahb_check(lane_register(lane, THRESHOLD), {16'd0, 8'(threshold_burst[lane]), 8'(threshold_errored[lane])},
                    32'hffff, $sformatf("THRESHOLD %0d read among verdict and copy beats", lane));
        else
          ahb_check(lane_register(lane, DISTANCE), 12, 32'h0fff,
                    $sformatf("DISTANCE %0d read among verdict and copy beats", lane));
        hammer_reads++;
        lane = hammer_lane >= 0 ? hammer_lane : (lane + 1) % LANES;
      end
      hammer_done = 1'b1;
    endtask

    static task automatic traffic_with_reads(input int drain);
      hammer_on = 1'b1;
      fork
        read_hammer();
        begin
          longint deadline;
          wait_traffic(drain);
          deadline = cycle + 20000;
          while (cycle < deadline && (pending_data.size() > 0 || expect_queue[0].size() > 0 || expect_queue[1].size() > 0
                                      || expect_queue[2].size() > 0 || expect_queue[3].size() > 0))
            @(tick);
          wait_clk(100);
          hammer_on = 1'b0;
        end
      join
      $display("%0d lane register reads among the traffic", hammer_reads);
    endtask

    static task automatic program_coefficients(input int lane, input int tap, input int gain);
      logic [63:0] even;
      even = '0;
      even[8 * tap +: 8] = 8'(gain);
      ahb_write(lane_register(lane, COEF_EVEN_LO), even[31:0]);
      ahb_write(lane_register(lane, COEF_EVEN_HI), even[63:32]);
      ahb_write(lane_register(lane, COEF_ODD_LO), even[31:0]);
      ahb_write(lane_register(lane, COEF_ODD_HI), even[63:32]);
    endtask

    // A single tap on both phases only moves or scales the ideal samples, so the detectors still see a clean
    // 1 - D channel and every verdict stays known. Each tap is used alone with large gains of either sign.
    static task automatic run_equalizer();
      int gains [7] = '{127, -128, 96, 64, -96, 48, -64};

      watchdog_cycles = 300000;
      start_resets(1'b0);
      find_taps();
      program_lanes(2, 1, 12);
      traffic_noise = 2;
      traffic_gaps = 1'b1;
      traffic_missed_percent = 10;
      for (int set = 0; set < taps; set++) begin
        for (int lane = 0; lane < LANES; lane++)
          program_coefficients(lane, (set + 2 * lane) % taps, gains[(set + lane) % 7]);
        start_traffic(4'hf, 1, 2);
        if (set % 2 == 0)
          traffic_with_reads(200);
        else
          wait_traffic(200);
        check_drained($sformatf("coefficient set %0d", set));
        check_counters($sformatf("coefficient set %0d", set));
      end

      // Copies of one lane time out one after another while that lane's registers are read around their copy
      // and verdict beats. Twenty copies fit the rewrite buffer's data slots.
      // A track of three blocks follows the last time-out. The first two verdicts wait for the forwarding of
      // the retired copies, so the third block is not assigned and its copy returns retired. The first two
      // stay under the thresholds because their headers come far beyond the verify bound.
      // +expect_assigned expects the third block's own verdict instead, and the run must then fail.
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];
        logic [31:0] unmatched_before;
        logic [31:0] unmatched_after;

        ahb_read(lane_register(lane, UNMATCHED), unmatched_before);
        @(tick);
        for (int i = 0; i < 20; i++) begin
          int token;
          token = lost_block(lane);
          queue_copy(token, cycle);
          expect_verdict(token);
        end

        tokens = {make_block(lane, CLEAN, 0, 1'b0, 1'b0), make_block(lane, TAIL, 0, 1'b0, 1'b0),
                  make_block(lane, CORRUPT, 5, 1'b1, 1'b0)};
        if (!$test$plusargs("expect_assigned"))
          expect_retired(tokens[2]);
        push_idle(lane, 2575);
        track_gaps = traffic_gaps;
        track_noise = traffic_noise;
        write_track(lane, tokens, 24, 2, 1'b1, starts);
        queue_copy(tokens[0], starts[0] - 130);
        queue_copy(tokens[1], starts[1] - 768);
        queue_copy(tokens[2], starts[2] - 768);

        wait_clk(2100);
        hammer_lane = lane;
        traffic_with_reads(100);
        hammer_lane = -1;
        check_drained($sformatf("copies of lane %0d timed out", lane));

        ahb_read(lane_register(lane, UNMATCHED), unmatched_after);
        if (unmatched_after[15:0] == unmatched_before[15:0])
          fail($sformatf("UNMATCHED %0d stayed at %0d across the block left unassigned", lane, unmatched_after[15:0]));
      end
      check_counters("copies timed out");
      detector_ties();
      detector_margins();
      channel_reset(8);
      wait_reset_end();
      distance_timeouts();
      lone_timeouts();
    endtask

    // until the expected headers of the given lanes and all data have come
    static task automatic wait_headers(input int lane_mask, input int limit);
      longint deadline;
      logic waiting;
      deadline = cycle + limit;
      do begin
        @(tick);
        waiting = pending_data.size() > 0;
        for (int lane = 0; lane < LANES; lane++)
          waiting = waiting || (lane_mask[lane] && expect_queue[lane].size() > 0);
      end while (waiting && cycle < deadline);
      wait_clk(20);
    endtask

    // Lowering DISTANCE times out every held copy older than the new limit, one copy after another. The first
    // one is forwarded while the others retire, and each of its reads in SRAM 0 can wait one cycle for an ID
    // refill read, so its header must follow the register write within one forwarding and 32 cycles, which
    // also cover the time-out itself and the path to the header. The lanes go in pairs, because the rewrite
    // stream cannot return the data of four copies every 99 cycles.
    static task automatic distance_timeouts();
      int first [LANES];
      int last [2];
      longint written [LANES];

      program_lanes(2, 1, 200);
      @(tick);
      for (int pair = 0; pair < 2; pair++) begin
        for (int i = 0; i < RETIRE_COPIES; i++) begin
          for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
            last[pair] = lost_block(lane);
            queue_copy(last[pair], cycle);
            expect_verdict(last[pair]);
            if (i == 0)
              first[lane] = last[pair];
          end
        end
      end

      for (int pair = 0; pair < 2; pair++) begin
        wait_block_taken(last[pair], 32 * RETIRE_COPIES * (pair + 1) + 400, "copies held for a lower DISTANCE");
        while (cycle < copy_written[last[pair]] + 23 * TICK_CYCLES)
          @(tick);
        for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
          ahb_write(lane_register(lane, DISTANCE), 0);
          written[lane] = cycle;
        end
        wait_headers(3 << (2 * pair), RETIRE_COPIES * 150);
      end
      check_drained("copies timed out by a lower DISTANCE");

      for (int lane = 0; lane < LANES; lane++) begin
        longint delay;
        if (!header_cycle.exists(first[lane]))
          continue;
        delay = header_cycle[first[lane]] - written[lane];
        if (delay > FORWARD_CYCLES + 32)
          fail($sformatf("lane %0d returned the first of %0d copies timed out by a lower DISTANCE %0d cycles after the write",
                         lane, RETIRE_COPIES, delay));
      end
      check_counters("copies timed out by a lower DISTANCE");
    endtask

    // Two lone copies on each lane, the second written some ticks after the first, in slots 36 and 37 after the
    // copies timed out before them. Each times out by its own write time, in the tick in which its age passes
    // DISTANCE + 21, and returns within one forwarding after that. One tick of slack covers the paths to the
    // lane and from its verdict beat to the header.
    static task automatic lone_timeouts();
      int tokens [$];

      @(tick);
      for (int round = 0; round < 2; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int token;
          token = lost_block(lane);
          queue_copy(token, cycle);
          expect_verdict(token);
          tokens.push_back(token);
        end
        if (round == 0)
          wait_clk(LONE_GAP * TICK_CYCLES);
      end
      wait_headers(4'hf, 30 * TICK_CYCLES);
      check_drained("lone copies timed out");

      foreach (tokens[i]) begin
        longint age;
        if (!header_cycle.exists(tokens[i]) || !copy_written.exists(tokens[i]))
          continue;
        age = header_cycle[tokens[i]] - copy_written[tokens[i]];
        if (age < 21 * TICK_CYCLES || age > 23 * TICK_CYCLES + FORWARD_CYCLES)
          fail($sformatf("lone copy %h of lane %0d timed out with DISTANCE 0 and returned %0d cycles after its last beat",
                         token_id[tokens[i]], token_lane[tokens[i]], age));
      end
      check_counters("lone copies timed out");
    endtask

    // clean blocks with exact ties in both detectors of every lane, under thresholds of 0
    static task automatic detector_ties();
      longint write_cycle [$];
      int write_token [$];

      program_lanes(0, 0, 12);
      for (int lane = 0; lane < LANES; lane++)
        program_coefficients(lane, (taps - 1) / 2, 64);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];
        for (int b = 0; b < 4; b++) begin
          tokens.push_back(make_block(lane, CLEAN, 0, 1'b0, 1'b0));
          token_ties[tokens[b]] = 1'b1;
        end
        push_idle(lane, 900 + 100 * lane);
        track_gaps = 1'b1;
        track_noise = 0;
        write_track(lane, tokens, 4, 1, 1'b1, starts);
        foreach (tokens[i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);
      wait_traffic(200);
      check_drained("detector ties");
      check_counters("detector ties");
    endtask

    // With the last even tap at -1 beside the cursor, every ideal sample is equalized unchanged. Each even
    // sample that stays in state 1 is driven as 15, which the detector still takes from state 1 by two.
    // One unit more would tie, and the tie goes to state 0.
    static task automatic detector_margins();
      longint write_cycle [$];
      int write_token [$];
      logic [63:0] even;
      logic [63:0] odd;

      program_lanes(0, 0, 12);
      odd = '0;
      odd[8 * ((taps - 1) / 2) +: 8] = 8'd64;
      even = odd;
      even[8 * (taps - 1) +: 8] = 8'hff;
      for (int lane = 0; lane < LANES; lane++) begin
        ahb_write(lane_register(lane, COEF_EVEN_LO), even[31:0]);
        ahb_write(lane_register(lane, COEF_EVEN_HI), even[63:32]);
        ahb_write(lane_register(lane, COEF_ODD_LO), odd[31:0]);
        ahb_write(lane_register(lane, COEF_ODD_HI), odd[63:32]);
      end
      @(tick);
      track_margin = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];
        for (int b = 0; b < 2; b++)
          tokens.push_back(make_block(lane, CLEAN, 0, 1'b0, 1'b0));
        push_idle(lane, 900 + 100 * lane);
        track_gaps = 1'b1;
        track_noise = 0;
        write_track(lane, tokens, 4, 1, 1'b1, starts);
        foreach (tokens[i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
      end
      track_margin = 1'b0;
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);
      wait_traffic(200);
      check_drained("detector margins");
      check_counters("detector margins");
    endtask

    // early block ends: a track cut after byte 2, a predicted block cut before byte 2 while the next copy is
    // due, and holes of two and three cycles that do not end a track
    static task automatic run_framing();
      int cuts [2][LANES] = '{'{50, 37, 100, 68}, '{90, 19, 120, 77}};

      watchdog_cycles = 300000;
      start_resets(1'b0);
      program_lanes(2, 1, 12);
      traffic_noise = 2;
      for (int round = 0; round < 2; round++) begin
        longint write_cycle [$];
        int write_token [$];

        @(tick);
        for (int lane = 0; lane < LANES; lane++) begin
          int tokens [$];
          longint starts [$];

          track_gaps = 1'b0;
          track_noise = traffic_noise;
          push_idle(lane, 900 + 100 * lane);

          // cut after byte 2
          tokens = {make_block(lane, CLEAN, 0, 1'b0, 1'b0), make_block(lane, TAIL, 0, 1'b0, 1'b0),
                    cut_block(lane, cuts[round][lane])};
          token_hole[tokens[0]] = 2 + round;
          write_track(lane, tokens, 4, 1, 1'b1, starts);
          foreach (tokens[i])
            insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
          push_idle(lane, 300);

          // the predicted block after the last one gets byte 0 only
          tokens = {make_block(lane, CORRUPT, 5, 1'b1, 1'b0), make_block(lane, CLEAN, 0, 1'b0, 1'b0)};
          token_hole[tokens[1]] = 3 - round;
          track_tail_pairs = 8;
          write_track(lane, tokens, 5, 2, 1'b1, starts);
          track_tail_pairs = 0;
          foreach (tokens[i])
            insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);

          // the next track follows closely, so its first copy is due while that block is cut
          tokens = {make_block(lane, CLEAN, 0, 1'b0, 1'b0), make_block(lane, TAIL, 0, 1'b0, 1'b0)};
          write_track(lane, tokens, 4, 1, 1'b1, starts);
          foreach (tokens[i])
            insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
        end
        foreach (write_token[i])
          queue_copy(write_token[i], write_cycle[i]);
        wait_traffic(300);
        check_drained($sformatf("early ends, round %0d", round));
        check_counters($sformatf("early ends, round %0d", round));
      end
      control_openings();
      arrival_sweep();
      due_rule();
      byte_rules();
      if (taps == 0)
        find_taps();
      rounding_edges();
    endtask

    // a block framed by the flywheel whose byte 0 on tape is another control group, with that group's
    // value in its copy's byte 0
    static function automatic int control_block(input int lane, input logic [7:0] value, input logic malformed);
      int token;
      token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
      token_control[token] = value;
      tape_pool[token_tape[token]] = value;
      data_pool[token_data[token]][7:0] = value;
      if (malformed) begin
        token_malformed[token] = 1'b1;
        token_errored[token] = 1;
        token_burst[token] = 1;
        token_flagged[token] = 1 > threshold_errored[lane] || 1 > threshold_burst[lane];
        token_header[token][15:0] = {8'd1, 8'd1};
      end
      return token;
    endfunction

    // Byte 0 of a valid control group equal to the copy's byte 0 is not errored, and a group that is no code
    // group is errored whatever the copy holds. The thresholds of 0 flag a single errored byte.
    static task automatic control_openings();
      logic [7:0] others [LANES] = '{8'hF7, 8'hFD, 8'hFE, 8'hF7};
      longint write_cycle [$];
      int write_token [$];

      program_lanes(0, 0, 12);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];
        tokens = {make_block(lane, CLEAN, 0, 1'b0, 1'b0), control_block(lane, 8'hFB, 1'b0),
                  control_block(lane, others[lane], 1'b0), control_block(lane, 8'hFC, 1'b1)};
        push_idle(lane, 900 + 100 * lane);
        track_gaps = 1'b1;
        track_noise = traffic_noise;
        write_track(lane, tokens, 4, 1, 1'b1, starts);
        foreach (tokens[i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);
      wait_traffic(300);
      check_drained("control groups at byte 0");
      check_counters("control groups at byte 0");
    endtask

    // A missed block is assigned at its start to the head copy when that copy is due, and with DISTANCE under 10
    // a copy is due as soon as its lane holds it. Each trial writes the copy of a missed block so that its last
    // beat is taken one cycle later against the block's first sample pair than in the trial before. A copy held
    // at its block's start returns with a missed header, and one that came too late is left unassigned and is
    // retired by the ID match of the clean block that follows. Once a copy came too late, every later one must
    // too, and the sweep must see both outcomes.
    static task automatic arrival_sweep();
      longint write_cycle [$];
      int write_token [$];
      int trials [LANES][$];

      program_lanes(2, 1, ARRIVAL_DISTANCE);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];

        tokens.push_back(make_block(lane, CLEAN, 0, 1'b0, 1'b0));
        for (int t = 0; t < ARRIVAL_TRIALS; t++) begin
          int trial;
          trial = make_block(lane, MISSED, 0, 1'b0, 1'b0);
          retired_open[trial] = 1'b1;
          trials[lane].push_back(trial);
          tokens.push_back(trial);
          tokens.push_back(make_block(lane, CLEAN, 0, 1'b0, 1'b0));
        end
        push_idle(lane, 900 + ARRIVAL_STAGGER * lane);
        track_gaps = 1'b0;
        track_noise = 0;
        write_track(lane, tokens, 4, 1, 1'b1, starts);
        insert_copy(write_cycle, write_token, starts[0] - 300, tokens[0]);
        // last beats 39 to 44 cycles after the block's first sample pair straddle the decoding of its byte 0
        for (int t = 0; t < ARRIVAL_TRIALS; t++) begin
          longint at;
          at = starts[2 * t + 1] + ARRIVAL_FIRST + t - 15;
          block_start[tokens[2 * t + 1]] = starts[2 * t + 1];
          insert_copy(write_cycle, write_token, at, tokens[2 * t + 1]);
          insert_copy(write_cycle, write_token, at + 16, tokens[2 * t + 2]);
        end
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);
      wait_traffic(300);
      check_drained("copy arrival sweep");
      check_counters("copy arrival sweep");

      for (int lane = 0; lane < LANES; lane++) begin
        longint late_from;
        longint held_at;
        string outcomes;

        late_from = -1;
        held_at = -1;
        outcomes = "";
        foreach (trials[lane][t]) begin
          int trial;
          longint offset;
          trial = trials[lane][t];
          if (!header_cycle.exists(trial) || !copy_written.exists(trial))
            continue;
          offset = copy_written[trial] - block_start[trial];
          outcomes = {outcomes, $sformatf(" %0d:%s", offset, header_retired[trial] ? "late" : "held")};
          if (header_retired[trial]) begin
            if (late_from < 0 || offset < late_from)
              late_from = offset;
          end else if (offset > held_at) begin
            held_at = offset;
          end
        end
        $display("copy arrival sweep, lane %0d, last beat against block start:%s", lane, outcomes);
        if (late_from < 0 || held_at < 0)
          fail($sformatf("bench: copy arrival sweep of lane %0d saw one outcome only:%s", lane, outcomes));
        else if (held_at > late_from)
          fail($sformatf("lane %0d left a missed block's copy unassigned when its last beat came %0d cycles after the block's first sample pair, but assigned one that came %0d cycles after:%s",
                         lane, late_from, held_at, outcomes));
      end
    endtask

    // With DISTANCE at 74 the head copy is due 64 ticks after its write. A block with an ID of no held copy
    // starts 12 ticks after the write, so it is left unassigned and gets no verdict, and the block behind it
    // takes the copy by its ID.
    static task automatic due_rule();
      longint write_cycle [$];
      int write_token [$];
      logic [31:0] unmatched [LANES];

      program_lanes(2, 1, 74);
      for (int lane = 0; lane < LANES; lane++)
        ahb_read(lane_register(lane, UNMATCHED), unmatched[lane]);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];

        tokens = {make_block(lane, CLEAN, 0, 1'b0, 1'b0), make_block(lane, CORRUPT, 5, 1'b1, 1'b0)};
        push_idle(lane, 900 + 100 * lane);
        track_gaps = 1'b1;
        track_noise = traffic_noise;
        write_track(lane, tokens, 4, 1, 1'b1, starts);
        // no verdict for the first block
        verified_expected[lane]--;
        insert_copy(write_cycle, write_token, starts[0] - 768, tokens[1]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);
      wait_traffic(200);
      check_drained("block before the head copy is due");
      check_counters("block before the head copy is due");
      for (int lane = 0; lane < LANES; lane++)
        ahb_check(lane_register(lane, UNMATCHED), unmatched[lane] + 1, 32'hffff,
                  $sformatf("UNMATCHED %0d after a block before the head copy is due", lane));
    endtask

    // one byte of both the copy and the tape
    static task automatic set_byte(input int token, input int b, input logic [7:0] value);
      tape_pool[token_tape[token] + b] = value;
      data_pool[token_data[token] + b / 8][8 * (b % 8) +: 8] = value;
    endtask

    static task automatic expect_errors(input int token, input int errored, input int burst);
      int lane;
      lane = token_lane[token];
      token_errored[token] = errored;
      token_burst[token] = burst;
      token_flagged[token] = errored > threshold_errored[lane] || burst > threshold_burst[lane];
      token_header[token][15:0] = {8'(burst), 8'(errored)};
    endtask

    // Block openings and byte errors that the traffic does not write, on every lane under thresholds of 0: a
    // burst of four followed by a single errored byte, K23.7 as byte 1 with an invalid code group later, a
    // block that the next block's comma ends after byte 1, with 126 errored bytes in one burst, and a clean
    // D21.5 block with a hole of two cycles while the odd phase sits in state 1.
    static task automatic byte_rules();
      longint write_cycle [$];
      int write_token [$];

      program_lanes(0, 0, 12);
      @(tick);
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        longint starts [$];
        int token;

        token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
        for (int b = 0; b < 5; b++)
          tape_pool[token_tape[token] + (b < 4 ? 10 + b : 70)] ^= 8'(random_range(1, 255));
        expect_errors(token, 5, 4);
        tokens.push_back(token);

        while (next_id[7:0] != 8'hF7)
          next_id = next_id >= 16'hEFFF ? 16'h0100 : next_id + 16'd1;
        token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
        token_control_id[token] = 1'b1;
        token_bad_group[token] = 1'b1;
        for (int b = 40; b < 43; b++)
          set_byte(token, b, 8'hF1);
        expect_errors(token, 2, 1);
        tokens.push_back(token);

        token = make_block(lane, CLEAN, 0, 1'b0, 1'b0);
        token_short[token] = 2;
        expect_errors(token, 126, 126);
        tokens.push_back(token);
        tokens.push_back(make_block(lane, CLEAN, 0, 1'b0, 1'b0));

        token = make_block(lane, CLEAN, 0, 1'b0, 1'b1);
        token_odd_high[token] = 1'b1;
        token_hole[token] = 2;
        tokens.push_back(token);

        push_idle(lane, 900 + 50 * lane);
        track_gaps = 1'b0;
        track_noise = 0;
        postamble_odd_rise = 1'b1;
        write_track(lane, tokens, 4, 1, 1'b1, starts);
        postamble_odd_rise = 1'b0;
        foreach (tokens[i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);

        // The next track follows after 20 cycles, with a D21.5 preamble in which the odd phase stays at 0, and
        // its first odd rise, in the comma, read as 15. A detector that starts the track cleared still takes
        // that rise, one that was given the previous track's last pairs does not. Both tracks are written
        // without noise, which would narrow that margin of two.
        tokens = {make_block(lane, CLEAN, 0, 1'b0, 1'b0), make_block(lane, CLEAN, 0, 1'b0, 1'b0)};
        preamble_value = 8'hB5;
        soft_odd = 1'b1;
        soft_rise = 15;
        write_track(lane, tokens, 4, 1, 1'b1, starts);
        preamble_value = -1;
        soft_rise = 0;
        foreach (tokens[i])
          insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
      end
      foreach (write_token[i])
        queue_copy(write_token[i], write_cycle[i]);
      wait_traffic(300);
      check_drained("block openings and byte errors");
      check_counters("block openings and byte errors");
    endtask

    // The cursor tap alone at 96 and the comma's first rise in one phase read as 5, so that the sum is 480,
    // the lowest that rounds to 8. The preamble (D10.2 for the even phase, D21.5 for the odd) holds that phase
    // at zero, so its detector meets the rise with equal metrics. At 8 the tie takes the rise, at 7 the comma
    // is lost.
    static task automatic rounding_edges();
      program_lanes(0, 0, 12);
      for (int lane = 0; lane < LANES; lane++)
        program_coefficients(lane, (taps - 1) / 2, 96);
      for (int phase = 0; phase < 2; phase++) begin
        longint write_cycle [$];
        int write_token [$];

        @(tick);
        for (int lane = 0; lane < LANES; lane++) begin
          int tokens [$];
          longint starts [$];
          tokens = {make_block(lane, CLEAN, 0, 1'b0, 1'b0), make_block(lane, CLEAN, 0, 1'b0, 1'b0)};
          push_idle(lane, 900 + 50 * lane);
          track_gaps = 1'b0;
          track_noise = 0;
          preamble_value = phase == 1 ? 8'hB5 : 8'h4A;
          soft_odd = phase == 1;
          soft_rise = 5;
          write_track(lane, tokens, 4, 1, 1'b1, starts);
          preamble_value = -1;
          soft_rise = 0;
          foreach (tokens[i])
            insert_copy(write_cycle, write_token, starts[i] - 768, tokens[i]);
        end
        foreach (write_token[i])
          queue_copy(write_token[i], write_cycle[i]);
        wait_traffic(300);
        check_drained($sformatf("rounding edge, %s phase", phase == 1 ? "odd" : "even"));
        check_counters($sformatf("rounding edge, %s phase", phase == 1 ? "odd" : "even"));
      end
      for (int lane = 0; lane < LANES; lane++)
        program_coefficients(lane, (taps - 1) / 2, 64);
    endtask

    // test mode: rst_n reaches every flop without the synchronizers
    static task automatic release_sweep(input int lane);
      int okay;
      int erred;
      for (int offset = 0; offset < 24; offset++) begin
        logic [31:0] data;
        logic error;
        logic abandoned;
        ahb_write(lane_register(lane, THRESHOLD), 32'h0a0b);
        fork
          begin
            @(tick);
            wait_clk(12);
            channel_reset_assert();
            wait_clk(8);
            channel_reset_release();
          end
          begin
            @(tick);
            wait_clk(offset);
            ahb_transfer(1'b0, lane_register(lane, THRESHOLD), '0, 3'd2, data, error, abandoned);
          end
        join
        if (abandoned)
          fail($sformatf("lane %0d read started %0d cycles before rst_n ends abandoned", lane, 20 - offset));
        else if (error)
          erred++;
        else begin
          okay++;
          if (data[15:0] != 16'h0408 && data[15:0] != 16'h0a0b)
            fail($sformatf("lane %0d read started %0d cycles before rst_n ends: OKAY with %h", lane, 20 - offset, data));
        end
        wait_reset_end();
        wait_clk(4);
      end
      $display("lane %0d reads across the release of rst_n: %0d OKAY and %0d ERROR responses", lane, okay, erred);
    endtask

    static task automatic run_testmode();
      longint low;
      longint high;

      watchdog_cycles = 300000;
      requested.test_mode = 1'b1;
      request_inputs();
      start_resets(1'b0);
      check_reset_values("after both resets in test mode");
      program_lanes(2, 1, 12);
      traffic_noise = 1;
      traffic_gaps = 1'b1;
      traffic_missed_percent = 10;
      run_traffic("traffic in test mode", 4'hf, 1, 3);

      // fmt_ready follows rst_n within the cycle, both ways
      for (int length = 8; length <= 10; length++) begin
        wait_clk(10);
        if (!sampled_fmt_ready)
          fail("fmt_ready low before rst_n in test mode");
        @(tick);
        channel_reset_assert();
        low = cycle;
        wait_clk(length);
        channel_reset_release();
        high = cycle;
        wait_clk(1);
        if (reset_low_edge != low + 1 || reset_high_edge != high + 1)
          fail("bench: rst_n edges not where they were driven");
        wait_clk(2);
        if (!sampled_fmt_ready)
          fail($sformatf("fmt_ready still low in the second cycle after a %0d-cycle rst_n pulse in test mode", length));
      end
      ahb_check(lane_register(2, THRESHOLD), 32'h0408, '1, "THRESHOLD 2 after short rst_n pulses in test mode");

      // accesses during the reset, and lane reads that meet its release
      fork
        begin
          @(tick);
          channel_reset_assert();
          wait_clk(200);
          channel_reset_release();
        end
        begin
          wait_clk(3);
          ahb_expect_error(1'b0, lane_register(0, THRESHOLD), 3'd2, "lane register read during rst_n in test mode");
          ahb_expect_error(1'b1, lane_register(3, DISTANCE), 3'd2, "lane register write during rst_n in test mode");
          ahb_expect_error(1'b0, COPIES_HELD, 3'd2, "top register read during rst_n in test mode");
          if (rst_n)
            fail("bench: rst_n released before its accesses ended");
        end
      join
      wait_reset_end();
      for (int lane = 0; lane < LANES; lane++)
        release_sweep(lane);
      sweep_lane = 2;
      handshake_sweep(LANE_READ);
      track_at_release();

      program_lanes(2, 1, 12);
      run_traffic("traffic after the sweeps in test mode", 4'hf, 1, 2);
    endtask

    // Four D21.5 groups fill the preamble and leave the precoder at zero. They fall in the reset, so the lane's
    // track begins with the comma at the first edge with rst_n high, and the block is found only if that pair
    // is taken. No copy is held after the reset, so the block gets no verdict and counts in UNMATCHED.
    static task automatic track_at_release();
      longint starts [$];

      @(tick);
      channel_reset_assert();
      forget_channel();
      track_gaps = 1'b0;
      track_noise = 1;
      track_level_preamble = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        int tokens [$];
        tokens.push_back(make_block(lane, CLEAN, 0, 1'b0, 1'b0));
        write_track(lane, tokens, 4, 1, 1'b0, starts);
        counter_reset(lane);
      end
      track_level_preamble = 1'b0;

      while (cycle < starts[0] - 1)
        @(tick);
      requested.rst_n = 1'b1;
      request_inputs();
      wait_clk(1);
      if (reset_high_edge != starts[0] || reset_high_edge - reset_low_edge < 8)
        fail("bench: rst_n not released at the first pair of the block");
      wait_traffic(100);
      for (int lane = 0; lane < LANES; lane++)
        ahb_check(lane_register(lane, UNMATCHED), 1, 32'hffff,
                  $sformatf("UNMATCHED %0d after a track from the first edge of rst_n high", lane));
    endtask

    static task automatic run_resets();
      int cut;
      int taken;
      logic [31:0] data;
      logic error;
      logic abandoned;

      watchdog_cycles = 200000;
      start_resets(1'b1);
      check_reset_values("after both resets");
      program_lanes(2, 1, 12);
      traffic_noise = 1;
      traffic_gaps = 1'b1;
      traffic_missed_percent = 10;
      run_traffic("first blocks after both resets", 4'hf, 1, 2);

      // channel reset alone at its minimum length
      ahb_write(lane_register(3, COEF_ODD_HI), 32'h0000_0011);
      ahb_write(lane_register(3, COEF_EVEN_LO), 32'h0102_0304);
      channel_reset(8);
      wait_reset_end();
      check_reset_values("after the channel reset alone");
      program_lanes(2, 1, 12);
      run_traffic("first blocks after the channel reset alone", 4'hf, 1, 2);

      // AHB reset alone at its minimum length keeps registers and counters
      ahb_reset_pulse(4);
      ahb_start_now = 1'b1;
      ahb_transfer(1'b0, lane_register(0, THRESHOLD), '0, 3'd2, data, error, abandoned);
      if (error || abandoned || data[15:0] != 16'h0102)
        fail($sformatf("THRESHOLD 0 read in the first cycle after hresetn: %s %h", error ? "ERROR" : "OKAY", data));
      check_counters("after the AHB reset alone");

      drop_rules();
      stalled_rewrite();

      // both resets together in mid-traffic at their minimum lengths
      program_lanes(2, 1, 12);
      start_traffic(4'hf, 1, 3);
      wait_clk(700);
      channel_reset_in_copy(cut);
      fork
        ahb_reset_pulse(4);
        begin
          wait_clk(8);
          taken = block_beats_taken[cut];
          channel_reset_release();
        end
      join
      wait_traffic(50);
      wait_reset_end();
      check_reset_values("after both resets in mid-traffic", taken < 16 ? 1 : 0);
      program_lanes(2, 1, 12);
      run_traffic("first blocks after both resets in mid-traffic", 4'hf, 1, 2);
    endtask
  endclass

  // run selection

  initial begin
    int seed;
    errors = 0;
    error_prints = 0;
    run_incomplete = 1'b0;
    latency_count = 0;
    latency_worst = 0;
    latency_on = 1'b1;
    latency_quiet = 1'b0;
    // +latency_budget shows the check failing on another release's budget
    latency_budget = LATENCY_BUDGET;
    void'($value$plusargs("latency_budget=%d", latency_budget));
    header_gap_worst = 0;
    header_gaps = 0;
    headers_seen = 0;
    data_beats_seen = 0;
    next_token = 0;
    taps = 0;
    next_id = 16'h0100;
    pending_word = 0;
    dropped_expected = 0;
    watchdog_cycles = 400000;
    for (int lane = 0; lane < LANES; lane++) begin
      last_header_cycle[lane] = -1;
      last_header_token[lane] = -1;
      threshold_errored[lane] = 8;
      threshold_burst[lane] = 4;
    end
    traffic_noise = 0;
    traffic_gaps = 1'b0;
    traffic_missed_percent = 0;
    traffic_coarse = 1'b0;
    track_noise = 0;
    track_tail_pairs = 0;
    track_margin = 1'b0;
    track_level_preamble = 1'b0;
    preamble_value = -1;
    postamble_odd_rise = 1'b0;
    soft_rise = 0;
    soft_odd = 1'b1;
    sweep_lane = 1;
    hammer_on = 1'b0;
    hammer_done = 1'b1;
    hammer_reads = 0;
    hammer_lane = -1;
    track_gaps = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ 32'(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload", "gaps", "missed", "noise", "overflow": bench::run_replay(test_name);
      "chanreset": bench::run_chanreset();
      "ahbreset": bench::run_ahbreset();
      "bridge": bench::run_bridge();
      "resets": bench::run_resets();
      "equalizer": bench::run_equalizer();
      "framing": bench::run_framing();
      "testmode": bench::run_testmode();
      default: begin
        bench::fail($sformatf("no run named %s", test_name));
        run_incomplete = 1'b1;
      end
    endcase
    bench::finish_run();
  end

endmodule
