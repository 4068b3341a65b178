module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synced_n;

  // assertion is synchronized too, so every flop of the domain clears in the same cycle
  sync_2ff u_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (reset_in_n),
    .data_out (synced_n)
  );

  // scan controls the reset from the pin
  assign reset_out_n = test_mode ? reset_in_n : synced_n;

endmodule
