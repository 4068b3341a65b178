`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real HCLK_PERIOD = 20.0;
  localparam SIGNALS = 32;
  localparam CYCLES_AFTER = 64;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;

  wire        fmt_ready;
  wire        rw_valid;
  wire [63:0] rw_data;
  wire [15:0] rw_id;
  wire [1:0]  rw_head;
  wire        rw_header;
  wire        rw_last;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire [19:0] scan_out;

  // every input at its idle value: no samples, no formatter beat, a ready
  // rewrite sink, an idle AHB bus and functional mode
  reschen_raw dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .adc0_valid    (1'b0),
    .adc0_data     (12'd0),
    .adc1_valid    (1'b0),
    .adc1_data     (12'd0),
    .adc2_valid    (1'b0),
    .adc2_data     (12'd0),
    .adc3_valid    (1'b0),
    .adc3_data     (12'd0),
    .fmt_valid     (1'b0),
    .fmt_ready     (fmt_ready),
    .fmt_data      (64'd0),
    .fmt_id        (16'd0),
    .fmt_head      (2'd0),
    .fmt_last      (1'b0),
    .rw_valid      (rw_valid),
    .rw_ready      (1'b1),
    .rw_data       (rw_data),
    .rw_id         (rw_id),
    .rw_head       (rw_head),
    .rw_header     (rw_header),
    .rw_last       (rw_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3.1 hclk = 1'b1;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  reg [8*24:1] names [0:SIGNALS-1];
  integer samples [0:SIGNALS-1];
  integer unknowns [0:SIGNALS-1];
  integer index;
  integer failed;
  integer channel_edges;
  integer released_edges;
  integer ahb_edges;
  reg channel_checked = 1'b0;
  reg ahb_checked = 1'b0;
  reg running = 1'b1;

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1) begin
      names[index] = "";
      samples[index] = 0;
      unknowns[index] = 0;
    end
  end

  // internal handshakes; synthesis splits the top's vectors into single bits
`ifdef NETLIST
  wire [3:0] vf_ready = {dut.\vf_ready[3] , dut.\vf_ready[2] , dut.\vf_ready[1] , dut.\vf_ready[0] };
  wire [3:0] wc_valid = {dut.\wc_valid[3] , dut.\wc_valid[2] , dut.\wc_valid[1] , dut.\wc_valid[0] };
  wire [3:0] verdict_valid = {dut.\verdict_valid[3] , dut.\verdict_valid[2] , dut.\verdict_valid[1] ,
                              dut.\verdict_valid[0] };
  wire [3:0] lane_read_valid = {dut.\lane_read_valid[3] , dut.\lane_read_valid[2] , dut.\lane_read_valid[1] ,
                                dut.\lane_read_valid[0] };
  wire [3:0] header_valid = {dut.\header_valid[3] , dut.\header_valid[2] , dut.\header_valid[1] ,
                             dut.\header_valid[0] };
`else
  wire [3:0] vf_ready = dut.vf_ready;
  wire [3:0] wc_valid = dut.wc_valid;
  wire [3:0] verdict_valid = dut.verdict_valid;
  wire [3:0] lane_read_valid = dut.lane_read_valid;
  wire [3:0] header_valid = dut.header_valid;
`endif

  // a signal is sampled on the falling edge of its clock, and any X or Z bit fails it
  `define WATCH(number, name, signal) \
    begin \
      names[number] = name; \
      samples[number] = samples[number] + 1; \
      if ((^(signal)) === 1'bx) begin \
        if (unknowns[number] == 0) \
          $display("XCHECK FAIL: %0s is %b at %0.3f ns", name, signal, $realtime); \
        unknowns[number] = unknowns[number] + 1; \
      end \
    end

  // channel domain, from the cycle in which the channel reset is in effect
  always @(negedge clk) begin
    if (channel_checked && running) begin
      `WATCH(0, "fmt_ready", fmt_ready)
      `WATCH(1, "rw_valid", rw_valid)
      `WATCH(2, "rw_header", rw_header)
      `WATCH(3, "rw_last", rw_last)
      `WATCH(4, "scan_out", scan_out)
      `WATCH(5, "lane_reset_n", dut.lane_reset_n)
      `WATCH(6, "channel_reset_n", dut.channel_reset_n)
      `WATCH(7, "u_lane0.vf_valid", dut.u_lane0.vf_valid)
      `WATCH(8, "u_lane1.vf_valid", dut.u_lane1.vf_valid)
      `WATCH(9, "u_lane2.vf_valid", dut.u_lane2.vf_valid)
      `WATCH(10, "u_lane3.vf_valid", dut.u_lane3.vf_valid)
      `WATCH(11, "vf_ready", vf_ready)
      `WATCH(12, "wc_valid", wc_valid)
      `WATCH(13, "verdict_valid", verdict_valid)
      `WATCH(14, "lane_read_valid", lane_read_valid)
      `WATCH(15, "header_valid", header_valid)
      `WATCH(16, "lane_request_valid", dut.lane_request_valid)
      `WATCH(17, "lane_request_ready", dut.lane_request_ready)
    end
  end

  // AHB domain, from the first falling edge of hclk with hresetn low
  always @(negedge hclk) begin
    if (ahb_checked && running) begin
      `WATCH(20, "ahb_hreadyout", ahb_hreadyout)
      `WATCH(21, "ahb_hresp", ahb_hresp)
      `WATCH(22, "request_valid", dut.request_valid)
      `WATCH(23, "request_ready", dut.request_ready)
      `WATCH(24, "response_valid", dut.response_valid)
    end
  end

  // Both resets are asserted together while the clocks run. rst_n is held for
  // its minimum of 8 clk cycles and hresetn for 4 hclk cycles, released just
  // after a rising edge of hclk.
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("resets asserted at %0.3f ns", $realtime);

    fork
      begin
        channel_edges = 0;
        while (channel_edges < 8) begin
          @(posedge clk);
          channel_edges = channel_edges + 1;
          if (channel_edges == 5)
            channel_checked = 1'b1;
        end
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns", $realtime);
      end
      begin
        ahb_edges = 0;
        @(negedge hclk);
        ahb_checked = 1'b1;
        while (ahb_edges < 4) begin
          @(posedge hclk);
          ahb_edges = ahb_edges + 1;
        end
        #1.0 hresetn = 1'b1;
        $display("hresetn released at %0.3f ns", $realtime);
      end
    join

    // the channel reset ends four cycles after the first edge with rst_n high
    released_edges = 0;
    while (released_edges < 4) begin
      @(posedge clk);
      released_edges = released_edges + 1;
    end
    $display("channel reset ended at %0.3f ns, checking %0d more cycles", $realtime, CYCLES_AFTER);
    repeat (CYCLES_AFTER) @(posedge clk);
    running = 1'b0;

    failed = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (samples[index] != 0) begin
        $display("%-20s %4d samples %4d unknown", names[index], samples[index], unknowns[index]);
        if (unknowns[index] != 0)
          failed = failed + 1;
      end
    end

    // data outputs are qualified by a valid or by hreadyout, so they are reported only
    $display("data outputs after reset: rw_data %b", rw_data);
    $display("data outputs after reset: rw_id %b rw_head %b", rw_id, rw_head);
    $display("data outputs after reset: ahb_hrdata %b", ahb_hrdata);

    if (failed != 0)
      $display("XCHECK FAIL: %0d signals unknown after reset", failed);
    else
      $display("XCHECK PASS: every control output and handshake is known after reset");
    $finish;
  end

endmodule
