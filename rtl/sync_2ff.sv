module sync_2ff (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      data_out <= 1'b0;
    end else begin
      stage1 <= data_in;
      data_out <= stage1;
    end
  end

endmodule
