module read_lane
  import reschen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_data,
  input  logic        wc_valid,
  input  logic [1:0]  wc_kind,
  input  logic [63:0] wc_data,
  output logic        vf_valid,
  input  logic        vf_ready,
  output logic [1:0]  vf_kind,
  output logic [31:0] vf_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                       lane_rst_n;

  logic                       down_valid;
  logic [1:0]                 down_kind;
  logic [63:0]                down_data;

  logic                       sample_valid;
  logic [SAMPLE_BITS-1:0]     sample_even;
  logic [SAMPLE_BITS-1:0]     sample_odd;
  logic                       eq_valid;
  logic [EQ_BITS-1:0]         eq_even;
  logic [EQ_BITS-1:0]         eq_odd;
  logic                       decided_valid;
  logic                       decided_even;
  logic                       decided_odd;

  logic                       code_valid;
  logic                       code_align;
  logic [9:0]                 code;
  logic [6:0]                 byte_index;
  logic [7:0]                 byte_lane;
  logic                       byte_first;
  logic                       byte_second;
  logic                       byte_id;
  logic                       byte_last;
  logic                       block_comma;
  logic                       block_end;
  logic [6:0]                 block_reached;
  logic                       running;

  logic                       byte_valid;
  logic [7:0]                 byte_data;
  logic                       byte_control;
  logic                       byte_invalid;
  logic                       byte_disparity_error;

  logic [COEF_BITS*TAPS-1:0]  coef_even;
  logic [COEF_BITS*TAPS-1:0]  coef_odd;
  logic [7:0]                 error_threshold;
  logic [7:0]                 burst_threshold;
  logic [11:0]                distance;

  logic [63:0]                copy_word;
  logic [23:0]                copy_opening;
  logic [15:0]                head_opening;
  logic                       id_match;
  logic                       id_valid;
  logic [15:0]                id;
  logic                       verdict_valid;
  logic [7:0]                 verdict_errored;
  logic [7:0]                 verdict_burst;
  logic                       verdict_flagged;
  logic                       verdict_missed;
  logic                       unmatched;
  logic [6:0]                 copies_held;

  logic                       verdict_offer;
  logic [18:0]                verdict_beat;
  logic                       verdict_taken;
  logic                       copy_offer;
  logic [31:0]                copy_beat;
  logic                       copy_taken;
  logic                       read_offer;
  logic [31:0]                read_value;
  logic                       read_taken;
  logic                       output_hold;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  reset_sync u_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (lane_rst_n)
  );

  // down-bus port register
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      down_valid <= 1'b0;
      down_kind <= '0;
      down_data <= '0;
    end else begin
      down_valid <= wc_valid;
      down_kind <= wc_kind;
      down_data <= wc_data;
    end
  end

  lane_input u_input (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .sample_valid (sample_valid),
    .sample_even  (sample_even),
    .sample_odd   (sample_odd)
  );

  equalizer u_equalizer (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_even  (sample_even),
    .sample_odd   (sample_odd),
    .coef_even    (coef_even),
    .coef_odd     (coef_odd),
    .eq_valid     (eq_valid),
    .eq_even      (eq_even),
    .eq_odd       (eq_odd)
  );

  // both phases decide in the same cycles, so the even detector's valid serves for both
  pr4_detector u_detector_even (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (eq_valid),
    .in_sample (eq_even),
    .out_valid (decided_valid),
    .out_bit   (decided_even)
  );

  pr4_detector u_detector_odd (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (eq_valid),
    .in_sample (eq_odd),
    .out_valid (),
    .out_bit   (decided_odd)
  );

  sync_framer u_framer (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .in_valid      (decided_valid),
    .even_bit      (decided_even),
    .odd_bit       (decided_odd),
    .code_valid    (code_valid),
    .code_align    (code_align),
    .code          (code),
    .byte_index    (byte_index),
    .byte_lane     (byte_lane),
    .byte_first    (byte_first),
    .byte_second   (byte_second),
    .byte_id       (byte_id),
    .byte_last     (byte_last),
    .block_comma   (block_comma),
    .block_end     (block_end),
    .block_reached (block_reached),
    .running       (running)
  );

  decoder_8b10b u_decoder (
    .clk                 (clk),
    .rst_n               (lane_rst_n),
    .in_valid            (code_valid),
    .in_align            (code_align),
    .in_code             (code),
    .out_valid           (byte_valid),
    .out_data            (byte_data),
    .out_control         (byte_control),
    .out_invalid         (byte_invalid),
    .out_disparity_error (byte_disparity_error)
  );

  block_compare u_compare (
    .clk                  (clk),
    .rst_n                (lane_rst_n),
    .byte_valid           (byte_valid),
    .byte_lane            (byte_lane),
    .byte_first           (byte_first),
    .byte_second          (byte_second),
    .byte_id              (byte_id),
    .byte_last            (byte_last),
    .block_comma          (block_comma),
    .block_end            (block_end),
    .block_reached        (block_reached),
    .data                 (byte_data),
    .data_control         (byte_control),
    .data_invalid         (byte_invalid),
    .data_disparity_error (byte_disparity_error),
    .copy_word            (copy_word),
    .copy_opening         (copy_opening),
    .head_opening         (head_opening),
    .id_match             (id_match),
    .error_threshold      (error_threshold),
    .burst_threshold      (burst_threshold),
    .id_valid             (id_valid),
    .id                   (id),
    .verdict_valid        (verdict_valid),
    .verdict_errored      (verdict_errored),
    .verdict_burst        (verdict_burst),
    .verdict_flagged      (verdict_flagged),
    .verdict_missed       (verdict_missed)
  );

  copy_store u_store (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .wc_valid        (down_valid),
    .wc_kind         (down_kind),
    .wc_data         (down_data),
    .byte_valid      (byte_valid),
    .byte_index      (byte_index),
    .byte_first      (byte_first),
    .byte_id         (byte_id),
    .byte_last       (byte_last),
    .id_valid        (id_valid),
    .id              (id),
    .verdict_valid   (verdict_valid),
    .verdict_errored (verdict_errored),
    .verdict_burst   (verdict_burst),
    .verdict_flagged (verdict_flagged),
    .verdict_missed  (verdict_missed),
    .distance        (distance),
    .copy_word       (copy_word),
    .copy_opening    (copy_opening),
    .head_opening    (head_opening),
    .id_match        (id_match),
    .unmatched       (unmatched),
    .copies_held     (copies_held),
    .verdict_offer   (verdict_offer),
    .verdict_beat    (verdict_beat),
    .verdict_taken   (verdict_taken),
    .copy_offer      (copy_offer),
    .copy_beat       (copy_beat),
    .copy_taken      (copy_taken),
    .output_hold     (output_hold)
  );

  lane_regs u_regs (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .wc_valid        (down_valid),
    .wc_kind         (down_kind),
    .wc_data         (down_data),
    .running         (running),
    .copies_held     (copies_held),
    .unmatched       (unmatched),
    .coef_even       (coef_even),
    .coef_odd        (coef_odd),
    .error_threshold (error_threshold),
    .burst_threshold (burst_threshold),
    .distance        (distance),
    .read_offer      (read_offer),
    .read_value      (read_value),
    .read_taken      (read_taken)
  );

  lane_output u_output (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .verdict_offer (verdict_offer),
    .verdict_beat  (verdict_beat),
    .copy_offer    (copy_offer),
    .copy_beat     (copy_beat),
    .read_offer    (read_offer),
    .read_value    (read_value),
    .hold          (output_hold),
    .verdict_taken (verdict_taken),
    .copy_taken    (copy_taken),
    .read_taken    (read_taken),
    .vf_valid      (vf_valid),
    .vf_ready      (vf_ready),
    .vf_kind       (vf_kind),
    .vf_data       (vf_data)
  );

endmodule
