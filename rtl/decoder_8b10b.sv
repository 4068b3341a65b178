module decoder_8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic       in_align,
  input  logic [9:0] in_code,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_control,
  output logic       out_invalid,
  output logic       out_disparity_error
);

  logic       flip;
  logic [9:0] group;
  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic       six_minus;
  logic       six_plus;
  logic       six_special;
  logic       four_minus;
  logic       four_plus;
  logic       alternate;
  logic [2:0] six_ones;
  logic       alternate_minus;
  logic       alternate_plus;
  logic       control_seven;
  logic       seven_minus;
  logic       seven_plus;
  logic       group_minus;
  logic       group_plus;
  logic       fits_minus;
  logic       fits_plus;
  logic       mismatch;
  logic       control;

  logic       disparity;
  logic       disparity_six;
  logic       disparity_next;
  logic [2:0] code_six_ones;
  logic [2:0] code_four_ones;

  // k28 of the positive column is the complement of its negative form
  assign flip = (in_code[9:4] == 6'b110000);
  assign group = flip ? ~in_code : in_code;

  // 5b/6b sub-block, abcdei
  always_comb begin
    low_bits = 5'd0;
    six_minus = 1'b0;
    six_plus = 1'b0;
    case (group[9:4])
      6'b100111: {low_bits, six_minus, six_plus} = {5'd0, 1'b1, 1'b0};
      6'b011000: {low_bits, six_minus, six_plus} = {5'd0, 1'b0, 1'b1};
      6'b011101: {low_bits, six_minus, six_plus} = {5'd1, 1'b1, 1'b0};
      6'b100010: {low_bits, six_minus, six_plus} = {5'd1, 1'b0, 1'b1};
      6'b101101: {low_bits, six_minus, six_plus} = {5'd2, 1'b1, 1'b0};
      6'b010010: {low_bits, six_minus, six_plus} = {5'd2, 1'b0, 1'b1};
      6'b110001: {low_bits, six_minus, six_plus} = {5'd3, 1'b1, 1'b1};
      6'b110101: {low_bits, six_minus, six_plus} = {5'd4, 1'b1, 1'b0};
      6'b001010: {low_bits, six_minus, six_plus} = {5'd4, 1'b0, 1'b1};
      6'b101001: {low_bits, six_minus, six_plus} = {5'd5, 1'b1, 1'b1};
      6'b011001: {low_bits, six_minus, six_plus} = {5'd6, 1'b1, 1'b1};
      6'b111000: {low_bits, six_minus, six_plus} = {5'd7, 1'b1, 1'b0};
      6'b000111: {low_bits, six_minus, six_plus} = {5'd7, 1'b0, 1'b1};
      6'b111001: {low_bits, six_minus, six_plus} = {5'd8, 1'b1, 1'b0};
      6'b000110: {low_bits, six_minus, six_plus} = {5'd8, 1'b0, 1'b1};
      6'b100101: {low_bits, six_minus, six_plus} = {5'd9, 1'b1, 1'b1};
      6'b010101: {low_bits, six_minus, six_plus} = {5'd10, 1'b1, 1'b1};
      6'b110100: {low_bits, six_minus, six_plus} = {5'd11, 1'b1, 1'b1};
      6'b001101: {low_bits, six_minus, six_plus} = {5'd12, 1'b1, 1'b1};
      6'b101100: {low_bits, six_minus, six_plus} = {5'd13, 1'b1, 1'b1};
      6'b011100: {low_bits, six_minus, six_plus} = {5'd14, 1'b1, 1'b1};
      6'b010111: {low_bits, six_minus, six_plus} = {5'd15, 1'b1, 1'b0};
      6'b101000: {low_bits, six_minus, six_plus} = {5'd15, 1'b0, 1'b1};
      6'b011011: {low_bits, six_minus, six_plus} = {5'd16, 1'b1, 1'b0};
      6'b100100: {low_bits, six_minus, six_plus} = {5'd16, 1'b0, 1'b1};
      6'b100011: {low_bits, six_minus, six_plus} = {5'd17, 1'b1, 1'b1};
      6'b010011: {low_bits, six_minus, six_plus} = {5'd18, 1'b1, 1'b1};
      6'b110010: {low_bits, six_minus, six_plus} = {5'd19, 1'b1, 1'b1};
      6'b001011: {low_bits, six_minus, six_plus} = {5'd20, 1'b1, 1'b1};
      6'b101010: {low_bits, six_minus, six_plus} = {5'd21, 1'b1, 1'b1};
      6'b011010: {low_bits, six_minus, six_plus} = {5'd22, 1'b1, 1'b1};
      6'b111010: {low_bits, six_minus, six_plus} = {5'd23, 1'b1, 1'b0};
      6'b000101: {low_bits, six_minus, six_plus} = {5'd23, 1'b0, 1'b1};
      6'b110011: {low_bits, six_minus, six_plus} = {5'd24, 1'b1, 1'b0};
      6'b001100: {low_bits, six_minus, six_plus} = {5'd24, 1'b0, 1'b1};
      6'b100110: {low_bits, six_minus, six_plus} = {5'd25, 1'b1, 1'b1};
      6'b010110: {low_bits, six_minus, six_plus} = {5'd26, 1'b1, 1'b1};
      6'b110110: {low_bits, six_minus, six_plus} = {5'd27, 1'b1, 1'b0};
      6'b001001: {low_bits, six_minus, six_plus} = {5'd27, 1'b0, 1'b1};
      6'b001110: {low_bits, six_minus, six_plus} = {5'd28, 1'b1, 1'b1};
      6'b001111: {low_bits, six_minus, six_plus} = {5'd28, 1'b1, 1'b0};
      6'b101110: {low_bits, six_minus, six_plus} = {5'd29, 1'b1, 1'b0};
      6'b010001: {low_bits, six_minus, six_plus} = {5'd29, 1'b0, 1'b1};
      6'b011110: {low_bits, six_minus, six_plus} = {5'd30, 1'b1, 1'b0};
      6'b100001: {low_bits, six_minus, six_plus} = {5'd30, 1'b0, 1'b1};
      6'b101011: {low_bits, six_minus, six_plus} = {5'd31, 1'b1, 1'b0};
      6'b010100: {low_bits, six_minus, six_plus} = {5'd31, 1'b0, 1'b1};
      default: ;
    endcase
  end

  assign six_special = (group[9:4] == 6'b001111);

  // 3b/4b sub-block, fghj, column by the disparity ahead of it
  always_comb begin
    high_bits = 3'd0;
    four_minus = 1'b0;
    four_plus = 1'b0;
    alternate = 1'b0;
    case (group[3:0])
      4'b1011: {high_bits, four_minus, four_plus, alternate} = {3'd0, 1'b1, 1'b0, 1'b0};
      4'b0100: {high_bits, four_minus, four_plus, alternate} = {3'd0, 1'b0, 1'b1, 1'b0};
      4'b1001: {high_bits, four_minus, four_plus, alternate} = {3'd1, 1'b1, 1'b1, 1'b0};
      4'b0101: {high_bits, four_minus, four_plus, alternate} = {3'd2, 1'b1, 1'b1, 1'b0};
      4'b1100: {high_bits, four_minus, four_plus, alternate} = {3'd3, 1'b1, 1'b0, 1'b0};
      4'b0011: {high_bits, four_minus, four_plus, alternate} = {3'd3, 1'b0, 1'b1, 1'b0};
      4'b1101: {high_bits, four_minus, four_plus, alternate} = {3'd4, 1'b1, 1'b0, 1'b0};
      4'b0010: {high_bits, four_minus, four_plus, alternate} = {3'd4, 1'b0, 1'b1, 1'b0};
      4'b1010: {high_bits, four_minus, four_plus, alternate} = {3'd5, 1'b1, 1'b1, 1'b0};
      4'b0110: {high_bits, four_minus, four_plus, alternate} = {3'd6, 1'b1, 1'b1, 1'b0};
      4'b1110: {high_bits, four_minus, four_plus, alternate} = {3'd7, 1'b1, 1'b0, 1'b0};
      4'b0001: {high_bits, four_minus, four_plus, alternate} = {3'd7, 1'b0, 1'b1, 1'b0};
      4'b0111: {high_bits, four_minus, four_plus, alternate} = {3'd7, 1'b1, 1'b0, 1'b1};
      4'b1000: {high_bits, four_minus, four_plus, alternate} = {3'd7, 1'b0, 1'b1, 1'b1};
      default: ;
    endcase
  end

  // column membership of the whole group
  always_comb begin
    six_ones = 3'd0;
    for (int i = 4; i < 10; i++) begin
      six_ones = six_ones + 3'(group[i]);
    end
  end

  assign alternate_minus = (low_bits == 5'd17) || (low_bits == 5'd18) || (low_bits == 5'd20);
  assign alternate_plus = (low_bits == 5'd11) || (low_bits == 5'd13) || (low_bits == 5'd14);
  assign control_seven = (low_bits == 5'd23) || (low_bits == 5'd27) || (low_bits == 5'd29) || (low_bits == 5'd30);

  // k28.7 and kx.7 take the alternate form, and data groups take it only where the run length needs it
  assign seven_minus = (high_bits != 3'd7) || (six_special ? alternate : (alternate == alternate_minus) || (alternate && control_seven));
  assign seven_plus = (high_bits != 3'd7) || (six_special ? alternate : (alternate == alternate_plus) || (alternate && control_seven));

  // a valid six-bit block leaves the column's disparity unless it is unbalanced
  assign group_minus = six_minus && ((six_ones > 3'd3) ? four_plus : four_minus) && seven_minus;
  assign group_plus = six_plus && ((six_ones >= 3'd3) ? four_plus : four_minus) && seven_plus;

  assign fits_minus = flip ? group_plus : group_minus;
  assign fits_plus = flip ? group_minus : group_plus;
  assign control = six_special || (alternate && control_seven);

  // disparity error
  assign mismatch = disparity ? (fits_minus && !fits_plus) : (fits_plus && !fits_minus);

  // running disparity by the sub-block rules
  always_comb begin
    code_six_ones = 3'd0;
    for (int i = 4; i < 10; i++) begin
      code_six_ones = code_six_ones + 3'(in_code[i]);
    end
    code_four_ones = 3'd0;
    for (int i = 0; i < 4; i++) begin
      code_four_ones = code_four_ones + 3'(in_code[i]);
    end
  end

  // both sub-blocks of k28.5 are unbalanced, so an aligning comma needs no correction of the disparity ahead of it
  always_comb begin
    disparity_six = disparity;
    if (code_six_ones > 3'd3 || in_code[9:4] == 6'b000111) begin
      disparity_six = 1'b1;
    end
    if (code_six_ones < 3'd3 || in_code[9:4] == 6'b111000) begin
      disparity_six = 1'b0;
    end
    disparity_next = disparity_six;
    if (code_four_ones > 3'd2 || in_code[3:0] == 4'b0011) begin
      disparity_next = 1'b1;
    end
    if (code_four_ones < 3'd2 || in_code[3:0] == 4'b1100) begin
      disparity_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_control <= 1'b0;
      out_invalid <= 1'b0;
      out_disparity_error <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_data <= {high_bits, low_bits};
      out_control <= control;
      out_invalid <= !(fits_minus || fits_plus);
      out_disparity_error <= mismatch && !in_align;
      if (in_valid) begin
        disparity <= disparity_next;
      end
    end
  end

endmodule
