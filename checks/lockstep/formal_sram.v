// Model of the macro for the proofs. Its inputs leave through a cut whose ports
// both designs share, masked to what the macro takes, and its output is free
// but changes only after a read, as the macro's does.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire read = A_MEN && A_REN;
  wire write = A_MEN && A_WEN;

  sram_cut u_cut (
    .clk        (A_CLK),
    .bist       (A_BIST_EN),
    .read       (read),
    .write      (write),
    .address    (A_MEN ? A_ADDR : 9'd0),
    .write_mask (write ? A_BM : 64'd0),
    .write_data (write ? A_DIN & A_BM : 64'd0),
    .read_data  (A_DOUT)
  );

  // the output register starts at 0 like every other register of the proof
  always @($global_clock) begin
    if ($initstate)
      assume (A_DOUT == 64'd0);
    else if (!(A_CLK && !$past(A_CLK) && $past(read)))
      assume (A_DOUT == $past(A_DOUT));
  end

endmodule

(* blackbox *)
module sram_cut (
  input         clk,
  input         bist,
  input         read,
  input         write,
  input  [8:0]  address,
  input  [63:0] write_mask,
  input  [63:0] write_data,
  output [63:0] read_data
);
endmodule
