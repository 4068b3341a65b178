module rewrite_output (
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       header_valid,
  input  logic [3:0][18:0] header_status,
  input  logic [3:0][15:0] header_id,
  input  logic [3:0][5:0]  header_area,
  output logic [3:0]       queue_count,
  output logic [8:0]       headers_waiting,

  output logic             area_release,
  output logic [5:0]       area_release_index,

  input  logic [1:0]       bank_busy,
  output logic [1:0]       bank_read,
  output logic [1:0]       bank_write,
  output logic [1:0][8:0]  bank_address,
  output logic [1:0][63:0] bank_write_data,
  input  logic [1:0][63:0] bank_read_data,

  output logic             rw_valid,
  input  logic             rw_ready,
  output logic [63:0]      rw_data,
  output logic [15:0]      rw_id,
  output logic [1:0]       rw_head,
  output logic             rw_header,
  output logic             rw_last
);

  // header entry: area, head, block ID, status
  localparam int ENTRY_BITS = 43;
  localparam int QUEUE_DEPTH = 8;
  localparam int RING_DEPTH = 256;
  localparam int ORDER_DEPTH = 44;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  entry_t [3:0]             incoming;
  entry_t                   bypass_entry;
  entry_t                   header_entry;

  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]               queue_first;
  logic [2:0]               queue_tail;
  logic [QUEUE_DEPTH-1:0]   queue_load;
  entry_t [QUEUE_DEPTH-1:0] queue_load_entry;
  logic [2:0]               queue_arrivals;
  logic                     queue_pop;
  logic [3:0]               queue_count_arrived;
  logic [3:0]               queue_count_next;
  logic [8:0]               waiting_arrived;

  logic                     ring_mode;
  logic [7:0]               ring_write_pointer;
  logic [7:0]               ring_read_pointer;
  logic [8:0]               ring_count;
  logic [8:0]               ring_count_next;
  logic                     ring_write_go;
  logic                     ring_read_go;
  logic                     ring_write_bank;
  logic                     ring_read_bank;
  logic [1:0]               ring_tag_valid;
  logic [1:0]               ring_tag_bank;

  entry_t [1:0]             prefetch;
  logic                     prefetch_first;
  logic [1:0]               prefetch_count;
  logic [1:0]               prefetch_count_next;
  logic                     prefetch_pop;

  logic                     reader_active;
  logic [5:0]               reader_area;
  logic [1:0]               reader_head;
  logic [3:0]               reader_word;
  logic                     reader_start;
  logic                     data_read_go;
  logic                     data_read_bank;
  logic [1:0]               data_tag_valid;
  logic [1:0]               data_tag_bank;
  logic [1:0][1:0]          data_tag_head;
  logic [1:0]               data_tag_first;
  logic [1:0]               data_tag_last;

  logic [1:0][63:0]         staged_data;
  logic [1:0][1:0]          staged_head;
  logic [1:0]               staged_word_first;
  logic [1:0]               staged_word_last;
  logic                     staged_first;
  logic [1:0]               staged_count;
  logic [15:0]              data_id;

  logic [ORDER_DEPTH-1:0][5:0] order_area;
  logic [ORDER_DEPTH-1:0][1:0] order_head;
  logic [5:0]               order_first;
  logic [6:0]               order_sum;
  logic [5:0]               order_tail;
  logic [5:0]               order_count;
  logic                     order_push;

  logic                     output_free;
  logic                     stall;
  logic                     header_ready;
  logic                     send_header;
  logic                     send_data;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      incoming[n] = {header_area[n], 2'(n), header_id[n], header_status[n]};
    end
    bypass_entry = incoming[3];
    for (int n = 2; n >= 0; n--) begin
      if (header_valid[n]) begin
        bypass_entry = incoming[n];
      end
    end
  end

  // output register, headers ahead of data
  assign output_free = !rw_valid | rw_ready;
  assign stall = rw_valid & !rw_ready;
  assign header_ready = ring_mode ? (prefetch_count != 2'd0) : ((queue_count != 4'd0) | (|header_valid));
  assign send_header = output_free & header_ready;
  assign send_data = output_free & !header_ready & (staged_count != 2'd0);

  always_comb begin
    if (ring_mode) begin
      header_entry = prefetch[prefetch_first];
    end else if (queue_count != 4'd0) begin
      header_entry = queue[queue_first];
    end else begin
      header_entry = bypass_entry;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rw_valid <= 1'b0;
      rw_header <= 1'b0;
      rw_last <= 1'b0;
    end else if (output_free) begin
      rw_valid <= send_header | send_data;
      rw_header <= send_header;
      rw_last <= send_header ? header_entry[18] : send_data & staged_word_last[staged_first];
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      rw_data <= {45'd0, header_entry[18:0]};
      rw_id <= header_entry[34:19];
      rw_head <= header_entry[36:35];
    end else if (send_data) begin
      rw_data <= staged_data[staged_first];
      rw_id <= staged_word_first[staged_first] ? staged_data[staged_first][23:8] : data_id;
      rw_head <= staged_head[staged_first];
    end
  end

  // data beats carry the ID from word 0 of the copy
  always_ff @(posedge clk) begin
    if (send_data && staged_word_first[staged_first]) begin
      data_id <= staged_data[staged_first][23:8];
    end
  end

  // header queue, new headers in lane order
  // a bypassed header is written too and leaves at once, so the writes do not wait for rw_ready
  assign queue_tail = queue_first + queue_count[2:0];

  always_comb begin
    queue_arrivals = 3'd0;
    queue_load = '0;
    queue_load_entry = queue;
    for (int n = 0; n < 4; n++) begin
      if (header_valid[n]) begin
        queue_load[3'(queue_tail + queue_arrivals)] = 1'b1;
        queue_load_entry[3'(queue_tail + queue_arrivals)] = incoming[n];
        queue_arrivals = queue_arrivals + 3'd1;
      end
    end
  end

  assign queue_pop = (send_header & !ring_mode) | ring_write_go;
  assign queue_count_arrived = queue_count + 4'(queue_arrivals);
  assign queue_count_next = queue_pop ? queue_count_arrived - 4'd1 : queue_count_arrived;
  assign waiting_arrived = headers_waiting + 9'(queue_arrivals);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_load[i]) begin
        queue[i] <= queue_load_entry[i];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_first <= 3'd0;
      queue_count <= 4'd0;
      headers_waiting <= 9'd0;
    end else begin
      queue_first <= queue_first + 3'(queue_pop);
      queue_count <= queue_count_next;
      headers_waiting <= send_header ? waiting_arrived - 9'd1 : waiting_arrived;
    end
  end

  // ring of waiting headers in areas 48 to 63, used from a stalled output until it drains
  assign ring_write_bank = ring_write_pointer[0];
  assign ring_read_bank = ring_read_pointer[0];
  assign ring_write_go = ring_mode & (queue_count != 4'd0) & (ring_count != 9'(RING_DEPTH)) & !bank_busy[ring_write_bank];
  assign ring_read_go = (ring_count != 9'd0)
                      & (prefetch_count + 2'(ring_tag_valid[0]) + 2'(ring_tag_valid[1]) < 2'd2)
                      & !bank_busy[ring_read_bank]
                      & !(ring_write_go & (ring_write_bank == ring_read_bank));
  assign ring_count_next = ring_count + 9'(ring_write_go) - 9'(ring_read_go);

  assign prefetch_pop = send_header & ring_mode;
  assign prefetch_count_next = prefetch_count + 2'(ring_tag_valid[1]) - 2'(prefetch_pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_mode <= 1'b0;
      ring_write_pointer <= 8'd0;
      ring_read_pointer <= 8'd0;
      ring_count <= 9'd0;
      ring_tag_valid <= 2'd0;
      prefetch_first <= 1'b0;
      prefetch_count <= 2'd0;
    end else begin
      ring_mode <= (ring_count_next != 9'd0) | ring_read_go | ring_tag_valid[0] | (prefetch_count_next != 2'd0) | (stall & (queue_count_next != 4'd0));
      ring_write_pointer <= ring_write_pointer + 8'(ring_write_go);
      ring_read_pointer <= ring_read_pointer + 8'(ring_read_go);
      ring_count <= ring_count_next;
      ring_tag_valid <= {ring_tag_valid[0], ring_read_go};
      prefetch_first <= prefetch_first ^ prefetch_pop;
      prefetch_count <= prefetch_count_next;
    end
  end

  always_ff @(posedge clk) begin
    ring_tag_bank <= {ring_tag_bank[0], ring_read_bank};
    if (ring_tag_valid[1]) begin
      prefetch[prefetch_first ^ prefetch_count[0]] <= bank_read_data[ring_tag_bank[1]][ENTRY_BITS-1:0];
    end
  end

  // order of blocks whose header has left with data
  assign order_push = send_header & !header_entry[18];
  assign order_sum = 7'(order_first) + 7'(order_count);
  assign order_tail = (order_sum >= 7'(ORDER_DEPTH)) ? 6'(order_sum - 7'(ORDER_DEPTH)) : 6'(order_sum);
  assign reader_start = !reader_active & (order_count != 6'd0);

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_area[order_tail] <= header_entry[42:37];
      order_head[order_tail] <= header_entry[36:35];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      order_first <= 6'd0;
      order_count <= 6'd0;
    end else begin
      if (reader_start) begin
        order_first <= (order_first == 6'(ORDER_DEPTH - 1)) ? 6'd0 : order_first + 6'd1;
      end
      order_count <= order_count + 6'(order_push) - 6'(reader_start);
    end
  end

  // data reader, one block at a time in word order
  assign data_read_bank = reader_word[0];
  assign data_read_go = reader_active
                      & (staged_count + 2'(data_tag_valid[0]) + 2'(data_tag_valid[1]) < 2'd2)
                      & !bank_busy[data_read_bank]
                      & !(ring_write_go & (ring_write_bank == data_read_bank))
                      & !(ring_read_go & (ring_read_bank == data_read_bank));

  assign area_release = data_read_go & (reader_word == 4'd15);
  assign area_release_index = reader_area;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reader_active <= 1'b0;
      data_tag_valid <= 2'd0;
    end else begin
      reader_active <= reader_start | (reader_active & !area_release);
      data_tag_valid <= {data_tag_valid[0], data_read_go};
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_area <= order_area[order_first];
      reader_head <= order_head[order_first];
      reader_word <= 4'd0;
    end else if (data_read_go) begin
      reader_word <= reader_word + 4'd1;
    end
    data_tag_bank <= {data_tag_bank[0], data_read_bank};
    data_tag_head <= {data_tag_head[0], reader_head};
    data_tag_first <= {data_tag_first[0], reader_word == 4'd0};
    data_tag_last <= {data_tag_last[0], area_release};
  end

  // read data, two cycles after the request, waits in two entries
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_first <= 1'b0;
      staged_count <= 2'd0;
    end else begin
      staged_first <= staged_first ^ send_data;
      staged_count <= staged_count + 2'(data_tag_valid[1]) - 2'(send_data);
    end
  end

  always_ff @(posedge clk) begin
    if (data_tag_valid[1]) begin
      staged_data[staged_first ^ staged_count[0]] <= bank_read_data[data_tag_bank[1]];
      staged_head[staged_first ^ staged_count[0]] <= data_tag_head[1];
      staged_word_first[staged_first ^ staged_count[0]] <= data_tag_first[1];
      staged_word_last[staged_first ^ staged_count[0]] <= data_tag_last[1];
    end
  end

  // bank requests, ring write, then ring read, then data
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = ring_write_go & (ring_write_bank == 1'(b));
      bank_read[b] = (ring_read_go & (ring_read_bank == 1'(b))) | (data_read_go & (data_read_bank == 1'(b)));
      if (bank_write[b]) begin
        bank_address[b] = {2'b11, ring_write_pointer[7:1]};
      end else if (ring_read_go && ring_read_bank == 1'(b)) begin
        bank_address[b] = {2'b11, ring_read_pointer[7:1]};
      end else begin
        bank_address[b] = {reader_area, reader_word[3:1]};
      end
      bank_write_data[b] = {21'd0, queue[queue_first]};
    end
  end

endmodule
