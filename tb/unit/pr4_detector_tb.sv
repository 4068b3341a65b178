module pr4_detector_tb;
  import reschen_pkg::*;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic [EQ_BITS-1:0] in_sample;
  logic               out_valid;
  logic               out_bit;

  pr4_detector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .out_valid (out_valid),
    .out_bit   (out_bit)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string              path;
    int                 file;
    int                 cycles;
    int                 decisions;
    int                 clean_bits;
    int                 clean_errors;
    int                 errors;
    logic               next_rst_n;
    logic               next_valid;
    logic [EQ_BITS-1:0] next_sample;
    logic               expect_valid;
    logic               expect_bit;
    logic               written_bit;
    logic               clean;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sample = '0;
    cycles = 0;
    decisions = 0;
    clean_bits = 0;
    clean_errors = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    while ($fscanf(file, "%h %h %h %h %h %h %h", next_rst_n, next_valid, next_sample, expect_valid, expect_bit, written_bit, clean) == 7) begin
      @(negedge clk);
      if (out_valid !== expect_valid || (expect_valid && out_bit !== expect_bit)) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d: got %b %b, expected %b %b", cycles, out_valid, out_bit, expect_valid, expect_bit);
        end
      end
      if (expect_valid) begin
        decisions++;
      end
      if (expect_valid && clean) begin
        clean_bits++;
        clean_errors += int'(out_bit !== written_bit);
      end
      rst_n = next_rst_n;
      in_valid = next_valid;
      in_sample = next_sample;
      cycles++;
    end
    $fclose(file);

    if (decisions < 10000 || clean_bits < 5000 || clean_errors != 0 || errors != 0) begin
      $fatal(1, "FAIL pr4_detector: %0d errors in %0d cycles, %0d errors in %0d clean bits", errors, cycles, clean_errors, clean_bits);
    end
    $display("PASS pr4_detector: %0d cycles, %0d decisions, %0d clean bits without error", cycles, decisions, clean_bits);
    $finish;
  end

endmodule
