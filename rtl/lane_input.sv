module lane_input
  import reschen_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       adc_valid,
  input  logic [2*SAMPLE_BITS-1:0]   adc_data,
  output logic                       sample_valid,
  output logic [SAMPLE_BITS-1:0]     sample_even,
  output logic [SAMPLE_BITS-1:0]     sample_odd
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_even <= '0;
      sample_odd <= '0;
    end else begin
      sample_valid <= adc_valid;
      sample_even <= adc_data[SAMPLE_BITS-1:0];
      sample_odd <= adc_data[2*SAMPLE_BITS-1:SAMPLE_BITS];
    end
  end

endmodule
