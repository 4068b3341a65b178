`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.vh"

  localparam real PERIOD = 40.0;

  reg shift_clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut.vh"

  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [31:0] random [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer length;
  integer failed;
  reg expected;

  // one 32-bit Galois LFSR for each chain, each from its own seed
  function [31:0] next_random(input [31:0] value);
    next_random = {1'b0, value[31:1]} ^ (value[0] ? 32'h80200003 : 32'h0);
  endfunction

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      random[chain] = 32'h1ace_b00c ^ (chain * 32'h9e37_79b9);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // scan_in changes on the falling edge and scan_out is sampled just ahead of the rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        random[chain] = next_random(random[chain]);
        scan_in[chain] = cycle < PATTERN ? random[chain][0] : 1'b0;
      end
      sent[cycle] = scan_in;
      #(PERIOD / 2 - 1.0);

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ INVERTED[chain];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            if (unknowns[chain] < 3)
              $display("scan_out[%0d] is %b in cycle %0d after %0d loaded cycles", chain, scan_out[chain], cycle,
                       cycle - length);
            unknowns[chain] = unknowns[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan_out[%0d] is %b in cycle %0d, %b was sent %0d cycles earlier", chain, scan_out[chain],
                       cycle, expected, length);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end

      #1.0 shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = LENGTHS[32*chain +: 32];
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown", chain, length, CYCLES - length,
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0)
        $display("SCAN FAIL mismatch: chain %0d", chain);
      if (unknowns[chain] != 0)
        $display("SCAN FAIL unknown: chain %0d", chain);
      if (mismatches[chain] != 0 || unknowns[chain] != 0)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CYCLES, PERIOD);
    $finish;
  end

endmodule
