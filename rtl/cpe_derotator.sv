// Derotator for the four symbols of one polarization, rounded to the symbol scale.
module cpe_derotator
  import cpe_pkg::*;
#(
  parameter int COUNT = SYMBOLS / 2
)
(
  input  logic                                  clk,
  input  logic        [2*SYM_BITS*COUNT-1:0]     symbols,
  input  logic signed [TRIG_BITS-1:0]            cosine,
  input  logic signed [TRIG_BITS-1:0]            sine,
  output logic        [2*(SYM_BITS+1)*COUNT-1:0] rounded
);

  localparam int NIBBLE       = SYM_BITS / 2;
  localparam int HIGH_BITS    = TRIG_BITS + 4;               // upper nibbles times the trig values
  localparam int LOW_BITS     = TRIG_BITS + 5;               // lower nibbles times the trig values
  localparam int PRODUCT_BITS = SYM_BITS + TRIG_BITS;
  localparam int ROUNDED_BITS = SYM_BITS + 1;

  localparam logic signed [PRODUCT_BITS-1:0] HALF_STEP = PRODUCT_BITS'(2 ** (PHASE_BITS - 1));

  // INPUT REGISTER
  // Each derotator keeps its own copy of the sine and cosine to halve their fanout.
  logic        [2*SYM_BITS*COUNT-1:0] symbols_in;
  logic signed [TRIG_BITS-1:0]        cosine_in;
  logic signed [TRIG_BITS-1:0]        sine_in;

  always_ff @(posedge clk) begin
    symbols_in <= symbols;
    cosine_in  <= cosine;
    sine_in    <= sine;
  end

  // PARTIAL SUMS
  // Each symbol is split into a signed upper and an unsigned lower nibble, so that the multiply
  // spreads over two cycles. Both sums fit their widths, so the products may wrap there.
  logic signed [HIGH_BITS-1:0] i_high [COUNT];
  logic signed [LOW_BITS-1:0]  i_low [COUNT];
  logic signed [HIGH_BITS-1:0] q_high [COUNT];
  logic signed [LOW_BITS-1:0]  q_low [COUNT];

  for (genvar k = 0; k < COUNT; k++) begin : g_partial
    logic signed [NIBBLE-1:0]    x_high;
    logic signed [NIBBLE-1:0]    y_high;
    logic signed [NIBBLE:0]      x_low;
    logic signed [NIBBLE:0]      y_low;
    logic signed [HIGH_BITS-1:0] x_high_c;
    logic signed [HIGH_BITS-1:0] x_high_s;
    logic signed [HIGH_BITS-1:0] y_high_c;
    logic signed [HIGH_BITS-1:0] y_high_s;
    logic signed [LOW_BITS-1:0]  x_low_c;
    logic signed [LOW_BITS-1:0]  x_low_s;
    logic signed [LOW_BITS-1:0]  y_low_c;
    logic signed [LOW_BITS-1:0]  y_low_s;

    assign x_high = symbols_in[2*SYM_BITS*k+NIBBLE +: NIBBLE];
    assign y_high = symbols_in[2*SYM_BITS*k+SYM_BITS+NIBBLE +: NIBBLE];
    assign x_low  = {1'b0, symbols_in[2*SYM_BITS*k +: NIBBLE]};
    assign y_low  = {1'b0, symbols_in[2*SYM_BITS*k+SYM_BITS +: NIBBLE]};

    assign x_high_c = x_high * cosine_in;
    assign x_high_s = x_high * sine_in;
    assign y_high_c = y_high * cosine_in;
    assign y_high_s = y_high * sine_in;
    assign x_low_c  = x_low * cosine_in;
    assign x_low_s  = x_low * sine_in;
    assign y_low_c  = y_low * cosine_in;
    assign y_low_s  = y_low * sine_in;

    always_ff @(posedge clk) begin
      i_high[k] <= x_high_c + y_high_s;
      i_low[k]  <= x_low_c + y_low_s;
      q_high[k] <= y_high_c - x_high_s;
      q_low[k]  <= y_low_c - x_low_s;
    end
  end

  // COMBINE AND ROUND
  for (genvar k = 0; k < COUNT; k++) begin : g_round
    logic signed [PRODUCT_BITS-1:0] i_high_scaled;
    logic signed [PRODUCT_BITS-1:0] q_high_scaled;

    assign i_high_scaled = PRODUCT_BITS'(i_high[k]) <<< NIBBLE;
    assign q_high_scaled = PRODUCT_BITS'(q_high[k]) <<< NIBBLE;

    always_ff @(posedge clk) begin
      rounded[2*ROUNDED_BITS*k +: ROUNDED_BITS]
        <= ROUNDED_BITS'((i_high_scaled + PRODUCT_BITS'(i_low[k]) + HALF_STEP) >>> PHASE_BITS);
      rounded[2*ROUNDED_BITS*k+ROUNDED_BITS +: ROUNDED_BITS]
        <= ROUNDED_BITS'((q_high_scaled + PRODUCT_BITS'(q_low[k]) + HALF_STEP) >>> PHASE_BITS);
    end
  end

endmodule
