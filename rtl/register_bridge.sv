module register_bridge (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [11:2]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic         response_valid,
  output logic         response_error,
  output logic [31:0]  response_data,

  input  logic         clk,
  input  logic         test_mode,
  input  logic         channel_reset_n,

  output logic [7:0]   top_read_address,
  input  logic [31:0]  top_read_data,
  input  logic         top_read_hit,

  output logic         lane_request_valid,
  input  logic         lane_request_ready,
  output logic [1:0]   lane_request_lane,
  output logic         lane_request_write,
  output logic [7:0]   lane_request_offset,
  output logic [31:0]  lane_request_data,
  input  logic [3:0]   lane_read_valid,
  input  logic [127:0] lane_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SEND,
    WAIT
  } state_t;

  logic        request;
  logic [31:0] held_data;
  logic        acknowledge_sync;

  logic        reset_n;
  logic        request_sync;
  state_t      state;
  state_t      next_state;
  logic        sent;
  logic        acknowledge;
  logic [11:2] address;
  logic        write;
  logic [31:0] data;
  logic        error;
  logic [3:0]  outstanding;
  logic        top_space;
  logic        lane_space;
  logic [1:0]  lane;

  // hclk side
  assign request_ready = !request & !acknowledge_sync;
  assign response_valid = request & acknowledge_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (request_valid && request_ready) begin
      request <= 1'b1;
    end else if (response_valid) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (request_valid && request_ready) begin
      held_data <= request_data;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // the response is held on the clk side until the request falls
  assign response_error = error;
  assign response_data = data;

  // clk side
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // held request
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && !acknowledge) begin
      address <= request_address;
      write <= request_write;
      lane_request_data <= held_data;
    end
  end

  // address map
  assign top_space = address[11:8] == 4'd0;
  assign lane_space = (address[11:8] >= 4'd1) && (address[11:8] <= 4'd4) && (address[7:5] == 3'd0);
  assign lane = address[9:8] - 2'd1;

  assign top_read_address = {address[7:2], 2'b00};
  assign lane_request_lane = lane;
  assign lane_request_write = write;
  assign lane_request_offset = {3'b000, address[4:2], 2'b00};

  // a read left behind by an ahb reset still gets its answer, so the next read of that lane waits for it
  assign lane_request_valid = (state == SEND) && !outstanding[lane];

  assign sent = lane_request_valid & lane_request_ready;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (request_sync && !acknowledge) begin
          next_state = DECODE;
        end
      end
      DECODE: begin
        next_state = channel_reset_n && lane_space ? SEND : IDLE;
      end
      SEND: begin
        if (!channel_reset_n || sent && write) begin
          next_state = IDLE;
        end else if (sent) begin
          next_state = WAIT;
        end
      end
      default: begin
        if (!channel_reset_n || lane_read_valid[lane]) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // acknowledge leaves a flop of its own because it crosses to hclk
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (state != IDLE && next_state == IDLE) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        error <= !channel_reset_n || !(top_space ? top_read_hit : lane_space);
        data <= top_read_data;
      end
      SEND: begin
        error <= !channel_reset_n;
      end
      WAIT: begin
        error <= !channel_reset_n;
        data <= lane_read_data[32 * lane +: 32];
      end
      default: begin
      end
    endcase
  end

  // reads sent to each lane and not yet answered
  // these survive an ahb reset on purpose and are cleared by the channel reset, which drops every answer in flight
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!channel_reset_n || lane_read_valid[n]) begin
        outstanding[n] <= 1'b0;
      end else if (sent && !write && lane == 2'(n)) begin
        outstanding[n] <= 1'b1;
      end
    end
  end

endmodule
