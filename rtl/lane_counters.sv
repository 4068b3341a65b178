module lane_counters (
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       verdict_valid,
  input  logic [3:0][31:0] verdict_data,
  input  logic [2:0]       overflow_count,
  input  logic             block_dropped,
  input  logic [3:0][6:0]  copies_held,
  input  logic [5:0]       blocks_held,
  input  logic [8:0]       headers_waiting,

  input  logic [7:0]       top_read_address,
  output logic [31:0]      top_read_data,
  output logic             top_read_hit
);

  logic [31:0]      overflow;
  logic [2:0]       overflow_step;
  logic [31:0]      dropped;
  logic [3:0][31:0] verified;
  logic [3:0][31:0] flagged;
  logic [3:0][31:0] missed;
  logic [3:0][31:0] errored;
  logic [3:0][7:0]  burst;

  logic [1:0]       lane;
  logic             lane_space;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow <= 32'd0;
      overflow_step <= 3'd0;
      dropped <= 32'd0;
    end else begin
      // the no-data decision arrives late in the cycle, so the count follows a cycle later
      overflow_step <= overflow_count;
      overflow <= overflow + 32'(overflow_step);
      dropped <= dropped + 32'(block_dropped);
    end
  end

  // verdict fields: errored bytes, longest burst, flagged, missed
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      verified <= '0;
      flagged <= '0;
      missed <= '0;
      errored <= '0;
      burst <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (verdict_valid[n]) begin
          verified[n] <= verified[n] + 32'd1;
          flagged[n] <= flagged[n] + 32'(verdict_data[n][16]);
          missed[n] <= missed[n] + 32'(verdict_data[n][17]);
          errored[n] <= errored[n] + 32'(verdict_data[n][7:0]);
          if (verdict_data[n][15:8] > burst[n]) begin
            burst[n] <= verdict_data[n][15:8];
          end
        end
      end
    end
  end

  // read port, lane N at 0x40 + 0x20 N
  assign lane = top_read_address[6:5] - 2'd2;
  assign lane_space = (top_read_address[7:5] >= 3'd2) & (top_read_address[7:5] <= 3'd5);

  always_comb begin
    top_read_data = 32'd0;
    top_read_hit = 1'b1;
    if (top_read_address[7:4] == 4'd0) begin
      case (top_read_address[3:2])
        2'd0: top_read_data = {7'd0, headers_waiting, 10'd0, blocks_held};
        2'd1: top_read_data = overflow;
        2'd2: top_read_data = dropped;
        default: top_read_data = {1'b0, copies_held[3], 1'b0, copies_held[2], 1'b0, copies_held[1], 1'b0, copies_held[0]};
      endcase
    end else if (lane_space) begin
      case (top_read_address[4:2])
        3'd0: top_read_data = verified[lane];
        3'd1: top_read_data = flagged[lane];
        3'd2: top_read_data = missed[lane];
        3'd3: top_read_data = errored[lane];
        3'd4: top_read_data = {24'd0, burst[lane]};
        default: top_read_hit = 1'b0;
      endcase
    end else begin
      top_read_hit = 1'b0;
    end
  end

endmodule
