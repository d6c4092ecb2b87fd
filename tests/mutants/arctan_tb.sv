// Block arctangent at one x magnitude with either x sign, over every y magnitude and y sign.
module arctan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpe_pkg::*;

  localparam int INPUTS  = 2 ** NORM_BITS;
  localparam int LATENCY = 3;                   // input, middle and output registers
  localparam int REPORT_LINES = 8;

  logic                  clk;
  logic [NORM_BITS-1:0]  x_magnitude;
  logic [NORM_BITS-1:0]  y_magnitude;
  logic                  y_negative;
  logic [ANGLE_BITS-1:0] angle_positive;
  logic [ANGLE_BITS-1:0] angle_negative;

  cpe_arctan #(
    .INPUT_BITS (NORM_BITS)
  ) u_x_positive (
    .clk         (clk),
    .x_magnitude (x_magnitude),
    .y_magnitude (y_magnitude),
    .x_negative  (1'b0),
    .y_negative  (y_negative),
    .angle       (angle_positive)
  );

  cpe_arctan #(
    .INPUT_BITS (NORM_BITS)
  ) u_x_negative (
    .clk         (clk),
    .x_magnitude (x_magnitude),
    .y_magnitude (y_magnitude),
    .x_negative  (1'b1),
    .y_negative  (y_negative),
    .angle       (angle_negative)
  );

  int x;
  int checked;
  int differing;

  // Inputs change on the falling edge, and the angle of step k is out after edge k+LATENCY-1.
  initial begin
    if (!$value$plusargs("x=%d", x)) x = 0;
    clk         = 1'b0;
    x_magnitude = NORM_BITS'(x);
    y_magnitude = '0;
    y_negative  = 1'b0;
    checked     = 0;
    differing   = 0;

    for (int step = 0; step < 2 * INPUTS + LATENCY - 1; step++) begin
      y_negative  = step >= INPUTS;
      y_magnitude = NORM_BITS'(step);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (step >= LATENCY - 1) begin
        int index = step - (LATENCY - 1);
        checked++;
        if (angle_positive !== angle_negative) begin
          differing++;
          if (differing <= REPORT_LINES) begin
            $display("ARCTAN differ x=%0d y=%0d y_negative=%0d angles=%0d,%0d", x, index % INPUTS,
                     index >= INPUTS, angle_positive, angle_negative);
          end
        end
      end
    end
    $display("ARCTAN summary x=%0d checked=%0d differing=%0d", x, checked, differing);
    $finish;
  end

endmodule
