// One subcarrier lane: estimator, phase extraction, delay line, derotators and slicer.
module cpe_lane
  import cpe_pkg::*;
(
  input  logic                    clk_root,
  input  logic                    clk_half,
  input  logic                    rst_n,
  input  logic [1:0]              sync_phase,
  input  logic                    cfg_lane_enable,

  // WEST
  input  logic [WORD_BITS-1:0]    rx_symbols,
  input  logic [2*TONE_BITS-1:0]  rx_tone,
  input  logic                    rx_valid,
  input  logic                    rx_pilot,
  output logic [DEC_BITS-1:0]     dec_bits,

  // EAST
  output logic [WORD_BITS-1:0]    soft_symbols,
  output logic                    soft_valid,
  output logic                    soft_pilot,
  output logic [1:0]              soft_tag,
  output logic [2*PHASE_BITS-1:0] est_phase,
  output logic                    est_valid,
  input  logic [PHASE_BITS-1:0]   grp_phase,
  input  logic [1:0]              grp_tag,

  // TEST
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

endmodule
