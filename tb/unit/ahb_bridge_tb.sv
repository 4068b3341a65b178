`timescale 1ns / 1ps

module ahb_bridge_tb;

  localparam int WATCHDOG = 64;
  localparam int CHANNEL_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 4;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL at %t: %s", $realtime, message);
  endfunction

  // clocks
  logic hclk = 1'b0;
  logic clk = 1'b0;
  real clk_stretch = 0.0;
  longint hclk_count = 0;
  longint clk_count = 0;

  always #10 hclk = !hclk;

  initial begin
    forever begin
      #(4.3475 + clk_stretch);
      clk_stretch = 0.0;
      clk = !clk;
    end
  end

  // a stretched half period moves clk against hclk
  task automatic shift_phase();
    clk_stretch = $urandom_range(8695) / 1000.0;
  endtask

  // device under test
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        channel_reset_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd3;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        request_valid;
  logic        request_ready;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  logic [7:0]   top_read_address;
  logic [31:0]  top_read_data;
  logic         top_read_hit;
  logic         lane_request_valid;
  logic         lane_request_ready;
  logic [1:0]   lane_request_lane;
  logic         lane_request_write;
  logic [7:0]   lane_request_offset;
  logic [31:0]  lane_request_data;
  logic [3:0]   lane_read_valid = '0;
  logic [127:0] lane_read_data = '0;

  // the slave is the only one on the bus
  assign ahb_hready = ahb_hreadyout;

  ahb_slave u_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  register_bridge u_bridge (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_data       (response_data),
    .clk                 (clk),
    .test_mode           (test_mode),
    .channel_reset_n     (channel_reset_n),
    .top_read_address    (top_read_address),
    .top_read_data       (top_read_data),
    .top_read_hit        (top_read_hit),
    .lane_request_valid  (lane_request_valid),
    .lane_request_ready  (lane_request_ready),
    .lane_request_lane   (lane_request_lane),
    .lane_request_write  (lane_request_write),
    .lane_request_offset (lane_request_offset),
    .lane_request_data   (lane_request_data),
    .lane_read_valid     (lane_read_valid),
    .lane_read_data      (lane_read_data)
  );

  // top register file
  function automatic bit top_mapped(logic [7:0] address);
    if (address[1:0] != 2'd0) begin
      return 1'b0;
    end
    if (address < 8'h10) begin
      return 1'b1;
    end
    return address >= 8'h40 && address < 8'hC0 && address[4:0] <= 5'h10;
  endfunction

  function automatic logic [31:0] top_value(logic [7:0] address);
    return 32'hC3A5_0000 ^ {address, 8'h00, ~address, address};
  endfunction

  always_comb begin
    top_read_hit = top_mapped(top_read_address);
    top_read_data = top_value(top_read_address);
  end

  // lane registers, TAPS = 5
  function automatic logic [31:0] lane_reset_value(int word);
    case (word)
      0: return 32'h0040_0000;
      2: return 32'h0040_0000;
      4: return 32'h0000_0408;
      5: return 32'd40;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] lane_write_mask(int word);
    case (word)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_00FF;
      2: return 32'hFFFF_FFFF;
      3: return 32'h0000_00FF;
      4: return 32'h0000_FFFF;
      5: return 32'h0000_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  // distributor and lanes
  logic [31:0] lane_register [4][8];
  int lane_latency = 4;
  bit lane_mute = 1'b0;
  int ready_percent = 75;
  logic ready_random = 1'b1;
  int reads_answered = 0;
  int writes_taken = 0;
  realtime answer_time = 0;
  realtime write_time = 0;
  realtime reset_time = 0;
  bit channel_was_up = 1'b0;

  typedef struct {
    logic [31:0] data;
    longint due;
  } answer_t;

  answer_t answers [4][$];

  assign lane_request_ready = channel_reset_n && ready_random;

  // sampled on the edge, driven just after it
  initial begin
    forever begin
      bit reset;
      bit sent;
      bit write;
      int lane;
      int word;
      logic [31:0] data;
      @(posedge clk);
      clk_count++;
      for (int n = 0; n < 4; n++) begin
        if (lane_read_valid[n] && channel_reset_n) begin
          reads_answered++;
          answer_time = $realtime;
        end
      end
      reset = !channel_reset_n;
      sent = lane_request_valid && lane_request_ready;
      write = lane_request_write;
      lane = int'(lane_request_lane);
      word = int'(lane_request_offset[4:2]);
      data = lane_request_data;
      if (sent && data_busy && {lane_request_lane, lane_request_offset, lane_request_write} != {2'(data_phase.address[11:8] - 4'd1), data_phase.address[7:0], data_phase.write}) begin
        fail($sformatf("lane beat %0d %h %0d for transfer %h", lane_request_lane, lane_request_offset, lane_request_write, data_phase.address));
      end
      if (sent && data_busy && lane_request_write && lane_request_data != data_phase.data) begin
        fail($sformatf("lane write data %h, expected %h", lane_request_data, data_phase.data));
      end
      #0.5;
      ready_random = $urandom_range(99) < ready_percent;
      if (reset) begin
        if (channel_was_up) begin
          reset_time = $realtime;
        end
        for (int n = 0; n < 4; n++) begin
          for (int w = 0; w < 8; w++) begin
            lane_register[n][w] = lane_reset_value(w);
          end
          answers[n].delete();
        end
        lane_read_valid = '0;
      end else begin
        if (sent && write) begin
          lane_register[lane][word] = (lane_register[lane][word] & ~lane_write_mask(word)) | (data & lane_write_mask(word));
          writes_taken++;
          write_time = $realtime;
        end else if (sent && !lane_mute) begin
          answers[lane].push_back('{data: lane_register[lane][word], due: clk_count + longint'(lane_latency)});
        end
        for (int n = 0; n < 4; n++) begin
          if (answers[n].size() > 0 && answers[n][0].due <= clk_count) begin
            lane_read_valid[n] = 1'b1;
            lane_read_data[32 * n +: 32] = answers[n][0].data;
            void'(answers[n].pop_front());
          end else begin
            lane_read_valid[n] = 1'b0;
            lane_read_data[32 * n +: 32] = $urandom;
          end
        end
      end
      channel_was_up = !reset;
    end
  end

  // expected register contents
  logic [31:0] expect_register [4][8];
  bit expect_known [4][8];

  task automatic expect_channel_reset();
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < 8; w++) begin
        expect_register[n][w] = lane_reset_value(w);
        expect_known[n][w] = 1'b1;
      end
    end
  endtask

  function automatic bit lane_mapped(logic [11:0] address);
    return address[11:8] >= 4'd1 && address[11:8] <= 4'd4 && address[7:5] == 3'd0 && address[1:0] == 2'd0;
  endfunction

  // ahb master
  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    bit          check;
    bit          in_reset;
  } transfer_t;

  transfer_t queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  longint data_start;
  longint address_taken_time;
  int completed = 0;
  int abandoned = 0;
  bit last_error;
  logic [31:0] last_data;
  // data phase length in hclk cycles, for accesses after an idle bus and back-to-back
  int measure = 0;
  int worst [3][3];

  function automatic void abandon(transfer_t t);
    abandoned++;
    if (t.write && lane_mapped(t.address) && t.size == 3'd2) begin
      expect_known[2'(t.address[9:8] - 2'd1)][t.address[4:2]] = 1'b0;
    end
  endfunction

  function automatic void complete(transfer_t t, bit error, logic [31:0] data, int cycles);
    bit expect_error;
    int n;
    int w;
    completed++;
    last_error = error;
    last_data = data;
    if (t.select && cycles < 2) begin
      fail($sformatf("%s %h completed without a wait state", t.write ? "write" : "read", t.address));
    end
    if (!t.select || !t.check) begin
      return;
    end
    expect_error = t.in_reset || t.size != 3'd2 || t.address[1:0] != 2'd0;
    if (t.address < 12'h100) begin
      expect_error |= !top_mapped(t.address[7:0]);
    end else begin
      expect_error |= !lane_mapped(t.address);
    end
    if (error != expect_error) begin
      fail($sformatf("%s %h size %0d: response %0d, expected %0d", t.write ? "write" : "read", t.address, t.size, error, expect_error));
      return;
    end
    if (error) begin
      return;
    end
    if (t.address < 12'h100) begin
      if (!t.write && data !== top_value(t.address[7:0])) begin
        fail($sformatf("read %h: %h, expected %h", t.address, data, top_value(t.address[7:0])));
      end
      if (measure > 0) begin
        worst[measure][0] = cycles > worst[measure][0] ? cycles : worst[measure][0];
      end
      return;
    end
    n = int'(2'(t.address[9:8] - 2'd1));
    w = int'(t.address[4:2]);
    if (t.write) begin
      expect_register[n][w] = (expect_register[n][w] & ~lane_write_mask(w)) | (t.data & lane_write_mask(w));
      if (measure > 0) begin
        worst[measure][1] = cycles > worst[measure][1] ? cycles : worst[measure][1];
      end
    end else begin
      if (expect_known[n][w] && data !== expect_register[n][w]) begin
        fail($sformatf("read %h: %h, expected %h", t.address, data, expect_register[n][w]));
      end
      expect_register[n][w] = data;
      expect_known[n][w] = 1'b1;
      if (measure > 0) begin
        worst[measure][2] = cycles > worst[measure][2] ? cycles : worst[measure][2];
      end
    end
  endfunction

  task automatic drive_phases();
    if (address_busy) begin
      ahb_hsel = address_phase.select;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
      ahb_hburst = address_phase.trans == 2'b11 ? 3'd1 : 3'd0;
    end else begin
      ahb_hsel = 1'($urandom_range(1));
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom_range(1));
      ahb_hsize = 3'($urandom_range(7));
      ahb_hburst = 3'd0;
    end
    ahb_hprot = 4'($urandom);
    ahb_hwdata = data_busy && data_phase.write ? data_phase.data : $urandom;
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      hclk_count++;
      if (!hresetn) begin
        if (data_busy) begin
          abandon(data_phase);
        end
        data_busy = 1'b0;
      end else if (ahb_hready) begin
        if ((!data_busy || !data_phase.select) && ahb_hresp) begin
          fail("ERROR on an IDLE transfer");
        end
        if (data_busy) begin
          complete(data_phase, ahb_hresp, ahb_hrdata, int'(hclk_count - data_start));
        end
        data_busy = address_busy;
        data_phase = address_phase;
        data_start = hclk_count;
        address_busy = 1'b0;
        if (data_busy) begin
          address_taken_time = hclk_count;
        end
      end else if (!data_busy || !data_phase.select) begin
        fail("wait state on an IDLE transfer");
      end
      #1;
      if (!hresetn) begin
        if (data_busy) begin
          abandon(data_phase);
        end
        data_busy = 1'b0;
      end
      if (!address_busy && queue.size() > 0 && hresetn) begin
        address_phase = queue.pop_front();
        address_busy = 1'b1;
      end
      drive_phases();
    end
  end

  // an address phase that hresetn cuts off was never taken
  always @(negedge hresetn) begin
    address_busy = 1'b0;
    #0.1;
    if (!ahb_hreadyout) begin
      fail("hreadyout low in hresetn");
    end
  end

  function automatic transfer_t transfer(logic [11:0] address, logic write, logic [31:0] data, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    transfer_t t;
    t.address = address;
    t.write = write;
    t.data = data;
    t.size = size;
    t.trans = trans;
    t.select = 1'b1;
    t.check = 1'b1;
    t.in_reset = !channel_reset_n;
    return t;
  endfunction

  task automatic push(transfer_t t);
    queue.push_back(t);
  endtask

  task automatic drain();
    wait (queue.size() == 0 && !address_busy && !data_busy);
  endtask

  task automatic access(logic [11:0] address, logic write, logic [31:0] data, logic [2:0] size = 3'd2);
    push(transfer(address, write, data, size));
    drain();
  endtask

  function automatic logic [11:0] lane_address(int lane, int word);
    return 12'((lane + 1) * 12'h100 + word * 4);
  endfunction

  // bus checks
  int low_cycles = 0;
  bit previous_hresp = 1'b0;
  bit previous_hreadyout = 1'b1;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (!ahb_hreadyout) begin
        fail("hreadyout low in hresetn");
      end
      low_cycles = 0;
    end else begin
      low_cycles = ahb_hreadyout ? 0 : low_cycles + 1;
      if (low_cycles > WATCHDOG) begin
        fail("watchdog: hreadyout low too long");
        $fatal(1, "stopped by the watchdog");
      end
      if (previous_hresp && !previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        fail("error response not two cycles");
      end
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        fail("error response without its first cycle");
      end
    end
    previous_hresp = ahb_hresp;
    previous_hreadyout = ahb_hreadyout;
  end

  // a held lane request keeps its payload until taken
  logic previous_stall = 1'b0;
  logic [42:0] previous_payload;
  longint ahb_reset_time = 0;

  always @(negedge hresetn) ahb_reset_time = clk_count;

  always @(posedge clk) begin
    if (previous_stall && channel_reset_n && hresetn && clk_count > ahb_reset_time + 8) begin
      if (!lane_request_valid || previous_payload != {lane_request_lane, lane_request_write, lane_request_offset, lane_request_data}) begin
        fail("lane request dropped or changed before ready");
      end
    end
    previous_stall = lane_request_valid && !lane_request_ready && channel_reset_n;
    previous_payload = {lane_request_lane, lane_request_write, lane_request_offset, lane_request_data};
  end

  // resets
  task automatic channel_reset(int cycles = CHANNEL_RESET_CYCLES);
    @(posedge clk);
    #0.5;
    channel_reset_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.5;
    channel_reset_n = 1'b1;
    @(posedge clk);
    expect_channel_reset();
  endtask

  // asserted anywhere in a cycle, released just after an edge
  task automatic ahb_reset_pulse();
    #($urandom_range(1, 18));
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #0.5;
  endtask

  task automatic fill_lane(int lane);
    for (int w = 0; w < 6; w++) begin
      push(transfer(lane_address(lane, w), 1'b1, {24'($urandom), 4'(lane), 4'(w)}));
    end
    drain();
  endtask

  task automatic fill_lanes();
    for (int n = 0; n < 4; n++) begin
      fill_lane(n);
    end
  endtask

  task automatic check_lane_afterwards(int lane, int word);
    logic [31:0] value;
    value = $urandom;
    push(transfer(lane_address(lane, word), 1'b0, $urandom));
    push(transfer(lane_address(lane, word ^ 1), 1'b0, $urandom));
    push(transfer(lane_address(lane, word), 1'b1, value));
    push(transfer(lane_address(lane, word), 1'b0, $urandom));
    push(transfer(12'h044, 1'b0, $urandom));
    drain();
  endtask

  // tests
  int reached;
  int reset_errors = 0;
  int reset_okays = 0;
  transfer_t t;
  logic [11:0] misaligned [6] = '{12'h001, 12'h002, 12'h003, 12'h101, 12'h202, 12'h41B};
  logic [11:0] unmapped [11] = '{12'h010, 12'h03C, 12'h054, 12'h0B4, 12'h0FC, 12'h120, 12'h1FC, 12'h2E0, 12'h500, 12'h800, 12'hFFC};
  logic [11:0] in_reset [6] = '{12'h000, 12'h044, 12'h010, 12'h100, 12'h31C, 12'h500};

  initial begin
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < 8; w++) begin
        lane_register[n][w] = 32'hDEAD_0000;
      end
    end
    $timeformat(-9, 3, " ns", 0);
    expect_channel_reset();
    #1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    channel_reset(12);

    // access in the first cycle after hresetn rises
    @(posedge hclk);
    #0.5;
    push(transfer(lane_address(1, 4), 1'b1, 32'h0000_1234));
    push(transfer(lane_address(1, 4), 1'b0, $urandom));
    hresetn = 1'b1;
    @(posedge hclk);
    #0.5;
    if (!data_busy || address_taken_time != hclk_count) begin
      fail("first transfer after hresetn not taken");
    end
    drain();

    // single reads and writes
    for (int a = 0; a < 256; a += 4) begin
      access(12'(a), 1'b0, $urandom);
    end
    access(12'h008, 1'b1, $urandom);
    access(12'h010, 1'b1, $urandom);
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < 8; w++) begin
        access(lane_address(n, w), 1'b0, $urandom);
        access(lane_address(n, w), 1'b1, $urandom);
        access(lane_address(n, w), 1'b0, $urandom);
      end
    end
    $display("single transfers done, %0d completed", completed);

    // back-to-back, mixed with errors, as single and incrementing transfers
    for (int round = 0; round < 20; round++) begin
      shift_phase();
      for (int i = 0; i < 12; i++) begin
        int n;
        int w;
        int pick;
        n = $urandom_range(3);
        w = $urandom_range(7);
        pick = $urandom_range(9);
        case (pick)
          0: push(transfer(12'(4 * $urandom_range(63)), 1'b0, $urandom));
          1: push(transfer(12'($urandom), 1'($urandom_range(1)), $urandom, 3'($urandom_range(7))));
          2: push(transfer(12'(lane_address(n, w) + $urandom_range(1, 3)), 1'($urandom_range(1)), $urandom));
          default: push(transfer(lane_address(n, w), 1'($urandom_range(1)), $urandom, 3'd2, i == 0 ? 2'b10 : 2'(2 + $urandom_range(1))));
        endcase
      end
      queue[$urandom_range(queue.size() - 1)].select = 1'b0;
      drain();
    end
    $display("back-to-back done, %0d completed", completed);

    // every error case
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(12'h000, 1'b0, $urandom, 3'(size));
        access(12'h104, 1'b1, $urandom, 3'(size));
      end
    end
    for (int i = 0; i < 6; i++) begin
      access(misaligned[i], 1'b0, $urandom);
      access(misaligned[i], 1'b1, $urandom);
    end
    for (int i = 0; i < 11; i++) begin
      reached = writes_taken + reads_answered;
      access(unmapped[i], 1'b0, $urandom);
      access(unmapped[i], 1'b1, $urandom);
      if (writes_taken + reads_answered != reached) begin
        fail("unmapped access reached a lane");
      end
    end
    fork
      channel_reset(400);
    join_none
    repeat (2) @(posedge hclk);
    reached = writes_taken + reads_answered;
    for (int i = 0; i < 6; i++) begin
      push(transfer(in_reset[i], 1'b0, $urandom));
      push(transfer(in_reset[i], 1'b1, $urandom));
    end
    drain();
    if (writes_taken + reads_answered != reached) begin
      fail("access in channel reset reached a lane");
    end
    if (channel_reset_n) begin
      fail("channel reset too short for its error test");
    end
    wait (channel_reset_n);
    repeat (2) @(posedge clk);
    $display("error cases done, %0d completed", completed);

    // worst access time
    ready_percent = 100;
    for (int i = 0; i < 600; i++) begin
      measure = i < 300 ? 1 : 2;
      shift_phase();
      if (measure == 1) begin
        repeat (4) @(posedge hclk);
      end
      case (i % 3)
        0: access(12'h040, 1'b0, $urandom);
        1: access(lane_address(i % 4, 5), 1'b1, $urandom);
        default: access(lane_address(i % 4, 5), 1'b0, $urandom);
      endcase
    end
    measure = 0;
    $display("access cycles after an idle bus: top %0d, lane write %0d, lane read %0d (lane answers after %0d clk)", worst[1][0], worst[1][1], worst[1][2], lane_latency);
    $display("access cycles back-to-back: top %0d, lane write %0d, lane read %0d", worst[2][0], worst[2][1], worst[2][2]);

    // hresetn in every cycle of a handshake
    for (int kind = 0; kind < 3; kind++) begin
      for (int slow = 0; slow < 2; slow++) begin
        lane_latency = slow == 0 ? 4 : 24;
        fill_lanes();
        for (int k = 0; k < 24; k++) begin
          int n;
          int w;
          n = $urandom_range(3);
          w = $urandom_range(5);
          shift_phase();
          case (kind)
            0: push(transfer(12'h0B0, 1'b0, $urandom));
            1: push(transfer(lane_address(n, w), 1'b1, $urandom));
            default: push(transfer(lane_address(n, w), 1'b0, $urandom));
          endcase
          wait (data_busy);
          repeat (k) @(posedge hclk);
          ahb_reset_pulse();
          hresetn = 1'b1;
          check_lane_afterwards(n, w);
        end
      end
    end
    lane_latency = 4;
    $display("hresetn sweep done, %0d completed, %0d abandoned", completed, abandoned);

    // channel reset in every cycle of a lane handshake
    for (int kind = 0; kind < 2; kind++) begin
      for (int pace = 0; pace < 2; pace++) begin
        ready_percent = pace == 0 ? 100 : 60;
        for (int j = 0; j < 40; j++) begin
          int n;
          int w;
          int answered;
          int taken;
          logic [31:0] before_value;
          n = $urandom_range(3);
          w = $urandom_range(5);
          fill_lane(n);
          before_value = expect_register[n][w];
          answered = reads_answered;
          taken = writes_taken;
          t = transfer(lane_address(n, w), kind == 1, $urandom);
          t.check = 1'b0;
          push(t);
          wait (data_busy);
          repeat (j) @(posedge clk);
          channel_reset();
          drain();
          if (kind == 0) begin
            if (last_error != (reads_answered == answered || answer_time > reset_time)) begin
              fail($sformatf("read at reset offset %0d: error %0d after %0d answers", j, last_error, reads_answered - answered));
            end
            if (!last_error && last_data !== before_value) begin
              fail($sformatf("read at reset offset %0d: %h", j, last_data));
            end
          end else begin
            if (last_error != (writes_taken == taken || write_time > reset_time)) begin
              fail($sformatf("write at reset offset %0d: error %0d after %0d beats", j, last_error, writes_taken - taken));
            end
          end
          reset_errors += int'(last_error);
          reset_okays += int'(!last_error);
          check_lane_afterwards(n, w);
        end
      end
    end
    ready_percent = 75;
    $display("channel reset sweep done, %0d completed, %0d ended with ERROR, %0d with OKAY", completed, reset_errors, reset_okays);

    // both resets together
    for (int k = 0; k < 16; k++) begin
      fill_lane(k % 4);
      t = transfer(lane_address(k % 4, 2), 1'b0, $urandom);
      t.check = 1'b0;
      push(t);
      wait (data_busy);
      repeat (k) @(posedge hclk);
      fork
        channel_reset();
        begin
          ahb_reset_pulse();
          hresetn = 1'b1;
        end
      join
      check_lane_afterwards(k % 4, 2);
    end
    $display("both resets done, %0d completed", completed);

    // a lane read that is never answered until the channel reset
    lane_mute = 1'b1;
    t = transfer(lane_address(2, 0), 1'b0, $urandom);
    t.check = 1'b0;
    push(t);
    wait (data_busy);
    repeat (40) @(posedge hclk);
    if (ahb_hreadyout || !data_busy) begin
      fail("unanswered read completed");
    end
    reached = completed;
    lane_mute = 1'b0;
    channel_reset();
    drain();
    if (completed != reached + 1 || !last_error) begin
      fail("unanswered read not ended with an error by the channel reset");
    end
    check_lane_afterwards(2, 0);

    $display("%0d transfers completed, %0d abandoned", completed, abandoned);
    if (failures > 0) begin
      $fatal(1, "FAILED with %0d errors", failures);
    end
    $display("PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "timeout");
  end

endmodule
