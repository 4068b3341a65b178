module sync_framer
  import reschen_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic       even_bit,
  input  logic       odd_bit,
  output logic       code_valid,
  output logic       code_align,
  output logic [9:0] code,
  output logic [6:0] byte_index,
  output logic [7:0] byte_lane,
  output logic       byte_first,
  output logic       byte_second,
  output logic       byte_id,
  output logic       byte_last,
  output logic       block_comma,
  output logic       block_end,
  output logic [6:0] block_reached,
  output logic       running
);

  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS = 10'b1100000101;

  logic        previous_even;
  logic        previous_odd;
  logic [8:0]  history;
  logic [3:0]  phase;
  logic [6:0]  next_byte;
  logic [2:0]  idle_cycles;
  logic [2:0]  track_pairs;

  logic        coded_even;
  logic        coded_odd;
  logic [10:0] window;
  logic [9:0]  early_group;
  logic [9:0]  late_group;
  logic        comma_early;
  logic        comma_late;
  logic        group_early;
  logic        group_late;
  logic        track_end;
  logic        in_block;

  logic        emit;
  logic        emit_align;
  logic [9:0]  emit_code;
  logic [6:0]  emit_index;
  logic        end_now;
  logic [3:0]  phase_next;
  logic [6:0]  next_byte_next;
  logic        running_next;

  logic [6:0]  framed_index;
  logic        framed_end;
  logic [6:0]  framed_reached;

  // precoding inverse, even phase first on tape
  assign coded_even = even_bit ^ previous_even;
  assign coded_odd = odd_bit ^ previous_odd;
  assign window = {history, coded_even, coded_odd};
  assign early_group = window[10:1];
  assign late_group = window[9:0];

  // comma at either bit offset of this pair, with all ten bits from this track
  assign comma_early = in_valid && (track_pairs == 3'd5) && (early_group == COMMA_MINUS || early_group == COMMA_PLUS);
  assign comma_late = in_valid && (track_pairs >= 3'd4) && (late_group == COMMA_MINUS || late_group == COMMA_PLUS);

  // aligned group completing on the even or the odd bit
  assign group_early = in_valid && running && (phase == 4'd9);
  assign group_late = in_valid && running && (phase == 4'd8);

  assign track_end = !in_valid && (idle_cycles == 3'(TRACK_GAP - 1));
  assign in_block = running && (next_byte != 7'd0);

  // a comma always starts a block, and any group of the old alignment that overlaps it is dropped
  always_comb begin
    emit = 1'b0;
    emit_align = 1'b0;
    emit_code = late_group;
    emit_index = next_byte;
    end_now = 1'b0;
    phase_next = phase;
    next_byte_next = next_byte;
    running_next = running;
    if (comma_early || comma_late) begin
      emit = 1'b1;
      emit_align = 1'b1;
      emit_code = comma_early ? early_group : late_group;
      emit_index = 7'd0;
      end_now = in_block;
      phase_next = comma_early ? 4'd1 : 4'd0;
      next_byte_next = 7'd1;
      running_next = 1'b1;
    end else if (group_early || group_late) begin
      emit = 1'b1;
      emit_code = group_early ? early_group : late_group;
      phase_next = group_early ? 4'd1 : 4'd0;
      next_byte_next = next_byte + 7'd1;
    end else if (in_valid) begin
      phase_next = phase + 4'd2;
    end else if (track_end) begin
      end_now = in_block;
      next_byte_next = 7'd0;
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_even <= 1'b0;
      previous_odd <= 1'b0;
      history <= '0;
      phase <= '0;
      next_byte <= '0;
      running <= 1'b0;
      idle_cycles <= '0;
      track_pairs <= '0;
    end else begin
      if (in_valid) begin
        previous_even <= even_bit;
        previous_odd <= odd_bit;
        history <= window[8:0];
        idle_cycles <= '0;
      end else if (idle_cycles != 3'(TRACK_GAP)) begin
        idle_cycles <= idle_cycles + 3'd1;
      end

      // the precoder starts each track from zero
      if (track_end) begin
        previous_even <= 1'b0;
        previous_odd <= 1'b0;
        history <= '0;
        track_pairs <= '0;
      end else if (in_valid && track_pairs != 3'd5) begin
        track_pairs <= track_pairs + 3'd1;
      end
      phase <= phase_next;
      next_byte <= next_byte_next;
      running <= running_next;
    end
  end

  // to the decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_align <= 1'b0;
      code <= '0;
      framed_index <= '0;
      framed_end <= 1'b0;
      framed_reached <= '0;
    end else begin
      code_valid <= emit;
      code_align <= emit_align;
      code <= emit_code;
      framed_index <= emit_index;
      framed_end <= end_now;
      framed_reached <= next_byte;
    end
  end

  // byte events in step with the decoder output, positions decoded ahead for the comparison
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
      byte_lane <= '0;
      byte_first <= 1'b0;
      byte_second <= 1'b0;
      byte_id <= 1'b0;
      byte_last <= 1'b0;
      block_comma <= 1'b0;
      block_end <= 1'b0;
      block_reached <= '0;
    end else begin
      byte_index <= framed_index;
      byte_lane <= 8'd1 << framed_index[2:0];
      byte_first <= (framed_index == 7'd0);
      byte_second <= (framed_index == 7'd1);
      byte_id <= (framed_index == 7'd2);
      byte_last <= (framed_index == 7'd127);
      block_comma <= code_align;
      block_end <= framed_end;
      block_reached <= framed_reached;
    end
  end

endmodule
