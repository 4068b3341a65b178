// The change of release 1.1 as the released top's decode sees it. The
// bridge's state and error logic reads the inverted address bit 11 at two
// pins; fed with this net instead, a refused write looks like an unmapped
// address, which already gives ERROR and goes back to idle without a lane
// access. Bit 11 is low for every top and lane register, so there the top
// space is address bits 10:8 all low.
module refusal_patch (
  input  wire write,
  input  wire address_3,
  input  wire address_4,
  input  wire address_8_9_low,
  input  wire address_10_n,
  input  wire address_11,
  input  wire address_11_n,
  output wire address_11_n_accepted
);

  wire top_space = address_8_9_low & address_10_n;
  wire read_only = top_space | (address_4 & address_3);

  assign address_11_n_accepted = address_11_n & !(write & read_only);

endmodule
