// Saturation, hard decisions and the registered soft word with its flags.
module cpe_slicer
  import cpe_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // DEROTATED WORD, ITS FLAGS TWO CYCLES AHEAD
  input  logic [2*SYMBOLS*(SYM_BITS+1)-1:0] rounded,
  input  logic                              word_valid,
  input  logic                              word_pilot,
  input  logic [1:0]                        word_tag,

  // OUTPUTS
  output logic [DEC_BITS-1:0]               dec_bits,
  output logic [WORD_BITS-1:0]              soft_symbols,
  output logic                              soft_valid,
  output logic                              soft_pilot,
  output logic [1:0]                        soft_tag
);

  localparam int ROUNDED_BITS = SYM_BITS + 1;
  localparam int VALUES       = 2 * SYMBOLS;

  localparam logic signed [ROUNDED_BITS-1:0] LARGEST  = 127;
  localparam logic signed [ROUNDED_BITS-1:0] SMALLEST = -128;

  // FLAGS
  logic [2:0] valid_step;
  logic [1:0] pilot_step;
  logic [1:0] tag_step [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_step  <= '0;
      pilot_step  <= '0;
      tag_step[0] <= '0;
      tag_step[1] <= '0;
    end else begin
      valid_step  <= {valid_step[1:0], word_valid};
      pilot_step  <= {pilot_step[0], word_pilot};
      tag_step[0] <= word_tag;
      tag_step[1] <= tag_step[0];
    end
  end

  // SATURATE
  logic [WORD_BITS-1:0] saturated;
  logic [DEC_BITS-1:0]  signs;

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    logic signed [ROUNDED_BITS-1:0] value;

    assign value    = rounded[ROUNDED_BITS*v +: ROUNDED_BITS];
    assign signs[v] = value[ROUNDED_BITS-1];

    always_comb begin
      if (value > LARGEST) begin
        saturated[SYM_BITS*v +: SYM_BITS] = LARGEST[SYM_BITS-1:0];
      end else if (value < SMALLEST) begin
        saturated[SYM_BITS*v +: SYM_BITS] = SMALLEST[SYM_BITS-1:0];
      end else begin
        saturated[SYM_BITS*v +: SYM_BITS] = value[SYM_BITS-1:0];
      end
    end
  end

  // OUTPUT REGISTERS
  // The decisions have their own flops because they leave on the west edge and the soft word on the east.
  always_ff @(posedge clk) begin
    if (reset || !valid_step[1]) begin
      dec_bits     <= '0;
      soft_symbols <= '0;
      soft_pilot   <= 1'b0;
      soft_tag     <= '0;
    end else begin
      dec_bits     <= signs;
      soft_symbols <= saturated;
      soft_pilot   <= pilot_step[1];
      soft_tag     <= tag_step[1];
    end
  end

  assign soft_valid = valid_step[2];

endmodule
