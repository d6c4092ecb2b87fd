// Four-state power-up of cpe_top with no lane assigned, watching for unknown control values.
`timescale 1ns/1ps

module reset_x_tb;
  import cpe_pkg::*;

  // CLOCKS AND RESETS
  logic clk_root = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_root_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // PORTS
  logic [LANES*WORD_BITS-1:0]   rx_symbols = '0;
  logic [LANES*2*TONE_BITS-1:0] rx_tone = '0;
  logic [LANES-1:0]             rx_valid = '0;
  logic [LANES-1:0]             rx_pilot = '0;
  logic [LANES*DEC_BITS-1:0]    dec_bits;
  logic [LANES*WORD_BITS-1:0]   fec_symbols;
  logic [LANES-1:0]             fec_valid;
  logic [31:0]                  ahb_hrdata;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic [LANES:0]               scan_out;

  cpe_top dut (
    .clk_root      (clk_root),
    .clk_fabric    (clk_fabric),
    .rst_root_n    (rst_root_n),
    .rst_fabric_n  (rst_fabric_n),
    .rx_symbols    (rx_symbols),
    .rx_tone       (rx_tone),
    .rx_valid      (rx_valid),
    .rx_pilot      (rx_pilot),
    .dec_bits      (dec_bits),
    .fec_symbols   (fec_symbols),
    .fec_valid     (fec_valid),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // SETTINGS
  // Resets are counted in edges of their own clock from power-up, and the check starts at
  // a root edge and runs to the last one.
  real period_ns = 0.888889;
  int  root_reset_edges = 16;
  int  fabric_reset_edges = 2;
  int  check_from = 8;
  int  last_edge = 400;
  int  report_limit = 20;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("root_reset=%d", root_reset_edges));
    void'($value$plusargs("fabric_reset=%d", fabric_reset_edges));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("last_edge=%d", last_edge));
    if (root_reset_edges == 0) begin
      rst_root_n = 1'b1;
    end
    if (fabric_reset_edges == 0) begin
      rst_fabric_n = 1'b1;
    end
  end

  always #(period_ns / 2.0) clk_root = ~clk_root;

  // The fabric clock rises 1.3 ns after the root, as in the project testbench.
  initial begin
    #1.3;
    clk_fabric = 1'b1;
    forever #2.0 clk_fabric = ~clk_fabric;
  end

  // Each reset is released just after the edge that ends it.
  int root_edge = 0;
  int fabric_edge = 0;

  always @(posedge clk_root) begin
    root_edge <= root_edge + 1;
    if (root_edge + 1 == root_reset_edges) begin
      #0.1 rst_root_n = 1'b1;
    end
  end

  always @(posedge clk_fabric) begin
    fabric_edge <= fabric_edge + 1;
    if (fabric_edge + 1 == fabric_reset_edges) begin
      #0.1 rst_fabric_n = 1'b1;
    end
  end

  // WATCHED SIGNALS
  // Gate enables and lane valids are reached by name, one lane at a time.
  logic [LANES-1:0] lane_root_enable;
  logic [LANES-1:0] lane_half_enable;
  logic [LANES-1:0] corrector_enable;
  logic [LANES-1:0] lane_est_valid;
  logic [LANES-1:0] lane_soft_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_watch
    assign lane_root_enable[l] = dut.u_lane[l].u_root_gate.enable;
    assign lane_half_enable[l] = dut.u_lane[l].u_half_gate.enable;
    assign corrector_enable[l] = dut.u_slip_correct[l].u_slip_correct.u_gate.enable;
    assign lane_est_valid[l]   = dut.u_lane[l].est_valid;
    assign lane_soft_valid[l]  = dut.u_lane[l].soft_valid;
  end

  int unknown_samples = 0;
  int last_unknown_edge = -1;
  int reports = 0;

  // Narrow values are zero-extended on the way in.
  task automatic watch(string name, logic [1023:0] value);
    if ($isunknown(value)) begin
      last_unknown_edge = root_edge;
      if (root_edge >= check_from) begin
        unknown_samples++;
        if (reports < report_limit) begin
          $display("RESET_X unknown edge=%0d signal=%s value=%0h", root_edge, name, value);
          reports++;
        end
      end
    end
  endtask

  // Values are sampled just before each root edge.
  always @(negedge clk_root) begin
    #(period_ns / 4.0);
    watch("fec_valid", fec_valid);
    watch("fec_symbols", fec_symbols);
    watch("dec_bits", dec_bits);
    watch("ahb_hreadyout", ahb_hreadyout);
    watch("ahb_hresp", ahb_hresp);
    watch("ahb_hrdata", ahb_hrdata);
    watch("u_clocks.u_half_gate.enable", dut.u_clocks.u_half_gate.enable);
    watch("u_clocks.u_quarter_gate.enable", dut.u_clocks.u_quarter_gate.enable);
    watch("u_lane[*].u_root_gate.enable", lane_root_enable);
    watch("u_lane[*].u_half_gate.enable", lane_half_enable);
    watch("u_slip_correct[*].u_gate.enable", corrector_enable);
    watch("u_lane[*].est_valid", lane_est_valid);
    watch("u_lane[*].soft_valid", lane_soft_valid);
    if (root_edge == last_edge) begin
      $write("RESET_X summary unknown=%0d last_unknown_edge=%0d ", unknown_samples,
             last_unknown_edge);
      $display("check_from=%0d last_edge=%0d root_reset=%0d fabric_reset=%0d", check_from,
               last_edge, root_reset_edges, fabric_reset_edges);
      $finish;
    end
  end

endmodule
