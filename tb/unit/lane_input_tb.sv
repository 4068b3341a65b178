module lane_input_tb;
  import reschen_pkg::*;

  logic                     clk;
  logic                     rst_n;
  logic                     adc_valid;
  logic [2*SAMPLE_BITS-1:0] adc_data;
  logic                     sample_valid;
  logic [SAMPLE_BITS-1:0]   sample_even;
  logic [SAMPLE_BITS-1:0]   sample_odd;

  lane_input dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .sample_valid (sample_valid),
    .sample_even  (sample_even),
    .sample_odd   (sample_odd)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string                  path;
    int                     file;
    int                     cycles;
    int                     errors;
    logic                   next_rst_n;
    logic                   next_valid;
    logic [11:0]            next_data;
    logic                   expect_valid;
    logic [SAMPLE_BITS-1:0] expect_even;
    logic [SAMPLE_BITS-1:0] expect_odd;

    rst_n = 1'b0;
    adc_valid = 1'b0;
    adc_data = '0;
    cycles = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    while ($fscanf(file, "%h %h %h %h %h %h", next_rst_n, next_valid, next_data, expect_valid, expect_even, expect_odd) == 6) begin
      @(negedge clk);
      if ({sample_valid, sample_even, sample_odd} !== {expect_valid, expect_even, expect_odd}) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d: got %b %h %h, expected %b %h %h", cycles, sample_valid, sample_even, sample_odd, expect_valid, expect_even, expect_odd);
        end
      end
      rst_n = next_rst_n;
      adc_valid = next_valid;
      adc_data = next_data;
      cycles++;
    end
    $fclose(file);

    if (cycles < 100 || errors != 0) begin
      $fatal(1, "FAIL lane_input: %0d errors in %0d cycles", errors, cycles);
    end
    $display("PASS lane_input: %0d cycles", cycles);
    $finish;
  end

endmodule
