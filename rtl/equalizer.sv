module equalizer
  import reschen_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sample_valid,
  input  logic [SAMPLE_BITS-1:0]    sample_even,
  input  logic [SAMPLE_BITS-1:0]    sample_odd,
  input  logic [COEF_BITS*TAPS-1:0] coef_even,
  input  logic [COEF_BITS*TAPS-1:0] coef_odd,
  output logic                      eq_valid,
  output logic [EQ_BITS-1:0]        eq_even,
  output logic [EQ_BITS-1:0]        eq_odd
);

  localparam int CURSOR = (TAPS - 1) / 2;
  localparam int REACH = (CURSOR + 1) / 2;
  localparam int HISTORY = 4 * REACH;
  localparam int WINDOW = HISTORY + 2;
  localparam int FIRST_EVEN = 2 * REACH - CURSOR;
  localparam int EARLY_TAPS = (TAPS + 1) / 2;
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS;
  // three guard bits cover up to eight taps
  localparam int SUM_BITS = PRODUCT_BITS + 3;
  localparam int ROUNDING = 1 << (COEF_FRACTION - 1);
  localparam logic signed [SUM_BITS-1:0] EQ_MAX = SUM_BITS'((1 << (EQ_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-1:0] EQ_MIN = SUM_BITS'(-(1 << (EQ_BITS - 1)));

  logic [2:0]                      idle_cycles;
  logic                            track_end;
  logic                            delay_clk;
  logic signed [SAMPLE_BITS-1:0]   history [HISTORY];
  logic [REACH-1:0]                filled;
  logic signed [SAMPLE_BITS-1:0]   window [WINDOW];
  logic signed [COEF_BITS-1:0]     tap_even [TAPS];
  logic signed [COEF_BITS-1:0]     tap_odd [TAPS];
  logic signed [PRODUCT_BITS-1:0]  product_even [TAPS];
  logic signed [PRODUCT_BITS-1:0]  product_odd [TAPS];
  logic signed [SUM_BITS-1:0]      early_even;
  logic signed [SUM_BITS-1:0]      early_odd;
  logic signed [SUM_BITS-1:0]      late_even;
  logic signed [SUM_BITS-1:0]      late_odd;

  logic                            sum_valid;
  logic signed [SUM_BITS-1:0]      early_sum_even;
  logic signed [SUM_BITS-1:0]      early_sum_odd;
  logic signed [SUM_BITS-1:0]      late_sum_even;
  logic signed [SUM_BITS-1:0]      late_sum_odd;
  logic signed [SUM_BITS-1:0]      rounded_even;
  logic signed [SUM_BITS-1:0]      rounded_odd;

  function automatic logic [EQ_BITS-1:0] saturate(input logic signed [SUM_BITS-1:0] value);
    if (value > EQ_MAX) begin
      return EQ_MAX[EQ_BITS-1:0];
    end
    if (value < EQ_MIN) begin
      return EQ_MIN[EQ_BITS-1:0];
    end
    return value[EQ_BITS-1:0];
  endfunction

  // track end
  assign track_end = !sample_valid && (idle_cycles == 3'(TRACK_GAP - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (sample_valid) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 3'(TRACK_GAP)) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  // delay line, holds through gaps and clears at a track end
  // the gate also opens in reset, so that a reset held from power-up clears the line in simulation
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (sample_valid || track_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // Cleared so that the first pairs of a track see zero history, as after reset. The pairs still held
  // from the previous track are postamble and are dropped with it.
  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
      filled <= '0;
    end else if (track_end) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
      filled <= '0;
    end else begin
      for (int i = 0; i < HISTORY - 2; i++) begin
        history[i] <= history[i + 2];
      end
      history[HISTORY - 2] <= sample_even;
      history[HISTORY - 1] <= sample_odd;
      filled <= (filled << 1) | REACH'(1);
    end
  end

  // window ends with the arriving pair
  always_comb begin
    for (int i = 0; i < HISTORY; i++) begin
      window[i] = history[i];
    end
    window[HISTORY] = sample_even;
    window[HISTORY + 1] = sample_odd;
  end

  // products
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      tap_even[j] = coef_even[COEF_BITS*j +: COEF_BITS];
      tap_odd[j] = coef_odd[COEF_BITS*j +: COEF_BITS];
      product_even[j] = window[FIRST_EVEN + j] * tap_even[j];
      product_odd[j] = window[FIRST_EVEN + 1 + j] * tap_odd[j];
    end
  end

  // two partial sums, so that the final add shares the second stage with rounding
  always_comb begin
    early_even = '0;
    early_odd = '0;
    for (int j = 0; j < EARLY_TAPS; j++) begin
      early_even = early_even + product_even[j];
      early_odd = early_odd + product_odd[j];
    end
    late_even = '0;
    late_odd = '0;
    for (int j = EARLY_TAPS; j < TAPS; j++) begin
      late_even = late_even + product_even[j];
      late_odd = late_odd + product_odd[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      early_sum_even <= '0;
      early_sum_odd <= '0;
      late_sum_even <= '0;
      late_sum_odd <= '0;
    end else begin
      sum_valid <= sample_valid && filled[REACH-1];
      early_sum_even <= early_even;
      early_sum_odd <= early_odd;
      late_sum_even <= late_even;
      late_sum_odd <= late_odd;
    end
  end

  // add, round and saturate
  assign rounded_even = SUM_BITS'((early_sum_even + late_sum_even + ROUNDING) >>> COEF_FRACTION);
  assign rounded_odd = SUM_BITS'((early_sum_odd + late_sum_odd + ROUNDING) >>> COEF_FRACTION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_even <= '0;
      eq_odd <= '0;
    end else begin
      eq_valid <= sum_valid;
      eq_even <= saturate(rounded_even);
      eq_odd <= saturate(rounded_odd);
    end
  end

endmodule
