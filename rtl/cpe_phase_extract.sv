// Block phase, unwrap and tone seed on the half clock, with the pair's two phases held for the tracker.
module cpe_phase_extract
  import cpe_pkg::*;
#(
  parameter int BLOCK_RE_BITS = 4 * TRUNC_BITS + 3,
  parameter int BLOCK_IM_BITS = 4 * TRUNC_BITS - 1
)
(
  input  logic                            clk,
  input  logic                            reset,

  // BLOCK FROM THE ROOT CLOCK, STABLE FOR TWO ROOT CYCLES
  input  logic signed [BLOCK_RE_BITS-1:0] block_sum_re,
  input  logic signed [BLOCK_IM_BITS-1:0] block_sum_im,     // S.im divided by eight
  input  logic                            block_valid,
  input  logic                            block_second,
  input  logic        [TONE_BITS-1:0]     tone_x,
  input  logic        [TONE_BITS-1:0]     tone_y,
  input  logic                            tone_x_negative,
  input  logic                            tone_y_negative,

  // PAIR
  output logic        [2*PHASE_BITS-1:0]  est_phase,
  output logic                            est_valid
);

  // MAGNITUDE AND NORMALIZATION
  // This logic sits on the root to half crossing, which is timed as one root cycle.
  // The arctangent takes x = -S.re and y = -S.im, so a positive sum is a negative x.
  localparam int SHIFT_WIDTH = $clog2(BLOCK_RE_BITS - NORM_BITS + 1);

  logic [BLOCK_RE_BITS-1:0] magnitude_re;
  logic [BLOCK_RE_BITS-1:0] magnitude_im;
  logic [BLOCK_RE_BITS-1:0] magnitude_either;
  logic [SHIFT_WIDTH-1:0]   shift;
  logic [NORM_BITS-1:0]     block_x;
  logic [NORM_BITS-1:0]     block_y;
  logic                     block_x_negative;
  logic                     block_y_negative;

  assign magnitude_re = block_sum_re[BLOCK_RE_BITS-1] ? BLOCK_RE_BITS'(-block_sum_re)
                                                      : BLOCK_RE_BITS'(block_sum_re);
  assign magnitude_im = {block_sum_im[BLOCK_IM_BITS-1] ? (BLOCK_RE_BITS-3)'(-block_sum_im)
                                                       : (BLOCK_RE_BITS-3)'(block_sum_im), 3'b000};
  assign magnitude_either = magnitude_re | magnitude_im;

  always_comb begin
    shift = '0;
    for (int bit_index = NORM_BITS; bit_index < BLOCK_RE_BITS; bit_index++) begin
      if (magnitude_either[bit_index]) begin
        shift = SHIFT_WIDTH'(bit_index - NORM_BITS + 1);
      end
    end
  end

  assign block_x          = NORM_BITS'(magnitude_re >> shift);
  assign block_y          = NORM_BITS'(magnitude_im >> shift);
  assign block_x_negative = !block_sum_re[BLOCK_RE_BITS-1] && (block_sum_re != '0);
  assign block_y_negative = !block_sum_im[BLOCK_IM_BITS-1] && (block_sum_im != '0);

  // BLOCK ARCTANGENT
  logic [ANGLE_BITS-1:0] block_angle;
  logic [2:0]            valid_step;
  logic [2:0]            second_step;

  cpe_arctan #(
    .INPUT_BITS (NORM_BITS)
  ) u_block_arctan (
    .clk         (clk),
    .x_magnitude (block_x),
    .y_magnitude (block_y),
    .x_negative  (block_x_negative),
    .y_negative  (block_y_negative),
    .angle       (block_angle)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_step  <= '0;
      second_step <= '0;
    end else begin
      valid_step  <= {valid_step[1:0], block_valid};
      second_step <= {second_step[1:0], block_second};
    end
  end

  // TONE ARCTANGENT
  // The tone reaches this clock three half cycles ahead of its block sum, and its angle waits for it.
  logic [ANGLE_BITS-1:0] tone_angle;
  logic [ANGLE_BITS-1:0] tone_angle_delay [3];

  cpe_arctan #(
    .INPUT_BITS (TONE_BITS)
  ) u_tone_arctan (
    .clk         (clk),
    .x_magnitude (tone_x),
    .y_magnitude (tone_y),
    .x_negative  (tone_x_negative),
    .y_negative  (tone_y_negative),
    .angle       (tone_angle)
  );

  always_ff @(posedge clk) begin
    tone_angle_delay[0] <= tone_angle;
    tone_angle_delay[1] <= tone_angle_delay[0];
    tone_angle_delay[2] <= tone_angle_delay[1];
  end

  // UNWRAP AND SEED
  logic [PHASE_BITS-1:0]        unwrapped;
  logic                         seeded;
  logic                         first_block_valid;
  logic [PHASE_BITS-1:0]        block_phase;
  logic [PHASE_BITS-1:0]        tone_phase;
  logic [1:0]                   seed_quadrant;
  logic [PHASE_BITS-1:0]        seed_phase;
  logic signed [ANGLE_BITS-1:0] step;
  logic [PHASE_BITS-1:0]        step_phase;
  logic [PHASE_BITS-1:0]        unwrapped_next;

  assign block_phase   = PHASE_BITS'(signed'(block_angle));
  assign tone_phase    = {tone_angle_delay[2], 2'b00};
  assign seed_quadrant = 2'((tone_phase - block_phase + PHASE_BITS'(2 ** (ANGLE_BITS - 1))) >> ANGLE_BITS);
  assign seed_phase    = block_phase + {seed_quadrant, ANGLE_BITS'(0)};

  assign step       = block_angle - unwrapped[ANGLE_BITS-1:0];
  assign step_phase = unwrapped + PHASE_BITS'(step);

  always_comb begin
    if (!valid_step[2]) begin
      unwrapped_next = unwrapped;
    end else if (seeded) begin
      unwrapped_next = step_phase;
    end else begin
      unwrapped_next = seed_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unwrapped <= '0;
      seeded    <= 1'b0;
    end else begin
      unwrapped <= unwrapped_next;
      if (valid_step[2]) begin
        seeded <= 1'b1;
      end
    end
  end

  // PAIR OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      first_block_valid <= 1'b0;
      est_phase         <= '0;
      est_valid         <= 1'b0;
    end else if (second_step[2]) begin
      est_phase <= {unwrapped_next, unwrapped};
      est_valid <= first_block_valid && valid_step[2];
    end else begin
      first_block_valid <= valid_step[2];
    end
  end

endmodule
