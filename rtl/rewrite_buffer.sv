module rewrite_buffer
  import reschen_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       vf_valid,
  output logic [3:0]       vf_ready,
  input  logic [3:0][1:0]  vf_kind,
  input  logic [3:0][31:0] vf_data,

  output logic [3:0]       verdict_valid,
  output logic [3:0]       lane_read_valid,
  output logic [127:0]     lane_read_data,

  output logic [3:0]       header_valid,
  output logic [3:0][18:0] header_status,
  output logic [3:0][15:0] header_id,
  output logic [3:0][5:0]  header_area,
  output logic [2:0]       overflow_count,
  output logic [5:0]       blocks_held,
  input  logic [3:0]       queue_count,

  input  logic             area_release,
  input  logic [5:0]       area_release_index,

  output logic [1:0]       bank_busy,
  input  logic [1:0]       bank_read,
  input  logic [1:0]       bank_write,
  input  logic [1:0][8:0]  bank_address,
  input  logic [1:0][63:0] bank_write_data,
  output logic [1:0][63:0] bank_read_data
);

  localparam int DATA_AREAS = 48;
  localparam int HELD_LIMIT = 44;
  localparam int QUEUE_ROOM = 4;

  logic [3:0]            beat_take;
  logic [3:0]            copy_take;
  logic [3:0]            word_done;
  logic [3:0]            flagged;
  logic [3:0]            candidate;
  logic [3:0]            commit;
  logic [5:0]            held_room;
  logic [2:0]            candidates_ahead;
  logic [2:0]            commit_count;
  logic [2:0]            flagged_count;

  logic [3:0][4:0]       beat;
  logic [3:0][4:0]       beat_next;
  logic [3:0][31:0]      low_half;
  logic [3:0][15:0]      tentative_id;
  logic [3:0][5:0]       area;
  logic [3:0]            area_valid;
  logic [3:0]            area_valid_next;

  logic [3:0][1:0]       pending_valid;
  logic [3:0][1:0]       pending_valid_next;
  logic [3:0][1:0][8:0]  pending_address;
  logic [3:0][1:0][63:0] pending_data;
  logic [1:0]            phase;

  logic [DATA_AREAS-1:0] free;
  logic                  allocate;
  logic [1:0]            allocate_lane;
  logic [5:0]            allocate_index;

  logic [1:0]            sram_write;
  logic [1:0][8:0]       sram_address;
  logic [1:0][63:0]      sram_write_data;

  // up bus demultiplexer
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      beat_take[n] = vf_valid[n] & vf_ready[n];
      copy_take[n] = beat_take[n] & (vf_kind[n] == VF_COPY);
      verdict_valid[n] = beat_take[n] & (vf_kind[n] == VF_VERDICT);
      lane_read_valid[n] = beat_take[n] & (vf_kind[n] == VF_READ_DATA);
      lane_read_data[32 * n +: 32] = vf_data[n];
    end
  end

  // commit while fewer than 44 blocks are held, lane 0 first
  assign held_room = 6'(HELD_LIMIT) - blocks_held;

  always_comb begin
    candidates_ahead = 3'd0;
    commit_count = 3'd0;
    flagged_count = 3'd0;
    for (int n = 0; n < 4; n++) begin
      flagged[n] = verdict_valid[n] & vf_data[n][16];
      candidate[n] = flagged[n] & area_valid[n];
      commit[n] = candidate[n] & (6'(candidates_ahead) < held_room);
      candidates_ahead = candidates_ahead + 3'(candidate[n]);
      commit_count = commit_count + 3'(commit[n]);
      flagged_count = flagged_count + 3'(flagged[n]);
    end
  end

  assign overflow_count = flagged_count - commit_count;

  // header fields: no data, retired, missed, burst, errored bytes
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      header_valid[n] = flagged[n];
      header_status[n] = {!commit[n], vf_data[n][18:17], vf_data[n][15:0]};
      header_id[n] = tentative_id[n];
      header_area[n] = area[n];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      blocks_held <= 6'd0;
    end else begin
      blocks_held <= blocks_held + 6'(commit_count) - 6'(area_release);
    end
  end

  // area refill, one lane a cycle
  // a lane keeps its area until it commits, and 44 committed plus 3 other lanes leave one free
  always_comb begin
    allocate = !(&area_valid);
    allocate_lane = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (!area_valid[n]) begin
        allocate_lane = 2'(n);
      end
    end
    allocate_index = 6'd0;
    for (int a = DATA_AREAS - 1; a >= 0; a--) begin
      if (free[a]) begin
        allocate_index = 6'(a);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      area_valid_next[n] = (allocate & (allocate_lane == 2'(n))) | (area_valid[n] & !commit[n]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 4; n++) begin
        area[n] <= 6'(n);
      end
      area_valid <= 4'hf;
      free <= {{(DATA_AREAS - 4){1'b1}}, 4'h0};
    end else begin
      area_valid <= area_valid_next;
      if (allocate) begin
        area[allocate_lane] <= allocate_index;
      end
      for (int a = 0; a < DATA_AREAS; a++) begin
        if (area_release && area_release_index == 6'(a)) begin
          free[a] <= 1'b1;
        end else if (allocate && allocate_index == 6'(a)) begin
          free[a] <= 1'b0;
        end
      end
    end
  end

  // copy beats, low half first
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      word_done[n] = copy_take[n] & beat[n][0];
      if (verdict_valid[n]) begin
        beat_next[n] = 5'd0;
      end else if (copy_take[n]) begin
        beat_next[n] = beat[n] + 5'd1;
      end else begin
        beat_next[n] = beat[n];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
    end else begin
      beat <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (copy_take[n] && !beat[n][0]) begin
        low_half[n] <= vf_data[n];
      end
      if (copy_take[n] && beat[n] == 5'd0) begin
        tentative_id[n] <= vf_data[n][23:8];
      end
      if (word_done[n]) begin
        pending_data[n][beat[n][1]] <= {vf_data[n], low_half[n]};
        pending_address[n][beat[n][1]] <= {area[n], beat[n][4:2]};
      end
    end
  end

  // each lane owns every fourth cycle of both banks, so a word waits at most four cycles
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 2; b++) begin
        pending_valid_next[n][b] = (word_done[n] & (beat[n][1] == 1'(b))) | (pending_valid[n][b] & (phase != 2'(n)));
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= '0;
      phase <= 2'd0;
    end else begin
      pending_valid <= pending_valid_next;
      phase <= phase + 2'd1;
    end
  end

  // ready a cycle ahead: room for the next word, an area, and the header queue
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vf_ready <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        vf_ready[n] <= area_valid_next[n]
                     & (!beat_next[n][0] | !pending_valid_next[n][beat_next[n][1]] | (phase + 2'd1 == 2'(n)))
                     & (5'(queue_count) + 5'(flagged_count) <= 5'(QUEUE_ROOM));
      end
    end
  end

  // banks, copy writes first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = pending_valid[phase][b];
      sram_write[b] = bank_busy[b] | bank_write[b];
      sram_address[b] = bank_busy[b] ? pending_address[phase][b] : bank_address[b];
      sram_write_data[b] = bank_busy[b] ? pending_data[phase][b] : bank_write_data[b];
    end
  end

  sram_512x64 u_bank0 (
    .clk        (clk),
    .read       (bank_read[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_512x64 u_bank1 (
    .clk        (clk),
    .read       (bank_read[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (bank_read_data[1])
  );

endmodule
