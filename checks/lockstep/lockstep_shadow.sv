`timescale 1ns/1ps

// Bound into the design's top, so the testbench drives both tops and never
// sees the reference.
module lockstep_shadow (
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,

  input logic        adc0_valid,
  input logic [11:0] adc0_data,
  input logic        adc1_valid,
  input logic [11:0] adc1_data,
  input logic        adc2_valid,
  input logic [11:0] adc2_data,
  input logic        adc3_valid,
  input logic [11:0] adc3_data,

  input logic        fmt_valid,
  input logic        fmt_ready,
  input logic [63:0] fmt_data,
  input logic [15:0] fmt_id,
  input logic [1:0]  fmt_head,
  input logic        fmt_last,

  input logic        rw_valid,
  input logic        rw_ready,
  input logic [63:0] rw_data,
  input logic [15:0] rw_id,
  input logic [1:0]  rw_head,
  input logic        rw_header,
  input logic        rw_last,

  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [2:0]  ahb_hburst,
  input logic [3:0]  ahb_hprot,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hresp,

  input logic        scan_en,
  input logic        test_mode,
  input logic [19:0] scan_in,
  input logic [19:0] scan_out
);

  logic        reference_fmt_ready;
  logic        reference_rw_valid;
  logic [63:0] reference_rw_data;
  logic [15:0] reference_rw_id;
  logic [1:0]  reference_rw_head;
  logic        reference_rw_header;
  logic        reference_rw_last;
  logic        reference_ahb_hreadyout;
  logic [31:0] reference_ahb_hrdata;
  logic        reference_ahb_hresp;
  logic [19:0] reference_scan_out;

  reference_reschen_raw u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .adc0_valid    (adc0_valid),
    .adc0_data     (adc0_data),
    .adc1_valid    (adc1_valid),
    .adc1_data     (adc1_data),
    .adc2_valid    (adc2_valid),
    .adc2_data     (adc2_data),
    .adc3_valid    (adc3_valid),
    .adc3_data     (adc3_data),
    .fmt_valid     (fmt_valid),
    .fmt_ready     (reference_fmt_ready),
    .fmt_data      (fmt_data),
    .fmt_id        (fmt_id),
    .fmt_head      (fmt_head),
    .fmt_last      (fmt_last),
    .rw_valid      (reference_rw_valid),
    .rw_ready      (rw_ready),
    .rw_data       (reference_rw_data),
    .rw_id         (reference_rw_id),
    .rw_head       (reference_rw_head),
    .rw_header     (reference_rw_header),
    .rw_last       (reference_rw_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (reference_ahb_hreadyout),
    .ahb_hrdata    (reference_ahb_hrdata),
    .ahb_hresp     (reference_ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  longint clk_cycle = 0;
  longint reset_edge = -1;
  longint hclk_cycle = 0;
  logic   hreset_seen = 1'b0;
  logic   data_phase = 1'b0;
  logic   data_phase_read = 1'b0;
  logic [11:0] data_phase_address = '0;
  logic   failed = 1'b0;

  longint clk_compared = 0;
  longint beats_compared = 0;
  longint hclk_compared = 0;
  longint reads_compared = 0;

  // the first difference ends the run, and only it is reported
  function automatic void compare(input string clock, input longint cycle, input string port,
                                  input logic [63:0] design_value, input logic [63:0] reference_value);
    if (failed || design_value == reference_value)
      return;
    failed = 1'b1;
    $display("LOCKSTEP FAIL %s cycle %0d at %0.3f ns: %s is %0h in the design and %0h in the reference",
             clock, cycle, $realtime, port, design_value, reference_value);
    $finish;
  endfunction

  // Both clocks are sampled at their falling edges, as the testbench does, because the testbench drives
  // the inputs just after the rising edges.
  always @(negedge clk) begin
    clk_cycle = clk_cycle + 1;

    // scan shift is not compared, so its ports must stay at 0
    if (!failed && (scan_en || scan_in != '0)) begin
      failed = 1'b1;
      $display("LOCKSTEP FAIL clk cycle %0d at %0.3f ns: scan_en %b, scan_in %h, and scan_out is not compared",
               clk_cycle, $realtime, scan_en, scan_in);
      $finish;
    end

    // The reset takes effect four cycles after the first rising edge with rst_n low (Interface, Resets),
    // so values taken from the fifth edge on are compared. Before it the registers hold their start state.
    if (reset_edge < 0 && !rst_n)
      reset_edge = clk_cycle + 1;
    if (reset_edge >= 0 && clk_cycle >= reset_edge + 4) begin
      clk_compared = clk_compared + 1;

      // fmt_ready is registered and low in reset (Interface, Formatter stream), rw_valid low in reset
      // (Interface, Rewrite stream), so both are defined in every cycle
      compare("clk", clk_cycle, "fmt_ready", 64'(fmt_ready), 64'(reference_fmt_ready));
      compare("clk", clk_cycle, "rw_valid", 64'(rw_valid), 64'(reference_rw_valid));

      // every field of a beat while rw_valid is high, the unused header bits being 0 (Interface, Rewrite stream)
      if (rw_valid) begin
        beats_compared = beats_compared + 1;
        compare("clk", clk_cycle, "rw_header", 64'(rw_header), 64'(reference_rw_header));
        compare("clk", clk_cycle, "rw_last", 64'(rw_last), 64'(reference_rw_last));
        compare("clk", clk_cycle, "rw_id", 64'(rw_id), 64'(reference_rw_id));
        compare("clk", clk_cycle, "rw_head", 64'(rw_head), 64'(reference_rw_head));
        compare("clk", clk_cycle, "rw_data", rw_data, reference_rw_data);
      end
    end
  end

  always @(negedge hclk) begin
    hclk_cycle = hclk_cycle + 1;

    // The slave clears at once and holds ahb_hreadyout high while hresetn is low, and it takes no transfer
    // then (Interface, Resets). Its responses also need the channel's registers out of their start state.
    if (!hresetn) begin
      hreset_seen = 1'b1;
      data_phase = 1'b0;
    end
    if (hreset_seen && reset_edge >= 0 && clk_cycle >= reset_edge + 4) begin
      hclk_compared = hclk_compared + 1;
      compare("hclk", hclk_cycle, "ahb_hreadyout", 64'(ahb_hreadyout), 64'(reference_ahb_hreadyout));
      compare("hclk", hclk_cycle, "ahb_hresp", 64'(ahb_hresp), 64'(reference_ahb_hresp));

      // read data only in the last cycle of a read's data phase with an OKAY response (Interface, Registers)
      if (hresetn && data_phase && data_phase_read && ahb_hreadyout && !ahb_hresp) begin
        reads_compared = reads_compared + 1;
        compare("hclk", hclk_cycle, $sformatf("ahb_hrdata of a read of %h", data_phase_address), 64'(ahb_hrdata),
                64'(reference_ahb_hrdata));
      end
    end

    // the address phase of this cycle is taken at the next rising edge when ahb_hready is high
    if (hresetn && ahb_hready) begin
      data_phase = ahb_hsel && ahb_htrans[1];
      data_phase_read = !ahb_hwrite;
      data_phase_address = ahb_haddr;
    end
  end

  final begin
    if (!failed && (clk_compared == 0 || hclk_compared == 0))
      $display("LOCKSTEP FAIL nothing compared: %0d clk and %0d hclk cycles", clk_compared, hclk_compared);
    else if (!failed)
      $display("LOCKSTEP PASS %0d clk cycles with %0d rewrite beats, %0d hclk cycles with %0d AHB reads",
               clk_compared, beats_compared, hclk_compared, reads_compared);
  end

endmodule

bind reschen_raw lockstep_shadow u_lockstep_shadow (.*);
