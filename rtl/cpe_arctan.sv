// Full-circle arctangent in ANGLE_BITS steps by vectoring iterations over two half cycles.
module cpe_arctan
  import cpe_pkg::*;
#(
  parameter int INPUT_BITS = NORM_BITS,         // magnitudes, already normalized
  parameter int SPLIT_STEP = 4                  // iterations ahead of the middle register
)
(
  input  logic                  clk,
  input  logic [INPUT_BITS-1:0] x_magnitude,
  input  logic [INPUT_BITS-1:0] y_magnitude,
  input  logic                  x_negative,
  input  logic                  y_negative,
  output logic [ANGLE_BITS-1:0] angle
);

  localparam int X_BITS      = INPUT_BITS + 2;              // x grows to 2.33 times the input range
  localparam int Y_BITS      = INPUT_BITS + 1;              // y stays within the input range
  localparam int ANGLE_WIDTH = ANGLE_BITS + ATAN_GUARD + 1;
  localparam int HALF        = 2 ** (ANGLE_BITS - 1);

  localparam logic signed [ANGLE_WIDTH-1:0] QUARTER  = ANGLE_WIDTH'(2 ** (ANGLE_BITS - 2));
  localparam logic signed [ANGLE_WIDTH-1:0] ROUNDING = ANGLE_WIDTH'(2 ** (ATAN_GUARD - 1));
  localparam logic signed [ANGLE_WIDTH-1:0] LAST_STEP = ANGLE_WIDTH'(cpe_trig_pkg::atan_step(ATAN_STEPS - 1));

  // INPUT REGISTER
  logic [INPUT_BITS-1:0] x_in;
  logic [INPUT_BITS-1:0] y_in;
  logic                  x_negative_in;
  logic                  y_negative_in;

  always_ff @(posedge clk) begin
    x_in          <= x_magnitude;
    y_in          <= y_magnitude;
    x_negative_in <= x_negative;
    y_negative_in <= y_negative;
  end

  // ROTATIONS
  // Iteration i turns the vector toward the x axis by atan(2^-i). Every result fits its width, so
  // the sums may wrap there. The last iteration only needs its direction, the one before it only y.
  logic [X_BITS-1:0]        x_mid;
  logic signed [Y_BITS-1:0] y_mid;
  logic [SPLIT_STEP-1:1]    backward_mid;
  logic                     x_negative_mid;
  logic                     y_negative_mid;
  logic                     zero_mid;
  logic [ATAN_STEPS-1:0]    backward;           // y was negative ahead of iteration i

  for (genvar i = 0; i < ATAN_STEPS - 1; i++) begin : g_rotate
    logic [X_BITS-1:0]        x_prev;
    logic signed [Y_BITS-1:0] y_prev;
    logic signed [Y_BITS-1:0] y_next;

    if (i == 0) begin : g_first
      assign x_prev = X_BITS'(x_in);
      assign y_prev = Y_BITS'(y_in);
    end else if (i == SPLIT_STEP) begin : g_middle
      assign x_prev = x_mid;
      assign y_prev = y_mid;
    end else begin : g_chain
      assign x_prev = g_rotate[i-1].g_x.x_next;
      assign y_prev = g_rotate[i-1].y_next;
    end

    assign backward[i] = y_prev[Y_BITS-1];
    assign y_next      = backward[i] ? y_prev + Y_BITS'(x_prev >> i) : y_prev - Y_BITS'(x_prev >> i);

    if (i < ATAN_STEPS - 2) begin : g_x
      logic [X_BITS-1:0] x_next;

      assign x_next = backward[i] ? x_prev - X_BITS'(y_prev >>> i) : x_prev + X_BITS'(y_prev >>> i);
    end
  end

  assign backward[ATAN_STEPS-1] = g_rotate[ATAN_STEPS-2].y_next[Y_BITS-1];

  // MIDDLE REGISTER
  always_ff @(posedge clk) begin
    x_mid          <= g_rotate[SPLIT_STEP-1].g_x.x_next;
    y_mid          <= g_rotate[SPLIT_STEP-1].y_next;
    backward_mid   <= backward[SPLIT_STEP-1:1];
    x_negative_mid <= x_negative_in;
    y_negative_mid <= y_negative_in;
    zero_mid       <= (x_in == '0) && (y_in == '0);
  end

  // ANGLE
  // The last direction arrives late, so the angle is finished for both of its values.
  logic signed [ANGLE_WIDTH-1:0] z_early;
  logic [ANGLE_BITS-1:0]         angle_forward;
  logic [ANGLE_BITS-1:0]         angle_backward;

  function automatic logic [ANGLE_BITS-1:0] full_circle(input logic signed [ANGLE_WIDTH-1:0] z,
                                                        input logic x_is_negative,
                                                        input logic y_is_negative);
    logic signed [ANGLE_WIDTH-1:0] z_rounded;
    logic [ANGLE_BITS-1:0]         first_quadrant;

    z_rounded = (z + ROUNDING) >>> ATAN_GUARD;
    if (z_rounded < 0) begin
      first_quadrant = '0;
    end else if (z_rounded > QUARTER) begin
      first_quadrant = ANGLE_BITS'(QUARTER);
    end else begin
      first_quadrant = ANGLE_BITS'(z_rounded);
    end

    case ({x_is_negative, y_is_negative})
      2'b00:   return first_quadrant;
      2'b10:   return ANGLE_BITS'(HALF) - first_quadrant;
      2'b11:   return ANGLE_BITS'(HALF) + first_quadrant;
      default: return '0 - first_quadrant;
    endcase
  endfunction

  // y starts as a magnitude, so the first iteration always adds its step.
  always_comb begin
    z_early = ANGLE_WIDTH'(cpe_trig_pkg::atan_step(0));
    for (int i = 1; i < SPLIT_STEP; i++) begin
      if (backward_mid[i]) begin
        z_early = z_early - ANGLE_WIDTH'(cpe_trig_pkg::atan_step(i));
      end else begin
        z_early = z_early + ANGLE_WIDTH'(cpe_trig_pkg::atan_step(i));
      end
    end
    for (int i = SPLIT_STEP; i < ATAN_STEPS - 1; i++) begin
      if (backward[i]) begin
        z_early = z_early - ANGLE_WIDTH'(cpe_trig_pkg::atan_step(i));
      end else begin
        z_early = z_early + ANGLE_WIDTH'(cpe_trig_pkg::atan_step(i));
      end
    end
  end

  assign angle_forward  = full_circle(z_early + LAST_STEP, x_negative_mid, y_negative_mid);
  assign angle_backward = full_circle(z_early - LAST_STEP, x_negative_mid, y_negative_mid);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (zero_mid) begin
      angle <= '0;
    end else if (backward[ATAN_STEPS-1]) begin
      angle <= angle_backward;
    end else begin
      angle <= angle_forward;
    end
  end

endmodule
