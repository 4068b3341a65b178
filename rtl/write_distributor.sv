module write_distributor
  import reschen_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic            fmt_valid,
  output logic            fmt_ready,
  input  logic [63:0]     fmt_data,
  input  logic [15:0]     fmt_id,
  input  logic [1:0]      fmt_head,
  input  logic            fmt_last,

  input  logic            lane_request_valid,
  output logic            lane_request_ready,
  input  logic [1:0]      lane_request_lane,
  input  logic            lane_request_write,
  input  logic [7:0]      lane_request_offset,
  input  logic [31:0]     lane_request_data,

  input  logic [3:0]      verdict_valid,
  input  logic [8:0]      headers_waiting,

  output logic [3:0]      wc_valid,
  output logic [1:0]      wc_kind,
  output logic [63:0]     wc_data,

  output logic [3:0][6:0] copies_held,
  output logic            block_dropped
);

  localparam int HEADER_CAPACITY = 264;

  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_id_match;
  logic [1:0]  hold_head;
  logic        hold_last;

  logic [3:0]  position;
  logic        discard;
  logic [1:0]  block_lane;

  logic        request_slot;
  logic        register_take;

  logic        first;
  logic        drop;
  logic        send;
  logic [1:0]  send_kind;
  logic [1:0]  send_lane;
  logic        lane_room;
  logic [9:0]  header_claims;
  logic        drain;
  logic [3:0]  copy_done;

  logic [3:0]  position_next;
  logic        discard_next;
  logic        hold_stays;
  logic        next_first;
  logic        request_slot_next;

  // formatter beat, with its ID check. The ports are read only inside clocked blocks, because the testbench
  // drives them from class methods and the simulator does not re-evaluate continuous logic on those writes.
  // fmt_ready high means the hold is empty or drains in this cycle, so it may load whatever the port carries.
  always_ff @(posedge clk) begin
    if (fmt_ready) begin
      hold_data <= fmt_data;
      hold_id_match <= fmt_data[23:8] == fmt_id;
      hold_head <= fmt_head;
      hold_last <= fmt_last;
    end
  end

  // block position and drop rules
  always_comb begin
    first = 1'b0;
    drop = 1'b0;
    send = 1'b0;
    send_kind = WC_COPY;
    position_next = position;
    discard_next = discard;
    if (discard) begin
      if (hold_last) begin
        discard_next = 1'b0;
        position_next = 4'd0;
      end
    end else if (position == 4'd0) begin
      if (hold_last || !hold_id_match) begin
        drop = 1'b1;
        discard_next = !hold_last;
      end else begin
        first = 1'b1;
        send = 1'b1;
        send_kind = WC_COPY_FIRST;
        position_next = 4'd1;
      end
    end else if (position == 4'd15) begin
      position_next = 4'd0;
      if (hold_last) begin
        send = 1'b1;
        send_kind = WC_COPY_LAST;
      end else begin
        drop = 1'b1;
        discard_next = 1'b1;
      end
    end else if (hold_last) begin
      drop = 1'b1;
      position_next = 4'd0;
    end else begin
      send = 1'b1;
      position_next = position + 4'd1;
    end
  end

  assign send_lane = first ? hold_head : block_lane;

  // room checks for a block's first beat
  always_comb begin
    header_claims = 10'(headers_waiting);
    for (int n = 0; n < 4; n++) begin
      header_claims = header_claims + 10'(copies_held[n]);
    end
  end

  assign lane_room = (copies_held[hold_head] != 7'(COPY_SLOTS)) & (header_claims < 10'(HEADER_CAPACITY));

  // register beats go ahead of copy beats
  assign register_take = request_slot & lane_request_valid;
  assign lane_request_ready = request_slot;

  assign drain = hold_valid & (!send | (!register_take & (!first | lane_room)));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position <= 4'd0;
      discard <= 1'b0;
      block_lane <= 2'd0;
    end else if (drain) begin
      position <= position_next;
      discard <= discard_next;
      if (first) begin
        block_lane <= hold_head;
      end
    end
  end

  // ready one cycle ahead, so a held first beat or a register beat stops the stream
  assign hold_stays = hold_valid & !drain;
  assign next_first = drain ? (position_next == 4'd0) & !discard_next : (position == 4'd0) & !discard;
  assign request_slot_next = lane_request_valid & !request_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      fmt_ready <= 1'b0;
      request_slot <= 1'b0;
    end else begin
      hold_valid <= (fmt_valid & fmt_ready) | hold_stays;
      if (fmt_valid && fmt_ready) begin
        fmt_ready <= !next_first & !request_slot_next & !register_take;
      end else begin
        fmt_ready <= (!hold_stays | (!first & !request_slot_next)) & !register_take;
      end
      request_slot <= request_slot_next;
    end
  end

  // down bus
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      wc_valid <= 4'd0;
      wc_kind <= WC_COPY_FIRST;
    end else if (register_take) begin
      wc_valid <= 4'd1 << lane_request_lane;
      wc_kind <= WC_REGISTER;
    end else if (drain && send) begin
      wc_valid <= 4'd1 << send_lane;
      wc_kind <= send_kind;
    end else begin
      wc_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_take) begin
      wc_data <= {lane_request_write, 23'd0, lane_request_offset, lane_request_data};
    end else if (drain && send) begin
      wc_data <= hold_data;
    end
  end

  // copies held by each lane
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      copy_done[n] = drain & send & (send_kind == WC_COPY_LAST) & (send_lane == 2'(n));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copies_held <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (copy_done[n] && !verdict_valid[n]) begin
          copies_held[n] <= copies_held[n] + 7'd1;
        end else if (!copy_done[n] && verdict_valid[n]) begin
          copies_held[n] <= copies_held[n] - 7'd1;
        end
      end
    end
  end

  assign block_dropped = drain & drop;

endmodule
