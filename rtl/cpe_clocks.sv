// Root reset synchronizer, root phase counter and the half- and quarter-rate clocks.
module cpe_clocks
  import cpe_pkg::*;
(
  input  logic                  clk_root,
  input  logic                  rst_root_n,
  input  logic                  test_mode,
  output logic                  clk_half,
  output logic                  clk_quarter,
  output logic                  root_rst_n,     // synchronous reset of the top's root flops
  output logic [1:0]            sync_phase,
  output logic [STAMP_BITS-1:0] quarter_count   // quarter edges since the root reset
);

  logic [1:0] phase;
  logic       half_enable;
  logic       quarter_enable;

  // RESET SYNCHRONIZER
  cpe_sync u_reset_sync (
    .clk      (clk_root),
    .async_in (rst_root_n),
    .sync_out (root_rst_n)
  );

  // ROOT PHASE
  always_ff @(posedge clk_root) begin
    if (!root_rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign sync_phase = phase;

  // DIVIDER GATES
  // The enables look one edge ahead: an odd phase now gives an even phase after
  // the next edge. Both gates stay open in reset so every divided flop sees edges.
  assign half_enable    = phase[0] | ~root_rst_n;
  assign quarter_enable = (phase == 2'd3) | ~root_rst_n;

  cpe_clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (half_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_half)
  );

  cpe_clock_gate u_quarter_gate (
    .clk         (clk_root),
    .enable      (quarter_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_quarter)
  );

  // QUARTER COUNT
  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      quarter_count <= '0;
    end else begin
      quarter_count <= quarter_count + 1'b1;
    end
  end

endmodule
