// Derotator for the four symbols of one polarization, rounded to the symbol scale.
module cpe_derotator
  import cpe_pkg::*;
#(
  parameter int COUNT = SYMBOLS / 2
)
(
  input  logic                                   clk,
  input  logic        [2*SYM_BITS*COUNT-1:0]     symbols,
  input  logic signed [TRIG_BITS-1:0]            cosine,
  input  logic signed [TRIG_BITS-1:0]            sine,
  output logic        [2*(SYM_BITS+1)*COUNT-1:0] rounded
);

  localparam int ROUNDED_BITS = SYM_BITS + 1;
  localparam int PRODUCT_BITS = SYM_BITS + TRIG_BITS;
  localparam logic signed [PRODUCT_BITS-1:0] HALF_STEP = PRODUCT_BITS'(2 ** (PHASE_BITS - 1));

  // INPUT REGISTER
  // Each derotator keeps its own copy of the sine and cosine to halve their fanout.
  logic [2*SYM_BITS*COUNT-1:0] symbols_in;
  logic signed [TRIG_BITS-1:0] cosine_in;
  logic signed [TRIG_BITS-1:0] sine_in;

  always_ff @(posedge clk) begin
    symbols_in <= symbols;
    cosine_in  <= cosine;
    sine_in    <= sine;
  end

  // MULTIPLY AND ROUND
  for (genvar k = 0; k < COUNT; k++) begin : g_symbol
    logic signed [PRODUCT_BITS-1:0] x;
    logic signed [PRODUCT_BITS-1:0] y;
    logic signed [PRODUCT_BITS-1:0] c;
    logic signed [PRODUCT_BITS-1:0] s;

    assign x = PRODUCT_BITS'(signed'(symbols_in[2*SYM_BITS*k +: SYM_BITS]));
    assign y = PRODUCT_BITS'(signed'(symbols_in[2*SYM_BITS*k+SYM_BITS +: SYM_BITS]));
    assign c = PRODUCT_BITS'(cosine_in);
    assign s = PRODUCT_BITS'(sine_in);

    always_ff @(posedge clk) begin
      rounded[2*ROUNDED_BITS*k +: ROUNDED_BITS]              <= ROUNDED_BITS'((x * c + y * s + HALF_STEP) >>> PHASE_BITS);
      rounded[2*ROUNDED_BITS*k+ROUNDED_BITS +: ROUNDED_BITS] <= ROUNDED_BITS'((y * c - x * s + HALF_STEP) >>> PHASE_BITS);
    end
  end

endmodule
