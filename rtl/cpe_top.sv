// Carrier phase recovery for eight subcarriers: lanes, tracker, slip correction and registers.
module cpe_top
  import cpe_pkg::*;
(
  input  logic                          clk_root,
  input  logic                          clk_fabric,
  input  logic                          rst_root_n,
  input  logic                          rst_fabric_n,

  // WEST
  input  logic [LANES*WORD_BITS-1:0]    rx_symbols,
  input  logic [LANES*2*TONE_BITS-1:0]  rx_tone,
  input  logic [LANES-1:0]              rx_valid,
  input  logic [LANES-1:0]              rx_pilot,
  output logic [LANES*DEC_BITS-1:0]     dec_bits,

  // EAST
  output logic [LANES*WORD_BITS-1:0]    fec_symbols,
  output logic [LANES-1:0]              fec_valid,

  // NORTH
  input  logic                          ahb_hsel,
  input  logic [31:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,

  // TEST
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [LANES:0]                scan_in,
  output logic [LANES:0]                scan_out
);

  // CLOCKS AND RESET
  logic                               clk_half;
  logic                               clk_quarter;
  logic                               root_rst_n;
  logic [1:0]                         sync_phase;
  logic [STAMP_BITS-1:0]              quarter_count;
  logic [LANES-1:0]                   lane_rst_n;

  // ACTIVE CONFIGURATION
  logic [LANES-1:0]                   cfg_assigned;
  logic [LANES*3-1:0]                 cfg_group;
  logic [LANES*3-1:0]                 cfg_group_next;
  logic [GAIN_BITS-1:0]               cfg_gain;
  logic [SHIFT_BITS-1:0]              cfg_shift;
  logic [3:0]                         cfg_pilot;

  // LANE EAST SIDE
  logic [LANES*WORD_BITS-1:0]         soft_symbols;
  logic [LANES-1:0]                   soft_valid;
  logic [LANES-1:0]                   soft_pilot;
  logic [LANES*2-1:0]                 soft_tag;
  logic [LANES*2*PHASE_BITS-1:0]      est_phase;
  logic [LANES-1:0]                   est_valid;
  logic [LANES-1:0][PHASE_BITS-1:0]   grp_phase;
  logic [LANES-1:0][1:0]              grp_tag;
  logic [4*LANES-1:0]                 lane_scan_in;
  logic [4*LANES-1:0]                 lane_scan_out;

  // TRACKER AND DETECTOR
  logic [LANES*STATE_BITS-1:0]        lane_reference;
  logic [LANES*2-1:0]                 lane_tag;
  logic [LANES-1:0]                   lane_settled;
  logic [LANES*2-1:0]                 decision;
  logic [LANES-1:0]                   pilot_pending;
  logic [LANES*4*SYM_BITS-1:0]        pilot_symbols;
  logic [LANES*2-1:0]                 pilot_tag;
  logic                               snapshot_take;
  logic [2:0]                         snapshot_lane;
  logic                               snapshot_clear;
  logic [SLIP_COUNT_BITS-1:0]         snapshot_count;

  cpe_clocks u_clocks (
    .clk_root      (clk_root),
    .rst_root_n    (rst_root_n),
    .test_mode     (test_mode),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .root_rst_n    (root_rst_n),
    .sync_phase    (sync_phase),
    .quarter_count (quarter_count)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // Each lane has its own copy of the root reset, one edge behind the top.
    always_ff @(posedge clk_root) begin
      lane_rst_n[l] <= root_rst_n;
    end

    // Phase retiming from the tracker to the lane, already rounded to the phase word.
    always_ff @(posedge clk_root) begin
      grp_phase[l] <= lane_reference[STATE_BITS*l+FRAC_BITS +: PHASE_BITS];
      grp_tag[l]   <= lane_tag[2*l +: 2];
    end
  end

  // Each lane strings its four chains into one top chain. The fabric chain
  // carries only the top's own flops, which are stitched later.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_scan_in[4*l +: 4] = {lane_scan_out[4*l +: 3], scan_in[l]};
      scan_out[l]            = lane_scan_out[4*l+3];
    end
    scan_out[LANES] = 1'b0;
  end

  cpe_lane u_lane [LANES-1:0] (
    .clk_root        (clk_root),
    .clk_half        (clk_half),
    .rst_n           (lane_rst_n),
    .sync_phase      (sync_phase),
    .cfg_lane_enable (cfg_assigned),
    .rx_symbols      (rx_symbols),
    .rx_tone         (rx_tone),
    .rx_valid        (rx_valid),
    .rx_pilot        (rx_pilot),
    .dec_bits        (dec_bits),
    .soft_symbols    (soft_symbols),
    .soft_valid      (soft_valid),
    .soft_pilot      (soft_pilot),
    .soft_tag        (soft_tag),
    .est_phase       (est_phase),
    .est_valid       (est_valid),
    .grp_phase       (grp_phase),
    .grp_tag         (grp_tag),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_in),
    .scan_out        (lane_scan_out)
  );

  // TRACKER
  cpe_tracker u_tracker (
    .clk_quarter    (clk_quarter),
    .root_rst_n     (root_rst_n),
    .cfg_assigned   (cfg_assigned),
    .cfg_group      (cfg_group),
    .cfg_group_next (cfg_group_next),
    .cfg_gain       (cfg_gain),
    .cfg_shift      (cfg_shift),
    .est_phase      (est_phase),
    .est_valid      (est_valid),
    .decision       (decision),
    .lane_settled   (lane_settled),
    .lane_reference (lane_reference),
    .lane_tag       (lane_tag)
  );

  // SLIP DETECTION AND CORRECTION
  cpe_slip_detect u_slip_detect (
    .clk_quarter    (clk_quarter),
    .root_rst_n     (root_rst_n),
    .cfg_pilot      (cfg_pilot),
    .pilot_pending  (pilot_pending),
    .pilot_symbols  (pilot_symbols),
    .pilot_tag      (pilot_tag),
    .decision       (decision),
    .lane_settled   (lane_settled),
    .lane_tag       (lane_tag),
    .snapshot_take  (snapshot_take),
    .snapshot_lane  (snapshot_lane),
    .snapshot_clear (snapshot_clear),
    .snapshot_count (snapshot_count)
  );

  for (genvar l = 0; l < LANES; l++) begin : u_slip_correct
    cpe_slip_correct u_slip_correct (
      .clk_root      (clk_root),
      .root_rst_n    (root_rst_n),
      .sync_phase    (sync_phase),
      .lane_enable   (cfg_assigned[l]),
      .soft_symbols  (soft_symbols[WORD_BITS*l +: WORD_BITS]),
      .soft_valid    (soft_valid[l]),
      .soft_pilot    (soft_pilot[l]),
      .soft_tag      (soft_tag[2*l +: 2]),
      .pilot_pending (pilot_pending[l]),
      .pilot_symbols (pilot_symbols[4*SYM_BITS*l +: 4*SYM_BITS]),
      .pilot_tag     (pilot_tag[2*l +: 2]),
      .decision      (decision[2*l +: 2]),
      .fec_symbols   (fec_symbols[WORD_BITS*l +: WORD_BITS]),
      .fec_valid     (fec_valid[l]),
      .test_mode     (test_mode)
    );
  end

  // REGISTER FILE
  cpe_regfile u_regfile (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[11:0]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk_quarter    (clk_quarter),
    .root_rst_n     (root_rst_n),
    .quarter_count  (quarter_count),
    .cfg_assigned   (cfg_assigned),
    .cfg_group      (cfg_group),
    .cfg_group_next (cfg_group_next),
    .cfg_gain       (cfg_gain),
    .cfg_shift      (cfg_shift),
    .cfg_pilot      (cfg_pilot),
    .snapshot_take  (snapshot_take),
    .snapshot_lane  (snapshot_lane),
    .snapshot_clear (snapshot_clear),
    .snapshot_count (snapshot_count)
  );

endmodule
