package reschen_pkg;

  // equalizer size, set after the first synthesis
  localparam int TAPS = 7;

  localparam int SAMPLE_BITS = 6;
  localparam int COEF_BITS = 8;
  localparam int COEF_FRACTION = 6;
  localparam int EQ_BITS = 6;
  localparam int LEVEL = 16;
  localparam int METRIC_BITS = 8;
  localparam int DECISION_DEPTH = 32;

  // idle cycles that end a track
  localparam int TRACK_GAP = 4;

  // sync block
  localparam int BLOCK_BYTES = 128;
  localparam int BLOCK_WORDS = 16;
  localparam int BLOCK_PAIRS = 640;
  localparam int COPY_SLOTS = 64;
  localparam int TICK_CYCLES = 64;
  localparam int TIME_BITS = 12;

  // down bus kinds
  localparam logic [1:0] WC_COPY_FIRST = 2'd0;
  localparam logic [1:0] WC_COPY = 2'd1;
  localparam logic [1:0] WC_COPY_LAST = 2'd2;
  localparam logic [1:0] WC_REGISTER = 2'd3;

  // up bus kinds
  localparam logic [1:0] VF_COPY = 2'd0;
  localparam logic [1:0] VF_VERDICT = 2'd1;
  localparam logic [1:0] VF_READ_DATA = 2'd2;

endpackage
