module pr4_detector
  import reschen_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [EQ_BITS-1:0] in_sample,
  output logic               out_valid,
  output logic               out_bit
);

  localparam int BRANCH_BITS = EQ_BITS;
  localparam logic signed [EQ_BITS:0] STEP = (EQ_BITS + 1)'(LEVEL);

  logic signed [EQ_BITS:0]   sample;
  logic signed [EQ_BITS:0]   rise_error;
  logic signed [EQ_BITS:0]   fall_error;
  logic [BRANCH_BITS-1:0]    flat_branch;
  logic [BRANCH_BITS-1:0]    rise_branch;
  logic [BRANCH_BITS-1:0]    fall_branch;
  logic                      branch_valid;
  logic [2:0]                idle_cycles;
  logic                      track_end;

  logic [METRIC_BITS-1:0]    metric_zero;
  logic [METRIC_BITS-1:0]    metric_one;
  logic [METRIC_BITS-1:0]    zero_via_zero;
  logic [METRIC_BITS-1:0]    zero_via_one;
  logic [METRIC_BITS-1:0]    one_via_zero;
  logic [METRIC_BITS-1:0]    one_via_one;
  logic [METRIC_BITS-1:0]    zero_gap;
  logic [METRIC_BITS-1:0]    one_gap;
  logic [METRIC_BITS-1:0]    metric_order;
  logic                      zero_from_one;
  logic                      one_from_one;
  logic                      best_one;
  logic                      zero_takes_one;
  logic                      one_takes_zero;

  logic [DECISION_DEPTH-1:0] survivor_zero;
  logic [DECISION_DEPTH-1:0] survivor_one;
  logic [DECISION_DEPTH-2:0] zero_source;
  logic [DECISION_DEPTH-2:0] one_source;
  logic [DECISION_DEPTH-1:0] valid_history;

  function automatic logic [BRANCH_BITS-1:0] magnitude(input logic signed [EQ_BITS:0] value);
    logic signed [EQ_BITS:0] negated;
    negated = -value;
    return value[EQ_BITS] ? BRANCH_BITS'(negated) : BRANCH_BITS'(value);
  endfunction

  // branch metrics
  assign sample = {in_sample[EQ_BITS-1], in_sample};
  assign rise_error = sample - STEP;
  assign fall_error = sample + STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      flat_branch <= '0;
      rise_branch <= '0;
      fall_branch <= '0;
    end else begin
      branch_valid <= in_valid;
      flat_branch <= magnitude(sample);
      rise_branch <= magnitude(rise_error);
      fall_branch <= magnitude(fall_error);
    end
  end

  // add, compare modulo 256, select, ties to state 0
  assign zero_via_zero = metric_zero + METRIC_BITS'(flat_branch);
  assign zero_via_one = metric_one + METRIC_BITS'(fall_branch);
  assign one_via_zero = metric_zero + METRIC_BITS'(rise_branch);
  assign one_via_one = metric_one + METRIC_BITS'(flat_branch);

  assign zero_gap = zero_via_one - zero_via_zero;
  assign one_gap = one_via_one - one_via_zero;
  assign zero_from_one = zero_gap[METRIC_BITS-1];
  assign one_from_one = one_gap[METRIC_BITS-1];

  // track end
  assign track_end = !branch_valid && (idle_cycles == 3'(TRACK_GAP - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (branch_valid) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 3'(TRACK_GAP)) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  // A track is written from state 0, so the metrics restart as after reset at a track end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_zero <= '0;
      metric_one <= '0;
    end else if (branch_valid) begin
      metric_zero <= zero_from_one ? zero_via_one : zero_via_zero;
      metric_one <= one_from_one ? one_via_one : one_via_zero;
    end else if (track_end) begin
      metric_zero <= '0;
      metric_one <= '0;
    end
  end

  // survivors, own history in a gap
  // At a track end both take the best survivor, so that the track's last bits still leave as decided
  // now and the next track's first bits join whichever state they start from.
  assign zero_takes_one = branch_valid ? zero_from_one : (track_end && best_one);
  assign one_takes_zero = branch_valid ? !one_from_one : (track_end && !best_one);
  assign zero_source = zero_takes_one ? survivor_one[DECISION_DEPTH-2:0] : survivor_zero[DECISION_DEPTH-2:0];
  assign one_source = one_takes_zero ? survivor_zero[DECISION_DEPTH-2:0] : survivor_one[DECISION_DEPTH-2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_zero <= '0;
      survivor_one <= '0;
      valid_history <= '0;
    end else begin
      survivor_zero <= {zero_source, 1'b0};
      survivor_one <= {one_source, 1'b1};
      valid_history <= {valid_history[DECISION_DEPTH-2:0], branch_valid};
    end
  end

  // decision from the best state
  assign metric_order = metric_one - metric_zero;
  assign best_one = metric_order[METRIC_BITS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bit <= 1'b0;
    end else begin
      out_valid <= valid_history[DECISION_DEPTH-1];
      out_bit <= best_one ? survivor_one[DECISION_DEPTH-1] : survivor_zero[DECISION_DEPTH-1];
    end
  end

endmodule
