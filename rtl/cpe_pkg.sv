// Sizes and constants shared by the carrier phase recovery units.
package cpe_pkg;

  // SIZING
  localparam int ANGLE_BITS = 7;                 // estimator angle resolution, 5 to 7
  localparam int PHASE_BITS = ANGLE_BITS + 2;    // phase word, full scale 2 pi
  localparam int FRAC_BITS  = 8;                 // tracker fraction below the phase LSB
  localparam int STATE_BITS = PHASE_BITS + FRAC_BITS;

  // LANE DATA
  localparam int LANES       = 8;
  localparam int SYMBOLS     = 8;                // per lane and root cycle, X then Y
  localparam int SYM_BITS    = 8;
  localparam int WORD_BITS   = SYMBOLS * 2 * SYM_BITS;
  localparam int TONE_BITS   = 10;
  localparam int TRUNC_BITS  = 5;
  localparam int DEC_BITS    = SYMBOLS * 2;

  // ARCTANGENT
  localparam int NORM_BITS   = 12;
  localparam int ATAN_GUARD  = 4;
  localparam int ATAN_STEPS  = ANGLE_BITS + 2;
  localparam int SUM_BITS    = 24;

  // DEROTATOR
  localparam int TRIG_BITS   = ANGLE_BITS + 3;   // signed, scale 2**PHASE_BITS

  // TRACKER
  localparam int GROUPS         = 8;
  localparam int GAIN_BITS      = 8;             // state gain, 128 is one
  localparam int SHIFT_BITS     = 4;
  localparam int SETTLE_UPDATES = 16;
  localparam int SLIP_COUNT_BITS = 16;

  // REGISTER FILE
  localparam int STAMP_BITS     = 16;            // quarter count recorded at a commit

  // DELAYS IN ROOT CYCLES
  localparam int DELAY_WORDS    = 23;            // delay line, write to read
  localparam int LOOKBACK_WORDS = 18;            // lookback buffer, write to read

endpackage
