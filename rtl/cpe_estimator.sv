// Fourth-power estimator: block sum of sixteen truncated symbols, and the tone of each block.
module cpe_estimator
  import cpe_pkg::*;
#(
  parameter int BLOCK_RE_BITS = 4 * TRUNC_BITS + 3,
  parameter int BLOCK_IM_BITS = 4 * TRUNC_BITS - 1
)
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic        [1:0]                      phase,            // s in this cycle

  // INPUT REGISTER
  input  logic        [2*SYMBOLS*TRUNC_BITS-1:0] truncated,        // a and b of each symbol
  input  logic                                   word_valid,
  input  logic        [2*TONE_BITS-1:0]          tone,

  // BLOCK, STABLE FOR TWO CYCLES
  output logic signed [BLOCK_RE_BITS-1:0]        block_sum_re,
  output logic signed [BLOCK_IM_BITS-1:0]        block_sum_im,     // S.im divided by eight
  output logic                                   block_valid,
  output logic                                   block_second,

  // TONE OF THE BLOCK'S FIRST WORD, STABLE FOR TWO CYCLES
  output logic        [TONE_BITS-1:0]            tone_x,
  output logic        [TONE_BITS-1:0]            tone_y,
  output logic                                   tone_x_negative,
  output logic                                   tone_y_negative
);

  // Widths are exact for 5-bit a and b. The imaginary part of a fourth power, 4 c a b, is always
  // a multiple of eight, so it is carried divided by eight. Bit 1 of the real part is always zero,
  // because c*c is 0 or 1 modulo 4, so that bit is not stored either.
  localparam int SQUARE_BITS  = 2 * TRUNC_BITS;       // c = a*a - b*b and a*b
  localparam int RE_BITS      = 4 * TRUNC_BITS - 1;   // c*c - 4*(a*b)^2
  localparam int RE_HIGH_BITS = RE_BITS - 2;
  localparam int IM_BITS      = 4 * TRUNC_BITS - 5;   // 4*c*a*b / 8
  localparam int FOUR_RE_BITS = RE_BITS + 2;
  localparam int FOUR_IM_BITS = IM_BITS + 2;
  localparam int WORD_RE_BITS = RE_BITS + 3;
  localparam int WORD_IM_BITS = IM_BITS + 3;

  // TRUNCATE AND SQUARE
  logic signed [SQUARE_BITS-1:0] square_c [SYMBOLS];
  logic signed [SQUARE_BITS-1:0] square_ab [SYMBOLS];
  logic                          valid_square;

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_square
    logic signed [TRUNC_BITS-1:0] a;
    logic signed [TRUNC_BITS-1:0] b;
    logic signed [SQUARE_BITS:0]  a_a;
    logic signed [SQUARE_BITS:0]  b_b;

    assign a   = truncated[2*TRUNC_BITS*k +: TRUNC_BITS];
    assign b   = truncated[2*TRUNC_BITS*k+TRUNC_BITS +: TRUNC_BITS];
    assign a_a = a * a;
    assign b_b = b * b;

    always_ff @(posedge clk) begin
      square_c[k]  <= SQUARE_BITS'(a_a - b_b);
      square_ab[k] <= a * b;
    end
  end

  // FOURTH POWER
  logic signed [RE_HIGH_BITS-1:0] power_re_high [SYMBOLS];  // re >>> 2
  logic                           power_re_odd [SYMBOLS];   // re[0], which is c[0]
  logic signed [IM_BITS-1:0]      power_im [SYMBOLS];
  logic signed [RE_BITS-1:0]      power_re [SYMBOLS];
  logic                           valid_power;

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_power
    logic signed [2*SQUARE_BITS-1:0] c_c;
    logic signed [2*SQUARE_BITS-1:0] ab_ab;
    logic signed [2*SQUARE_BITS-1:0] c_ab;

    assign c_c   = square_c[k] * square_c[k];
    assign ab_ab = square_ab[k] * square_ab[k];
    assign c_ab  = square_c[k] * square_ab[k];

    always_ff @(posedge clk) begin
      power_re_high[k] <= RE_HIGH_BITS'((c_c >>> 2) - ab_ab);
      power_re_odd[k]  <= square_c[k][0];
      power_im[k]      <= IM_BITS'(c_ab >>> 1);
    end

    assign power_re[k] = {power_re_high[k], 1'b0, power_re_odd[k]};
  end

  // SUMS OF FOUR
  logic signed [FOUR_RE_BITS-1:0] four_re [2];
  logic signed [FOUR_IM_BITS-1:0] four_im [2];
  logic                           valid_four;

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    always_ff @(posedge clk) begin
      four_re[p] <= FOUR_RE_BITS'(power_re[4*p])   + FOUR_RE_BITS'(power_re[4*p+1])
                  + FOUR_RE_BITS'(power_re[4*p+2]) + FOUR_RE_BITS'(power_re[4*p+3]);
      four_im[p] <= FOUR_IM_BITS'(power_im[4*p])   + FOUR_IM_BITS'(power_im[4*p+1])
                  + FOUR_IM_BITS'(power_im[4*p+2]) + FOUR_IM_BITS'(power_im[4*p+3]);
    end
  end

  // SUM OF EIGHT
  logic signed [WORD_RE_BITS-1:0] word_sum_re;
  logic signed [WORD_IM_BITS-1:0] word_sum_im;
  logic                           valid_word_sum;

  always_ff @(posedge clk) begin
    word_sum_re <= WORD_RE_BITS'(four_re[0]) + WORD_RE_BITS'(four_re[1]);
    word_sum_im <= WORD_IM_BITS'(four_im[0]) + WORD_IM_BITS'(four_im[1]);
  end

  // BLOCK SUM
  // The word in the sum stage is the first of its block when s is even in that cycle.
  logic signed [WORD_RE_BITS-1:0] first_sum_re;
  logic signed [WORD_IM_BITS-1:0] first_sum_im;
  logic                           first_valid;

  always_ff @(posedge clk) begin
    if (!phase[0]) begin
      first_sum_re <= word_sum_re;
      first_sum_im <= word_sum_im;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      block_sum_re <= BLOCK_RE_BITS'(first_sum_re) + BLOCK_RE_BITS'(word_sum_re);
      block_sum_im <= BLOCK_IM_BITS'(first_sum_im) + BLOCK_IM_BITS'(word_sum_im);
    end
  end

  // VALIDS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_square   <= 1'b0;
      valid_power    <= 1'b0;
      valid_four     <= 1'b0;
      valid_word_sum <= 1'b0;
      first_valid    <= 1'b0;
      block_valid    <= 1'b0;
      block_second   <= 1'b0;
    end else begin
      valid_square   <= word_valid;
      valid_power    <= valid_square;
      valid_four     <= valid_power;
      valid_word_sum <= valid_four;
      if (!phase[0]) begin
        first_valid <= valid_word_sum;
      end else begin
        block_valid  <= first_valid && valid_word_sum;
        block_second <= !phase[1];
      end
    end
  end

  // TONE
  // The word in the input register starts a block when s is even.
  logic signed [TONE_BITS-1:0] tone_i;
  logic signed [TONE_BITS-1:0] tone_q;

  assign tone_i = tone[TONE_BITS-1:0];
  assign tone_q = tone[2*TONE_BITS-1:TONE_BITS];

  always_ff @(posedge clk) begin
    if (!phase[0]) begin
      tone_x          <= tone_i[TONE_BITS-1] ? TONE_BITS'(-tone_i) : TONE_BITS'(tone_i);
      tone_y          <= tone_q[TONE_BITS-1] ? TONE_BITS'(-tone_q) : TONE_BITS'(tone_q);
      tone_x_negative <= tone_i[TONE_BITS-1];
      tone_y_negative <= tone_q[TONE_BITS-1];
    end
  end

endmodule
