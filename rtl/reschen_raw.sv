module reschen_raw (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        adc0_valid,
  input  logic [11:0] adc0_data,
  input  logic        adc1_valid,
  input  logic [11:0] adc1_data,
  input  logic        adc2_valid,
  input  logic [11:0] adc2_data,
  input  logic        adc3_valid,
  input  logic [11:0] adc3_data,

  input  logic        fmt_valid,
  output logic        fmt_ready,
  input  logic [63:0] fmt_data,
  input  logic [15:0] fmt_id,
  input  logic [1:0]  fmt_head,
  input  logic        fmt_last,

  output logic        rw_valid,
  input  logic        rw_ready,
  output logic [63:0] rw_data,
  output logic [15:0] rw_id,
  output logic [1:0]  rw_head,
  output logic        rw_header,
  output logic        rw_last,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             lane_reset_n;
  logic             channel_reset_n;

  logic [3:0]       wc_valid;
  logic [1:0]       wc_kind;
  logic [63:0]      wc_data;
  logic [3:0]       vf_valid;
  logic [3:0]       vf_ready;
  logic [3:0][1:0]  vf_kind;
  logic [3:0][31:0] vf_data;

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

  logic [7:0]       top_read_address;
  logic [31:0]      top_read_data;
  logic             top_read_hit;
  logic             lane_request_valid;
  logic             lane_request_ready;
  logic [1:0]       lane_request_lane;
  logic             lane_request_write;
  logic [7:0]       lane_request_offset;
  logic [31:0]      lane_request_data;

  logic             request_valid;
  logic             request_ready;
  logic [11:2]      request_address;
  logic             request_write;
  logic [31:0]      request_data;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_data;

  // the lanes add two stages of their own, so a second stage here keeps the top in step with them
  reset_sync u_lane_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (lane_reset_n)
  );

  reset_sync u_channel_reset (
    .clk         (clk),
    .reset_in_n  (lane_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (channel_reset_n)
  );

  // lanes
  read_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_reset_n),
    .adc_valid (adc0_valid),
    .adc_data  (adc0_data),
    .wc_valid  (wc_valid[0]),
    .wc_kind   (wc_kind),
    .wc_data   (wc_data),
    .vf_valid  (vf_valid[0]),
    .vf_ready  (vf_ready[0]),
    .vf_kind   (vf_kind[0]),
    .vf_data   (vf_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  read_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_reset_n),
    .adc_valid (adc1_valid),
    .adc_data  (adc1_data),
    .wc_valid  (wc_valid[1]),
    .wc_kind   (wc_kind),
    .wc_data   (wc_data),
    .vf_valid  (vf_valid[1]),
    .vf_ready  (vf_ready[1]),
    .vf_kind   (vf_kind[1]),
    .vf_data   (vf_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  read_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_reset_n),
    .adc_valid (adc2_valid),
    .adc_data  (adc2_data),
    .wc_valid  (wc_valid[2]),
    .wc_kind   (wc_kind),
    .wc_data   (wc_data),
    .vf_valid  (vf_valid[2]),
    .vf_ready  (vf_ready[2]),
    .vf_kind   (vf_kind[2]),
    .vf_data   (vf_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  read_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_reset_n),
    .adc_valid (adc3_valid),
    .adc_data  (adc3_data),
    .wc_valid  (wc_valid[3]),
    .wc_kind   (wc_kind),
    .wc_data   (wc_data),
    .vf_valid  (vf_valid[3]),
    .vf_ready  (vf_ready[3]),
    .vf_kind   (vf_kind[3]),
    .vf_data   (vf_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[19:16] = 4'd0;

  // write copies and register beats
  write_distributor u_write_distributor (
    .clk                 (clk),
    .reset_n             (channel_reset_n),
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

  // flagged blocks
  rewrite_buffer u_rewrite_buffer (
    .clk                (clk),
    .reset_n            (channel_reset_n),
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
    .reset_n            (channel_reset_n),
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

  // registers
  lane_counters u_lane_counters (
    .clk              (clk),
    .reset_n          (channel_reset_n),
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

  ahb_slave u_ahb_slave (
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

  register_bridge u_register_bridge (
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

endmodule
