module equalizer_tb;
  import reschen_pkg::*;

  logic                      clk;
  logic                      rst_n;
  logic                      sample_valid;
  logic [SAMPLE_BITS-1:0]    sample_even;
  logic [SAMPLE_BITS-1:0]    sample_odd;
  logic [COEF_BITS*TAPS-1:0] coef_even;
  logic [COEF_BITS*TAPS-1:0] coef_odd;
  logic                      eq_valid;
  logic [EQ_BITS-1:0]        eq_even;
  logic [EQ_BITS-1:0]        eq_odd;

  equalizer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_even  (sample_even),
    .sample_odd   (sample_odd),
    .coef_even    (coef_even),
    .coef_odd     (coef_odd),
    .eq_valid     (eq_valid),
    .eq_even      (eq_even),
    .eq_odd       (eq_odd)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string                     path;
    int                        file;
    int                        cycles;
    int                        outputs;
    int                        high;
    int                        low;
    int                        errors;
    logic                      next_rst_n;
    logic                      next_valid;
    logic [SAMPLE_BITS-1:0]    next_even;
    logic [SAMPLE_BITS-1:0]    next_odd;
    logic [COEF_BITS*TAPS-1:0] next_coef_even;
    logic [COEF_BITS*TAPS-1:0] next_coef_odd;
    logic                      expect_valid;
    logic [EQ_BITS-1:0]        expect_even;
    logic [EQ_BITS-1:0]        expect_odd;

    rst_n = 1'b0;
    sample_valid = 1'b0;
    sample_even = '0;
    sample_odd = '0;
    coef_even = '0;
    coef_odd = '0;
    cycles = 0;
    outputs = 0;
    high = 0;
    low = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h", next_rst_n, next_valid, next_even, next_odd, next_coef_even, next_coef_odd,
                   expect_valid, expect_even, expect_odd) == 9) begin
      @(negedge clk);
      if (eq_valid !== expect_valid || (expect_valid && {eq_even, eq_odd} !== {expect_even, expect_odd})) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d: got %b %h %h, expected %b %h %h", cycles, eq_valid, eq_even, eq_odd, expect_valid, expect_even, expect_odd);
        end
      end
      if (expect_valid) begin
        outputs++;
        high += int'(expect_even == 6'h1f) + int'(expect_odd == 6'h1f);
        low += int'(expect_even == 6'h20) + int'(expect_odd == 6'h20);
      end
      rst_n = next_rst_n;
      sample_valid = next_valid;
      sample_even = next_even;
      sample_odd = next_odd;
      coef_even = next_coef_even;
      coef_odd = next_coef_odd;
      cycles++;
    end
    $fclose(file);

    if (outputs < 1000 || high == 0 || low == 0 || errors != 0) begin
      $fatal(1, "FAIL equalizer: %0d errors in %0d cycles, %0d outputs", errors, cycles, outputs);
    end
    $display("PASS equalizer: %0d cycles, %0d output pairs, %0d samples at +31, %0d at -32", cycles, outputs, high, low);
    $finish;
  end

endmodule
