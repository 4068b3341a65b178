module copy_store
  import reschen_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wc_valid,
  input  logic [1:0]  wc_kind,
  input  logic [63:0] wc_data,
  input  logic        byte_valid,
  input  logic [6:0]  byte_index,
  input  logic        byte_first,
  input  logic        byte_id,
  input  logic        byte_last,
  input  logic        id_valid,
  input  logic [15:0] id,
  input  logic        verdict_valid,
  input  logic [7:0]  verdict_errored,
  input  logic [7:0]  verdict_burst,
  input  logic        verdict_flagged,
  input  logic        verdict_missed,
  input  logic [11:0] distance,
  output logic [63:0] copy_word,
  output logic [23:0] copy_opening,
  output logic [15:0] head_opening,
  output logic        id_match,
  output logic        unmatched,
  output logic [6:0]  copies_held,
  output logic        verdict_offer,
  output logic [18:0] verdict_beat,
  input  logic        verdict_taken,
  output logic        copy_offer,
  output logic [31:0] copy_beat,
  input  logic        copy_taken,
  output logic        output_hold
);

  localparam int SLOT_BITS = $clog2(COPY_SLOTS);
  localparam int QUEUE_DEPTH = 2;

  typedef enum logic [1:0] {
    READ_COMPARE = 2'd0,
    READ_REFILL = 2'd1,
    READ_FORWARD = 2'd2
  } read_kind_t;

  typedef enum logic [1:0] {
    FORWARD_IDLE = 2'd0,
    FORWARD_COPY = 2'd1,
    FORWARD_VERDICT = 2'd2
  } forward_state_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [7:0]           errored;
    logic [7:0]           burst;
    logic                 flagged;
    logic                 missed;
  } verdict_entry_t;

  // pointers carry a wrap bit, so 64 held copies differ from none
  logic [SLOT_BITS:0]   release_slot;
  logic [SLOT_BITS:0]   head_slot;
  logic [SLOT_BITS:0]   tail_slot;
  logic [SLOT_BITS:0]   logical_count;
  logic                 head_present;
  logic                 released;

  // down-bus writes
  logic                 copy_write;
  logic                 copy_complete;
  logic [3:0]           write_word;
  logic [3:0]           beat_word;
  logic [8:0]           write_address;

  // tick and write times
  logic [5:0]           prescale;
  logic [TIME_BITS-1:0] tick;
  logic [TIME_BITS-1:0] write_time [COPY_SLOTS];
  logic [TIME_BITS-1:0] head_time;
  logic [1:0]           time_age;
  logic                 time_stale;
  logic [TIME_BITS-1:0] age;
  logic [TIME_BITS-1:0] due_limit;
  logic [TIME_BITS:0]   expiry_limit;
  logic                 due;
  logic                 expired;

  // id window of the head copy and the two after it
  logic [2:0]           window_valid;
  logic [23:0]          window_word [3];
  logic [2:0]           hit;
  logic                 match_second;
  logic                 match_third;

  // block assignment
  logic                 assigned;
  logic                 settled;
  logic                 drop;
  logic                 start_pending;
  logic                 at_start;
  logic                 at_id;
  logic                 queue_room;
  logic                 start_assign;
  logic                 finish;
  logic                 expire;
  logic [1:0]           head_step;

  // verdicts waiting for their copy to be forwarded
  verdict_entry_t       queue [QUEUE_DEPTH];
  logic [1:0]           queue_count;
  logic                 queue_pop;
  verdict_entry_t       pushed;
  logic                 block_ready;

  // comparison reads
  logic                 compare_request;
  logic [3:0]           compare_target;
  logic                 compare_again;
  logic [3:0]           compare_again_word;

  // window refill reads
  logic                 refill_busy;
  logic [2:0]           refill_need;
  logic                 refill_request;
  logic [1:0]           refill_index;
  logic [SLOT_BITS-1:0] refill_slot;

  // forwarding
  forward_state_t       forward_state;
  logic [4:0]           forward_word;
  logic                 forward_busy;
  logic                 forward_request;
  logic [63:0]          forward_buffer;
  logic                 forward_full;
  logic                 forward_high;

  // two banks, word w in bank w[0]
  logic [1:0]           bank_write;
  logic [1:0]           bank_read;
  logic [8:0]           bank_address [2];
  logic [63:0]          bank_data [2];
  logic [1:0]           grant_compare;
  logic                 grant_refill;
  logic [1:0]           grant_forward;
  logic [1:0]           issue_valid [2];
  read_kind_t           issue_kind [2][2];
  logic [8:0]           issue_address [2][2];
  logic [1:0]           return_compare;
  logic                 return_refill;
  logic [1:0]           return_forward;
  logic [SLOT_BITS-1:0] return_offset;

  assign head_present = (logical_count != '0);
  assign released = (release_slot != head_slot);
  assign copies_held = 7'(tail_slot - release_slot);

  // down-bus writes
  assign copy_write = wc_valid && (wc_kind != WC_REGISTER);
  assign copy_complete = wc_valid && (wc_kind == WC_COPY_LAST);

  always_comb begin
    case (wc_kind)
      WC_COPY_FIRST: beat_word = 4'd0;
      WC_COPY_LAST: beat_word = 4'd15;
      default: beat_word = write_word;
    endcase
  end

  assign write_address = {tail_slot[SLOT_BITS-1:0], beat_word[3:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      tail_slot <= '0;
    end else begin
      if (copy_write) begin
        write_word <= beat_word + 4'd1;
      end
      if (copy_complete) begin
        tail_slot <= tail_slot + 1'b1;
      end
    end
  end

  // tick count, one tick per 64 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
    end else begin
      prescale <= prescale + 6'd1;
      if (prescale == 6'(TICK_CYCLES - 1)) begin
        tick <= tick + 1'b1;
      end
    end
  end

  // write-time table, one gated entry per slot
  for (genvar s = 0; s < COPY_SLOTS; s++) begin : g_time
    logic                 time_clk;
    logic [TIME_BITS-1:0] value;

    clock_gate u_time_gate (
      .clk         (clk),
      .enable      (copy_complete && (tail_slot[SLOT_BITS-1:0] == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= tick;
      end
    end

    assign write_time[s] = value;
  end

  // due and time-out of the head copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_limit <= '0;
      expiry_limit <= '0;
    end else begin
      due_limit <= (distance < 12'd10) ? '0 : distance - 12'd10;
      expiry_limit <= {1'b0, distance} + 13'd21;
    end
  end

  // the head's write time and age are registered, so both flags are stale for two cycles after the head
  // moves or its slot is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_time <= '0;
      due <= 1'b0;
      expired <= 1'b0;
      time_age <= '0;
    end else begin
      head_time <= write_time[head_slot[SLOT_BITS-1:0]];
      due <= (age >= due_limit);
      expired <= ({1'b0, age} > expiry_limit);
      if ((head_step != 2'd0) || (copy_complete && (tail_slot[SLOT_BITS-1:0] == head_slot[SLOT_BITS-1:0]))) begin
        time_age <= 2'd2;
      end else if (time_age != 2'd0) begin
        time_age <= time_age - 2'd1;
      end
    end
  end

  assign age = tick - head_time;
  assign time_stale = (time_age != 2'd0);

  // id match at byte 2
  assign at_start = byte_valid && byte_first;
  assign at_id = byte_valid && byte_id;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      hit[k] = id_valid && window_valid[k] && (window_word[k][23:8] == id);
    end
  end

  // a block whose verdict could not be queued is left unassigned
  assign queue_room = (queue_count != 2'(QUEUE_DEPTH));
  assign id_match = (hit != 3'b000) && (assigned || queue_room);
  assign match_second = id_match && !hit[0] && hit[1];
  assign match_third = id_match && !hit[0] && !hit[1];
  assign head_opening = window_word[0][15:0];
  assign copy_opening = match_second ? window_word[1] : (match_third ? window_word[2] : window_word[0]);
  assign unmatched = at_id && !id_match && !assigned;

  // assignment at block start waits for the verdict of a block that ended there and for a current write time
  assign start_assign = start_pending && !time_stale && head_present && due && queue_room;

  // a block end without a byte is a track end, and a block that it ends before byte 2 is dropped
  assign drop = verdict_valid && !byte_valid && !settled;
  assign finish = verdict_valid && assigned && !drop;
  assign expire = !assigned && !start_pending && !time_stale && !at_start && !at_id && head_present && expired;

  always_comb begin
    head_step = 2'd0;
    if (finish || match_second || expire) begin
      head_step = 2'd1;
    end
    if (match_third) begin
      head_step = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= '0;
      logical_count <= '0;
      assigned <= 1'b0;
      settled <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      head_slot <= head_slot + (SLOT_BITS + 1)'(head_step);
      logical_count <= logical_count + (SLOT_BITS + 1)'(copy_complete) - (SLOT_BITS + 1)'(head_step);
      start_pending <= at_start || (start_pending && time_stale);
      if (at_start) begin
        settled <= 1'b0;
      end else if (at_id) begin
        settled <= 1'b1;
      end
      if (finish || drop) begin
        assigned <= 1'b0;
      end else if (id_match || start_assign) begin
        assigned <= 1'b1;
      end
    end
  end

  // window shift as the head advances, refill from word 0 of each slot
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      refill_need[k] = !window_valid[k] && (logical_count > (SLOT_BITS + 1)'(k));
    end
    refill_index = refill_need[0] ? 2'd0 : (refill_need[1] ? 2'd1 : 2'd2);
  end

  assign refill_request = (refill_need != 3'b000) && !refill_busy;
  assign refill_slot = head_slot[SLOT_BITS-1:0] + SLOT_BITS'(refill_index);
  assign return_offset = issue_address[0][1][8:3] - head_slot[SLOT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      for (int k = 0; k < 3; k++) begin
        window_word[k] <= '0;
      end
      refill_busy <= 1'b0;
    end else begin
      if (grant_refill) begin
        refill_busy <= 1'b1;
      end else if (return_refill) begin
        refill_busy <= 1'b0;
      end
      if (head_step == 2'd1) begin
        window_valid <= {1'b0, window_valid[2:1]};
        window_word[0] <= window_word[1];
        window_word[1] <= window_word[2];
      end else if (head_step == 2'd2) begin
        window_valid <= {2'b00, window_valid[2]};
        window_word[0] <= window_word[2];
      end else if (return_refill && (return_offset < SLOT_BITS'(3))) begin
        window_valid[return_offset[1:0]] <= 1'b1;
        window_word[return_offset[1:0]] <= bank_data[0][23:0];
      end
    end
  end

  // comparison reads one word ahead of the decoded bytes
  assign compare_again = (start_assign && !assigned) || (id_match && (!assigned || !hit[0]));

  always_comb begin
    compare_again_word = byte_index[6:3] + 4'd1;
    if (compare_again) begin
      compare_again_word = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_request <= 1'b0;
      compare_target <= '0;
      copy_word <= '0;
    end else begin
      if (compare_again || (byte_valid && assigned && (byte_index[2:0] == 3'd7) && !byte_last)) begin
        compare_request <= 1'b1;
        compare_target <= compare_again_word;
      end else if (grant_compare != 2'b00) begin
        compare_request <= 1'b0;
      end
      if (return_compare[0]) begin
        copy_word <= bank_data[0];
      end else if (return_compare[1]) begin
        copy_word <= bank_data[1];
      end
    end
  end

  // verdict queue
  assign pushed.slot = head_slot[SLOT_BITS-1:0];
  assign pushed.errored = verdict_errored;
  assign pushed.burst = verdict_burst;
  assign pushed.flagged = verdict_flagged;
  assign pushed.missed = verdict_missed;

  assign block_ready = (queue_count != 2'd0) && (queue[0].slot == release_slot[SLOT_BITS-1:0]);
  assign queue_pop = verdict_taken && block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (queue_pop) begin
        queue[0] <= queue[1];
      end
      if (finish) begin
        if (queue_count == 2'(queue_pop)) begin
          queue[0] <= pushed;
        end else begin
          queue[1] <= pushed;
        end
      end
      queue_count <= queue_count + 2'(finish) - 2'(queue_pop);
    end
  end

  // forwarding, one copy at a time in copy order, each closed by its verdict. The head copy waits for
  // byte 2 of its block, because an id match there can retire it and a dropped block must not forward it.
  assign forward_request = (forward_state == FORWARD_COPY) && !forward_full && !forward_busy && (forward_word != 5'd16);
  assign copy_offer = (forward_state == FORWARD_COPY) && forward_full;
  assign copy_beat = forward_high ? forward_buffer[63:32] : forward_buffer[31:0];
  assign verdict_offer = (forward_state == FORWARD_VERDICT) && released;
  assign verdict_beat = block_ready ? {1'b0, queue[0].missed, queue[0].flagged, queue[0].burst, queue[0].errored}
                                    : {3'b111, 16'd0};

  // keep the up bus free for a verdict that can leave in the next cycle
  assign output_hold = finish && (forward_state == FORWARD_VERDICT) && !released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_state <= FORWARD_IDLE;
      forward_word <= '0;
      forward_busy <= 1'b0;
      forward_buffer <= '0;
      forward_full <= 1'b0;
      forward_high <= 1'b0;
      release_slot <= '0;
    end else begin
      case (forward_state)
        FORWARD_IDLE: begin
          forward_word <= '0;
          forward_high <= 1'b0;
          if ((release_slot != tail_slot) && (released || (assigned && settled))) begin
            forward_state <= FORWARD_COPY;
          end
        end
        FORWARD_COPY: begin
          if (grant_forward != 2'b00) begin
            forward_busy <= 1'b1;
            forward_word <= forward_word + 5'd1;
          end
          if (return_forward != 2'b00) begin
            forward_busy <= 1'b0;
            forward_full <= 1'b1;
            forward_high <= 1'b0;
            forward_buffer <= return_forward[1] ? bank_data[1] : bank_data[0];
          end else if (copy_taken) begin
            forward_high <= !forward_high;
            if (forward_high) begin
              forward_full <= 1'b0;
              if (forward_word == 5'd16) begin
                forward_state <= FORWARD_VERDICT;
              end
            end
          end
        end
        default: begin
          if (verdict_taken) begin
            release_slot <= release_slot + 1'b1;
            forward_state <= FORWARD_IDLE;
          end
        end
      endcase
    end
  end

  // bank arbitration, writes first, then comparison, refill and forwarding reads
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = copy_write && (beat_word[0] == 1'(b));
      grant_compare[b] = !bank_write[b] && compare_request && (compare_target[0] == 1'(b));
      grant_forward[b] = !bank_write[b] && !grant_compare[b] && forward_request && (forward_word[0] == 1'(b));
    end
    grant_refill = !bank_write[0] && !grant_compare[0] && refill_request;
    grant_forward[0] = grant_forward[0] && !refill_request;
    bank_read[0] = grant_compare[0] || grant_refill || grant_forward[0];
    bank_read[1] = grant_compare[1] || grant_forward[1];
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        bank_address[b] = write_address;
      end else if (grant_compare[b]) begin
        bank_address[b] = {head_slot[SLOT_BITS-1:0], compare_target[3:1]};
      end else if (b == 0 && refill_request) begin
        bank_address[b] = {refill_slot, 3'b000};
      end else begin
        bank_address[b] = {release_slot[SLOT_BITS-1:0], forward_word[3:1]};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_512x64 u_sram (
      .clk        (clk),
      .read       (bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (wc_data),
      .read_data  (bank_data[b])
    );
  end

  // read data is in the wrapper register two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        issue_valid[b] <= '0;
        issue_kind[b][0] <= READ_COMPARE;
        issue_kind[b][1] <= READ_COMPARE;
        issue_address[b][0] <= '0;
        issue_address[b][1] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        issue_valid[b] <= {issue_valid[b][0], bank_read[b]};
        issue_kind[b][0] <= grant_compare[b] ? READ_COMPARE : (grant_forward[b] ? READ_FORWARD : READ_REFILL);
        issue_kind[b][1] <= issue_kind[b][0];
        issue_address[b][0] <= bank_address[b];
        issue_address[b][1] <= issue_address[b][0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      return_compare[b] = issue_valid[b][1] && (issue_kind[b][1] == READ_COMPARE)
                          && (issue_address[b][1] == {head_slot[SLOT_BITS-1:0], compare_target[3:1]})
                          && (compare_target[0] == 1'(b));
      return_forward[b] = issue_valid[b][1] && (issue_kind[b][1] == READ_FORWARD);
    end
  end

  assign return_refill = issue_valid[0][1] && (issue_kind[0][1] == READ_REFILL);

endmodule
