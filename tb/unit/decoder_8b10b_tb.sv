module decoder_8b10b_tb;

  logic       clk;
  logic       rst_n;
  logic       in_valid;
  logic       in_align;
  logic [9:0] in_code;
  logic       out_valid;
  logic [7:0] out_data;
  logic       out_control;
  logic       out_invalid;
  logic       out_disparity_error;

  decoder_8b10b dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_align            (in_align),
    .in_code             (in_code),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_control         (out_control),
    .out_invalid         (out_invalid),
    .out_disparity_error (out_disparity_error)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string      path;
    int         file;
    int         cycles;
    int         groups;
    int         invalid;
    int         disparity_errors;
    int         errors;
    logic       next_rst_n;
    logic       next_valid;
    logic       next_align;
    logic [9:0] next_code;
    logic       expect_valid;
    logic [7:0] expect_data;
    logic       expect_control;
    logic       expect_invalid;
    logic       expect_disparity_error;
    logic       data_defined;
    logic       wrong;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_align = 1'b0;
    in_code = '0;
    cycles = 0;
    groups = 0;
    invalid = 0;
    disparity_errors = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", next_rst_n, next_valid, next_align, next_code, expect_valid, expect_data,
                   expect_control, expect_invalid, expect_disparity_error, data_defined) == 10) begin
      @(negedge clk);
      wrong = out_valid !== expect_valid;
      if (expect_valid) begin
        wrong |= {out_invalid, out_disparity_error} !== {expect_invalid, expect_disparity_error};
        // data and control are defined for valid groups only
        wrong |= data_defined && {out_data, out_control} !== {expect_data, expect_control};
        groups++;
        invalid += int'(expect_invalid);
        disparity_errors += int'(expect_disparity_error);
      end
      if (wrong) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d: got %b %h %b %b %b, expected %b %h %b %b %b", cycles, out_valid, out_data, out_control, out_invalid,
                   out_disparity_error, expect_valid, expect_data, expect_control, expect_invalid, expect_disparity_error);
        end
      end
      rst_n = next_rst_n;
      in_valid = next_valid;
      in_align = next_align;
      in_code = next_code;
      cycles++;
    end
    $fclose(file);

    if (groups < 5000 || invalid == 0 || disparity_errors == 0 || errors != 0) begin
      $fatal(1, "FAIL decoder_8b10b: %0d errors in %0d cycles", errors, cycles);
    end
    $display("PASS decoder_8b10b: %0d cycles, %0d groups, %0d invalid, %0d disparity errors", cycles, groups, invalid, disparity_errors);
    $finish;
  end

endmodule
