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

  // CLOCK GATES
  logic clock_enable;
  logic root_clk;
  logic half_clk;

  cpe_clock_gate u_root_gate (
    .clk         (clk_root),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (root_clk)
  );

  cpe_clock_gate u_half_gate (
    .clk         (clk_half),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (half_clk)
  );

  // LANE CLEAR
  // A change of cfg_lane_enable clears the lane at edges C+1 to C+4 with both clocks running.
  logic       enable_seen;
  logic [1:0] clear_count;
  logic       clear;
  logic       lane_reset;

  assign clear        = (cfg_lane_enable != enable_seen) || (clear_count != '0);
  assign lane_reset   = !rst_n || clear;
  assign clock_enable = cfg_lane_enable || clear || !rst_n;

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      clear_count <= '0;
    end else if (cfg_lane_enable != enable_seen) begin
      enable_seen <= cfg_lane_enable;
      clear_count <= 2'd3;
    end else if (clear_count != '0) begin
      clear_count <= clear_count - 1'b1;
    end
  end

  // INPUT REGISTER
  logic [WORD_BITS-1:0]   word_in;
  logic [2*TONE_BITS-1:0] tone_in;
  logic                   valid_in;
  logic                   pilot_in;

  always_ff @(posedge root_clk) begin
    word_in <= rx_symbols;
    tone_in <= rx_tone;
  end

  always_ff @(posedge root_clk) begin
    if (lane_reset) begin
      valid_in <= 1'b0;
      pilot_in <= 1'b0;
    end else begin
      valid_in <= rx_valid;
      pilot_in <= rx_pilot;
    end
  end

  // PHASE COUNTER
  // A copy of s for this cycle, one flop from the port, keeps the port's fanout off the enables.
  logic [1:0] phase;

  always_ff @(posedge root_clk) begin
    phase <= sync_phase + 2'd1;
  end

  // ESTIMATOR
  // The block sum widths are exact for 5-bit truncated symbols.
  localparam int BLOCK_RE_BITS = 4 * TRUNC_BITS + 3;
  localparam int BLOCK_IM_BITS = 4 * TRUNC_BITS - 1;

  logic [2*SYMBOLS*TRUNC_BITS-1:0]  truncated;
  logic signed [BLOCK_RE_BITS-1:0]  block_sum_re;
  logic signed [BLOCK_IM_BITS-1:0]  block_sum_im;
  logic                             block_valid;
  logic                             block_second;
  logic [TONE_BITS-1:0]             tone_x;
  logic [TONE_BITS-1:0]             tone_y;
  logic                             tone_x_negative;
  logic                             tone_y_negative;

  for (genvar k = 0; k < 2 * SYMBOLS; k++) begin : g_truncate
    assign truncated[TRUNC_BITS*k +: TRUNC_BITS] = word_in[SYM_BITS*k+SYM_BITS-1 -: TRUNC_BITS];
  end

  cpe_estimator #(
    .BLOCK_RE_BITS (BLOCK_RE_BITS),
    .BLOCK_IM_BITS (BLOCK_IM_BITS)
  ) u_estimator (
    .clk             (root_clk),
    .reset           (lane_reset),
    .phase           (phase),
    .truncated       (truncated),
    .word_valid      (valid_in),
    .tone            (tone_in),
    .block_sum_re    (block_sum_re),
    .block_sum_im    (block_sum_im),
    .block_valid     (block_valid),
    .block_second    (block_second),
    .tone_x          (tone_x),
    .tone_y          (tone_y),
    .tone_x_negative (tone_x_negative),
    .tone_y_negative (tone_y_negative)
  );

  // PHASE EXTRACTION
  cpe_phase_extract #(
    .BLOCK_RE_BITS (BLOCK_RE_BITS),
    .BLOCK_IM_BITS (BLOCK_IM_BITS)
  ) u_phase_extract (
    .clk             (half_clk),
    .reset           (lane_reset),
    .block_sum_re    (block_sum_re),
    .block_sum_im    (block_sum_im),
    .block_valid     (block_valid),
    .block_second    (block_second),
    .tone_x          (tone_x),
    .tone_y          (tone_y),
    .tone_x_negative (tone_x_negative),
    .tone_y_negative (tone_y_negative),
    .est_phase       (est_phase),
    .est_valid       (est_valid)
  );

  // DELAY LINE
  logic [WORD_BITS-1:0] delayed_word;
  logic                 delayed_valid;
  logic                 delayed_pilot;

  cpe_delay_line u_delay_line (
    .clk         (root_clk),
    .reset       (lane_reset),
    .write_word  (word_in),
    .write_valid (valid_in),
    .write_pilot (pilot_in),
    .read_word   (delayed_word),
    .read_valid  (delayed_valid),
    .read_pilot  (delayed_pilot)
  );

  // GROUP PHASE
  // est_valid of a pair is held from t0+16 to t0+20 and must stand beside grp_phase from t0+24 to t0+28.
  logic [PHASE_BITS-1:0]       phase_in;
  logic [1:0]                  tag_in;
  logic                        pair_valid_wait;
  logic                        pair_valid;
  logic signed [TRIG_BITS-1:0] cosine;
  logic signed [TRIG_BITS-1:0] sine;
  logic                        word_valid;
  logic                        word_pilot;
  logic [1:0]                  word_tag;

  always_ff @(posedge root_clk) begin
    phase_in <= grp_phase;
    tag_in   <= grp_tag;
    word_tag <= tag_in;
  end

  assign cosine = cpe_trig_pkg::cosine(phase_in);
  assign sine   = cpe_trig_pkg::sine(phase_in);

  always_ff @(posedge root_clk) begin
    if (lane_reset) begin
      pair_valid_wait <= 1'b0;
      pair_valid      <= 1'b0;
      word_valid      <= 1'b0;
      word_pilot      <= 1'b0;
    end else begin
      if (phase == 2'd1) begin
        pair_valid_wait <= est_valid;
        pair_valid      <= pair_valid_wait;
      end
      word_valid <= delayed_valid && pair_valid;
      word_pilot <= delayed_pilot;
    end
  end

  // DEROTATORS
  localparam int HALF_WORD    = WORD_BITS / 2;
  localparam int ROUNDED_BITS = 2 * SYMBOLS * (SYM_BITS + 1);

  logic [ROUNDED_BITS-1:0] rounded;

  cpe_derotator u_derotator_x (
    .clk     (root_clk),
    .symbols (delayed_word[HALF_WORD-1:0]),
    .cosine  (cosine),
    .sine    (sine),
    .rounded (rounded[ROUNDED_BITS/2-1:0])
  );

  cpe_derotator u_derotator_y (
    .clk     (root_clk),
    .symbols (delayed_word[WORD_BITS-1:HALF_WORD]),
    .cosine  (cosine),
    .sine    (sine),
    .rounded (rounded[ROUNDED_BITS-1:ROUNDED_BITS/2])
  );

  // SLICER
  cpe_slicer u_slicer (
    .clk          (root_clk),
    .reset        (lane_reset),
    .rounded      (rounded),
    .word_valid   (word_valid),
    .word_pilot   (word_pilot),
    .word_tag     (word_tag),
    .dec_bits     (dec_bits),
    .soft_symbols (soft_symbols),
    .soft_valid   (soft_valid),
    .soft_pilot   (soft_pilot),
    .soft_tag     (soft_tag)
  );

  // TEST
  // The scan chains are stitched after placement.
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
