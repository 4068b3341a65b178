`timescale 1ns/1ps

module down_bus_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  wc_valid,
  input logic [1:0]  wc_kind,
  input logic [63:0] wc_data
);

  // case cycle 0 is 2048 clk edges after the edge that first sees rst_n high
  localparam int REPLAY_OFFSET = 2048;
  localparam int WINDOWS = 2;

  logic [31:0] params [7];
  longint      run_length;
  longint      edges;
  longint      release_edge;
  logic        previous_reset_n;
  realtime     window_from;
  realtime     window_to;
  logic        window_open;
  logic [65:0] previous_bus;
  logic [3:0]  previous_valid;

  longint taken_beats [WINDOWS][4];
  longint taken_toggles [WINDOWS][4];
  longint idle_beats [WINDOWS][4];
  longint idle_toggles [WINDOWS][4];
  longint valid_toggles [WINDOWS][4];
  longint window_edges;

  initial begin
    params[0] = '1;
    $readmemh("tests/cases/workload/params.hex", params, 0, 0);
    run_length = longint'(params[0]);
    edges = 0;
    release_edge = -1;
    previous_reset_n = 1'b1;
    window_from = -1.0;
    window_to = -1.0;
    window_open = 1'b0;
    window_edges = 0;
    previous_bus = '0;
    previous_valid = '0;
    for (int w = 0; w < WINDOWS; w++)
      for (int n = 0; n < 4; n++) begin
        taken_beats[w][n] = 0;
        taken_toggles[w][n] = 0;
        idle_beats[w][n] = 0;
        idle_toggles[w][n] = 0;
        valid_toggles[w][n] = 0;
      end
  end

  always @(posedge clk) begin
    int changed;
    edges++;
    if (release_edge < 0 && rst_n && !previous_reset_n)
      release_edge = edges;
    previous_reset_n = rst_n;
    if (release_edge >= 0 && edges == release_edge + REPLAY_OFFSET) begin
      window_from = $realtime;
      window_open = 1'b1;
    end
    if (release_edge >= 0 && edges == release_edge + REPLAY_OFFSET + run_length) begin
      window_to = $realtime;
      window_open = 1'b0;
    end

    // The value sampled here is the beat that the lanes take at this edge. Its changed bits are booked against
    // every lane, as taken where that lane's wc_valid is high.
    changed = $countones({wc_kind, wc_data} ^ previous_bus);
    for (int w = 0; w < WINDOWS; w++) begin
      if (w == 1 && !window_open)
        continue;
      for (int n = 0; n < 4; n++) begin
        if (wc_valid[n]) begin
          taken_beats[w][n]++;
          taken_toggles[w][n] += changed;
        end else begin
          idle_beats[w][n]++;
          idle_toggles[w][n] += changed;
        end
        valid_toggles[w][n] += longint'(wc_valid[n] != previous_valid[n]);
      end
    end
    if (window_open)
      window_edges++;
    previous_bus = {wc_kind, wc_data};
    previous_valid = wc_valid;
  end

  final begin
    $display("DOWNBUS run_length %0d", run_length);
    $display("DOWNBUS release_edge %0d", release_edge);
    $display("DOWNBUS window_from_ns %0.3f", window_from);
    $display("DOWNBUS window_to_ns %0.3f", window_to);
    $display("DOWNBUS window_edges %0d", window_edges);
    $display("DOWNBUS edges %0d", edges);
    $display("DOWNBUS end_ns %0.3f", $realtime);
    for (int w = 0; w < WINDOWS; w++)
      for (int n = 0; n < 4; n++)
        $display("DOWNBUS %s lane %0d taken_beats %0d taken_toggles %0d idle_beats %0d idle_toggles %0d valid_toggles %0d",
                 w == 0 ? "run" : "window", n, taken_beats[w][n], taken_toggles[w][n], idle_beats[w][n],
                 idle_toggles[w][n], valid_toggles[w][n]);
  end

endmodule

bind reschen_raw down_bus_monitor u_down_bus_monitor (
  .clk      (clk),
  .rst_n    (rst_n),
  .wc_valid (wc_valid),
  .wc_kind  (wc_kind),
  .wc_data  (wc_data)
);
