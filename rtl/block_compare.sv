module block_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        byte_valid,
  input  logic [7:0]  byte_lane,
  input  logic        byte_first,
  input  logic        byte_second,
  input  logic        byte_id,
  input  logic        byte_last,
  input  logic        block_comma,
  input  logic        block_end,
  input  logic [6:0]  block_reached,
  input  logic [7:0]  data,
  input  logic        data_control,
  input  logic        data_invalid,
  input  logic        data_disparity_error,
  input  logic [63:0] copy_word,
  input  logic [23:0] copy_opening,
  input  logic [15:0] head_opening,
  input  logic        id_match,
  input  logic [7:0]  error_threshold,
  input  logic [7:0]  burst_threshold,
  output logic        id_valid,
  output logic [15:0] id,
  output logic        verdict_valid,
  output logic [7:0]  verdict_errored,
  output logic [7:0]  verdict_burst,
  output logic        verdict_flagged,
  output logic        verdict_missed
);

  logic       first_kind_error;
  logic [7:0] first_value;
  logic       second_kind_error;
  logic [7:0] second_value;
  logic       comma;
  logic       matched;
  logic [7:0] errored;
  logic [7:0] run;
  logic [7:0] burst;
  logic [7:0] errored_plus;
  logic [7:0] run_plus;
  logic       run_leads;
  logic       errored_over;
  logic       errored_full;
  logic       burst_over;
  logic       run_full;

  logic       at_first;
  logic       at_second;
  logic       at_id;
  logic       at_last;
  logic       kind_error;
  logic [7:0] copy_byte;
  logic       byte_error;
  logic       short_end;
  logic [2:0] id_error;
  logic [2:0] short_error;
  logic [7:0] short_errored;
  logic [7:0] short_run;
  logic [7:0] short_burst;
  logic [7:0] opening_errored;
  logic [7:0] opening_run;
  logic [7:0] opening_burst;
  logic [7:0] errored_next;
  logic [7:0] run_next;
  logic [7:0] burst_next;
  logic [6:0] reached_floor;
  logic [7:0] unreached;
  logic [7:0] base_errored;
  logic [7:0] base_run;
  logic [7:0] base_burst;
  logic [7:0] end_errored;
  logic [7:0] end_run;
  logic [7:0] end_burst;
  logic       end_flagged;
  logic       last_flagged;

  assign at_first = byte_valid && byte_first;
  assign at_second = byte_valid && byte_second;
  assign at_id = byte_valid && byte_id;
  assign at_last = byte_valid && byte_last;

  // byte 0 must be a control group and every other byte a data group
  assign kind_error = data_invalid || data_disparity_error || (data_control != byte_first);

  always_comb begin
    copy_byte = 8'd0;
    for (int i = 0; i < 8; i++) begin
      copy_byte = copy_byte | (copy_word[8*i +: 8] & {8{byte_lane[i]}});
    end
  end

  assign byte_error = kind_error || (data != copy_byte);

  // block id
  assign id = {data, second_value};
  assign id_valid = at_id && !kind_error && !second_kind_error;

  // bytes 0 to 2 are judged once the block's copy is known at byte 2
  function automatic logic [23:0] opening(input logic [2:0] error);
    logic [7:0] count;
    logic [7:0] trailing;
    logic [7:0] longest;
    count = 8'(error[0]) + 8'(error[1]) + 8'(error[2]);
    trailing = 8'd0;
    if (error[2]) begin
      trailing = error[1] ? (error[0] ? 8'd3 : 8'd2) : 8'd1;
    end
    longest = 8'd0;
    if (error != 3'b000) begin
      longest = 8'd1;
    end
    if (error[1] && (error[0] || error[2])) begin
      longest = 8'd2;
    end
    if (error == 3'b111) begin
      longest = 8'd3;
    end
    return {longest, trailing, count};
  endfunction

  assign id_error[0] = first_kind_error || (first_value != copy_opening[7:0]);
  assign id_error[1] = second_kind_error || (second_value != copy_opening[15:8]);
  assign id_error[2] = kind_error || (data != copy_opening[23:16]);
  assign {opening_burst, opening_run, opening_errored} = opening(id_error);

  // a block that ends before byte 2 can only be assigned to the head copy
  assign short_end = block_end && (block_reached < 7'd3);
  assign short_error[0] = first_kind_error || (first_value != head_opening[7:0]);
  assign short_error[1] = (block_reached < 7'd2) || second_kind_error || (second_value != head_opening[15:8]);
  assign short_error[2] = 1'b1;
  assign {short_burst, short_run, short_errored} = opening(short_error);

  // running count from byte 3 on, with sums and comparisons prepared a byte ahead
  assign errored_next = byte_error ? errored_plus : errored;
  assign run_next = byte_error ? run_plus : 8'd0;
  assign burst_next = (byte_error && run_leads) ? run_plus : burst;

  // an early end counts every byte not reached as errored, as one run
  assign reached_floor = short_end ? 7'd3 : block_reached;
  assign unreached = 8'd128 - 8'(reached_floor);
  assign base_errored = short_end ? short_errored : errored;
  assign base_run = short_end ? short_run : run;
  assign base_burst = short_end ? short_burst : burst;
  assign end_errored = base_errored + unreached;
  assign end_run = base_run + unreached;
  assign end_burst = (end_run > base_burst) ? end_run : base_burst;

  // verdict
  assign verdict_valid = block_end || at_last;
  assign verdict_missed = !comma && !matched;
  assign end_flagged = (end_errored > error_threshold) || (end_burst > burst_threshold);
  assign last_flagged = errored_over || burst_over || (byte_error && (errored_full || run_full));
  assign verdict_errored = verdict_missed ? 8'd0 : (block_end ? end_errored : errored_next);
  assign verdict_burst = verdict_missed ? 8'd0 : (block_end ? end_burst : burst_next);
  assign verdict_flagged = verdict_missed || (block_end ? end_flagged : last_flagged);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_kind_error <= 1'b0;
      first_value <= '0;
      second_kind_error <= 1'b0;
      second_value <= '0;
      comma <= 1'b0;
      matched <= 1'b0;
      errored <= '0;
      run <= '0;
      burst <= '0;
      errored_plus <= '0;
      run_plus <= '0;
      run_leads <= 1'b0;
      errored_over <= 1'b0;
      errored_full <= 1'b0;
      burst_over <= 1'b0;
      run_full <= 1'b0;
    end else begin
      errored_plus <= errored + 8'd1;
      run_plus <= run + 8'd1;
      run_leads <= (run >= burst);
      errored_over <= (errored > error_threshold);
      errored_full <= (errored >= error_threshold);
      burst_over <= (burst > burst_threshold);
      run_full <= (run >= burst_threshold);
      if (at_first) begin
        first_kind_error <= kind_error;
        first_value <= data;
        comma <= block_comma;
        matched <= 1'b0;
      end
      if (at_second) begin
        second_kind_error <= kind_error;
        second_value <= data;
      end
      if (at_id) begin
        matched <= id_match;
        errored <= opening_errored;
        run <= opening_run;
        burst <= opening_burst;
      end else if (byte_valid && !byte_first && !byte_second) begin
        errored <= errored_next;
        run <= run_next;
        burst <= burst_next;
      end
    end
  end

endmodule
