module lane_regs
  import reschen_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      wc_valid,
  input  logic [1:0]                wc_kind,
  input  logic [63:0]               wc_data,
  input  logic                      running,
  input  logic [6:0]                copies_held,
  input  logic                      unmatched,
  output logic [COEF_BITS*TAPS-1:0] coef_even,
  output logic [COEF_BITS*TAPS-1:0] coef_odd,
  output logic [7:0]                error_threshold,
  output logic [7:0]                burst_threshold,
  output logic [11:0]               distance,
  output logic                      read_offer,
  output logic [31:0]               read_value,
  input  logic                      read_taken
);

  localparam logic [7:0] COEF_EVEN_LO = 8'h00;
  localparam logic [7:0] COEF_EVEN_HI = 8'h04;
  localparam logic [7:0] COEF_ODD_LO = 8'h08;
  localparam logic [7:0] COEF_ODD_HI = 8'h0C;
  localparam logic [7:0] THRESHOLD = 8'h10;
  localparam logic [7:0] DISTANCE = 8'h14;
  localparam logic [7:0] LANE_STATUS = 8'h18;
  localparam logic [7:0] UNMATCHED = 8'h1C;

  localparam int CURSOR = (TAPS - 1) / 2;
  localparam int LOW_TAPS = (TAPS < 4) ? TAPS : 4;
  localparam logic [COEF_BITS-1:0] CURSOR_RESET = COEF_BITS'(1 << COEF_FRACTION);

  logic        access;
  logic        write;
  logic        clear;
  logic        read;
  logic [7:0]  offset;
  logic        even_low_clk;
  logic        even_high_clk;
  logic        odd_low_clk;
  logic        odd_high_clk;
  logic        threshold_clk;
  logic        distance_clk;
  logic [55:0] even_padded;
  logic [55:0] odd_padded;
  logic [15:0] unmatched_count;
  logic [31:0] selected;

  assign access = wc_valid && (wc_kind == WC_REGISTER);
  assign write = access && wc_data[63];
  assign read = access && !wc_data[63];
  assign offset = wc_data[39:32];

  // The gates are open while the reset is in effect, so the reset values load on clock edges too. A
  // simulation that starts with the reset already low has no reset edge to load them.
  assign clear = !rst_n;

  // coefficients, taps 0 to 3 in the low word and 4 to 6 in the high word
  clock_gate u_even_low_gate (
    .clk         (clk),
    .enable      (clear || (write && offset == COEF_EVEN_LO)),
    .test_enable (scan_en),
    .gated_clk   (even_low_clk)
  );

  clock_gate u_odd_low_gate (
    .clk         (clk),
    .enable      (clear || (write && offset == COEF_ODD_LO)),
    .test_enable (scan_en),
    .gated_clk   (odd_low_clk)
  );

  if (TAPS > 4) begin : g_high_gates
    clock_gate u_even_high_gate (
      .clk         (clk),
      .enable      (clear || (write && offset == COEF_EVEN_HI)),
      .test_enable (scan_en),
      .gated_clk   (even_high_clk)
    );

    clock_gate u_odd_high_gate (
      .clk         (clk),
      .enable      (clear || (write && offset == COEF_ODD_HI)),
      .test_enable (scan_en),
      .gated_clk   (odd_high_clk)
    );
  end else begin : g_no_high
    assign even_high_clk = 1'b0;
    assign odd_high_clk = 1'b0;
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    localparam logic [COEF_BITS-1:0] RESET_VALUE = (j == CURSOR) ? CURSOR_RESET : '0;
    localparam int FIELD = COEF_BITS * (j % 4);

    logic                 tap_clk_even;
    logic                 tap_clk_odd;
    logic [COEF_BITS-1:0] even_value;
    logic [COEF_BITS-1:0] odd_value;

    if (j < LOW_TAPS) begin : g_low
      assign tap_clk_even = even_low_clk;
      assign tap_clk_odd = odd_low_clk;
    end else begin : g_high
      assign tap_clk_even = even_high_clk;
      assign tap_clk_odd = odd_high_clk;
    end

    always_ff @(posedge tap_clk_even or negedge rst_n) begin
      if (!rst_n) begin
        even_value <= RESET_VALUE;
      end else begin
        even_value <= wc_data[FIELD +: COEF_BITS];
      end
    end

    always_ff @(posedge tap_clk_odd or negedge rst_n) begin
      if (!rst_n) begin
        odd_value <= RESET_VALUE;
      end else begin
        odd_value <= wc_data[FIELD +: COEF_BITS];
      end
    end

    assign coef_even[COEF_BITS*j +: COEF_BITS] = even_value;
    assign coef_odd[COEF_BITS*j +: COEF_BITS] = odd_value;
  end

  // thresholds and distance
  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (clear || (write && offset == THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_threshold <= 8'h08;
      burst_threshold <= 8'h04;
    end else begin
      error_threshold <= wc_data[7:0];
      burst_threshold <= wc_data[15:8];
    end
  end

  clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (clear || (write && offset == DISTANCE)),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= 12'd40;
    end else begin
      distance <= wc_data[11:0];
    end
  end

  // blocks whose id matched no copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unmatched_count <= '0;
    end else if (unmatched) begin
      unmatched_count <= unmatched_count + 16'd1;
    end
  end

  // read data, held until the up bus takes it
  assign even_padded = 56'(coef_even);
  assign odd_padded = 56'(coef_odd);

  always_comb begin
    case (offset)
      COEF_EVEN_LO: selected = even_padded[31:0];
      COEF_EVEN_HI: selected = {8'd0, even_padded[55:32]};
      COEF_ODD_LO: selected = odd_padded[31:0];
      COEF_ODD_HI: selected = {8'd0, odd_padded[55:32]};
      THRESHOLD: selected = {16'd0, burst_threshold, error_threshold};
      DISTANCE: selected = {20'd0, distance};
      LANE_STATUS: selected = {17'd0, copies_held, 7'd0, running};
      UNMATCHED: selected = {16'd0, unmatched_count};
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offer <= 1'b0;
      read_value <= '0;
    end else if (read) begin
      read_offer <= 1'b1;
      read_value <= selected;
    end else if (read_taken) begin
      read_offer <= 1'b0;
    end
  end

endmodule
