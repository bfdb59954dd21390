// Shared sizes and constants of the histogram subsystem.
package hst_pkg;

  // SIZING
  localparam int SWEEP_BINS = 4;                       // bins swept a cycle (2 to 4)
  localparam int SWEEP_FILL = 106;                     // filter, peak, divider and four lanes of returns
  localparam int SWEEP_DRAIN = 5;                      // swap marker from I0 past M
  localparam int MIN_DWELL = 2048 / SWEEP_BINS + SWEEP_DRAIN + SWEEP_FILL;

  // HISTOGRAM
  localparam int BINS = 2048;
  localparam int BIN_BITS = 11;
  localparam int ROW_BITS = 9;
  localparam int COUNT_BITS = 16;
  localparam int TOTAL_BITS = 27;
  localparam int TOTAL_MAX = 2048 * 65535;

  // MATCHED FILTER AND RETURNS
  localparam int TAPS = 16;
  localparam int TAP_PEAK = 5;                         // template maximum, the reported bin
  localparam int TEMPLATE_SUM = 494;
  localparam int AMP_BITS = 25;
  localparam int FRAC_BITS = 9;                        // two's complement, 1/256 bin
  localparam int RETURNS = 3;

  // LANE
  localparam int ROWS = 512;                           // rows of a bank
  localparam int SWEEP_WORDS = SWEEP_BINS / 2;         // words read a sweep cycle
  localparam int SWEEP_STEPS = BINS / SWEEP_BINS;      // read cycles of a sweep
  localparam int FILTER_LEAD = (TAPS - 1 - TAP_PEAK + SWEEP_BINS - 1) / SWEEP_BINS;  // blocks of look-ahead
  localparam int SUM_BITS = AMP_BITS + 2;              // sum of three amplitudes

  // DWELL CONTROL
  localparam int SHOT_TAG_BITS = 3;                    // buffer, shot number mod 4
  localparam int LANES = 4;

  // REGISTER RING
  localparam int TOP_SEGMENT_BITS = 108;
  localparam int LANE_SEGMENT_BITS = 25;

  // POINTS
  localparam int RANGE_BITS = 18;
  localparam int RANGE_SCALE = 19187;                  // 74.948 mm / 256 in 1/65536 mm

  // TOP
  localparam int REGION_BITS = 9;
  localparam int SHOT_COUNT_BITS = 16;
  localparam int TIMEOUT_BITS = 8;
  localparam int QUEUE_DEPTH = 256;
  localparam int QUEUE_ADDRESS_BITS = 8;
  localparam int AZ_BITS = 8;
  localparam int EL_BITS = 6;
  localparam int INTENSITY_BITS = 25;

endpackage
