// The RTL and one mutant side by side under the name cpe_top, so that tb/cpe_tb.sv drives both.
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

  timeunit 1ns;
  timeprecision 1ps;

  // Ports are read after each edge, clear of the bench's input changes: root inputs change on
  // the falling edge, AHB inputs 0.25 ns after a fabric edge.
  localparam real ROOT_SAMPLE   = 0.2;
  localparam real FABRIC_SAMPLE = 3.5;
  localparam int  REPORT_LINES  = 12;

  // MUTANT PORTS
  logic [LANES*DEC_BITS-1:0]  mutant_dec_bits;
  logic [LANES*WORD_BITS-1:0] mutant_fec_symbols;
  logic [LANES-1:0]           mutant_fec_valid;
  logic [31:0]                mutant_hrdata;
  logic                       mutant_hreadyout;
  logic                       mutant_hresp;
  logic [LANES:0]             mutant_scan_out;

  // TEST PINS
  // The bench holds test_mode low, so +test_mode=1 raises it here for both copies alike.
  int   test_mode_forced;
  logic copy_test_mode;

  initial begin
    if (!$value$plusargs("test_mode=%d", test_mode_forced)) test_mode_forced = 0;
    $display("COMPARE mode test_mode=%0d", test_mode_forced);
  end

  assign copy_test_mode = test_mode || (test_mode_forced != 0);

  cpe_top_ref u_ref (
    .*,
    .test_mode (copy_test_mode)
  );

  cpe_top_mut u_mut (
    .clk_root      (clk_root),
    .clk_fabric    (clk_fabric),
    .rst_root_n    (rst_root_n),
    .rst_fabric_n  (rst_fabric_n),
    .rx_symbols    (rx_symbols),
    .rx_tone       (rx_tone),
    .rx_valid      (rx_valid),
    .rx_pilot      (rx_pilot),
    .dec_bits      (mutant_dec_bits),
    .fec_symbols   (mutant_fec_symbols),
    .fec_valid     (mutant_fec_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (mutant_hrdata),
    .ahb_hreadyout (mutant_hreadyout),
    .ahb_hresp     (mutant_hresp),
    .test_mode     (copy_test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  // COUNTS
  int    root_edge      = -1;
  int    root_samples   = 0;
  int    fabric_samples = 0;
  int    top_samples    = 0;          // samples in which a port of cpe_top differs
  int    lane_samples   = 0;          // samples in which a lane port differs
  int    valid_samples  = 0;
  int    probe_samples  = 0;
  int    probe_first    = -1;
  int    reported       = 0;
  int    top_first      = -1;
  int    lane_first     = -1;
  string top_port       = "-";
  string lane_port      = "-";
  bit    top_seen;
  bit    lane_seen;

  function automatic void differ(string domain, bit lane_group, string port, logic [1023:0] ref_value,
                                 logic [1023:0] mutant_value);
    if (lane_group) begin
      lane_seen = 1'b1;
      if (lane_first < 0) begin
        lane_first = root_edge;
        lane_port  = port;
      end
    end else begin
      top_seen = 1'b1;
      if (top_first < 0) begin
        top_first = root_edge;
        top_port  = port;
      end
    end
    if (reported < REPORT_LINES) begin
      reported++;
      $display("COMPARE diff domain=%s cycle=%0d port=%s ref=%0h mutant=%0h", domain, root_edge, port,
               ref_value, mutant_value);
    end
  endfunction

  // Top ports by bit range, lane ports by instance.
  function automatic string slice_name(bit lane_group, string name, int width, int lane);
    if (lane_group) return $sformatf("u_lane[%0d].%s", lane, name);
    if (width == 1) return $sformatf("%s[%0d]", name, lane);
    return $sformatf("%s[%0d:%0d]", name, width * (lane + 1) - 1, width * lane);
  endfunction

  // One port as a whole, or one slice a lane.
  `define CPE_PORT(LANE_GROUP, NAME, REF, MUTANT) \
    if ((REF) !== (MUTANT)) differ(domain, LANE_GROUP, NAME, 1024'(REF), 1024'(MUTANT));

  `define CPE_LANES(LANE_GROUP, NAME, WIDTH, REF, MUTANT) \
    for (int lane = 0; lane < LANES; lane++) begin \
      if ((REF[(WIDTH)*lane +: (WIDTH)]) !== (MUTANT[(WIDTH)*lane +: (WIDTH)])) begin \
        differ(domain, LANE_GROUP, slice_name(LANE_GROUP, NAME, WIDTH, lane), \
               1024'(REF[(WIDTH)*lane +: (WIDTH)]), \
               1024'(MUTANT[(WIDTH)*lane +: (WIDTH)])); \
      end \
    end

  // PORT COMPARISON
  // The lane group is every lane's output ports, read on the top's nets that they drive.
  function automatic void compare(string domain);
    top_seen  = 1'b0;
    lane_seen = 1'b0;

    `CPE_LANES(1'b0, "dec_bits", DEC_BITS, dec_bits, mutant_dec_bits)
    `CPE_LANES(1'b0, "fec_symbols", WORD_BITS, fec_symbols, mutant_fec_symbols)
    `CPE_LANES(1'b0, "fec_valid", 1, fec_valid, mutant_fec_valid)
    `CPE_PORT(1'b0, "ahb_hrdata", ahb_hrdata, mutant_hrdata)
    `CPE_PORT(1'b0, "ahb_hreadyout", ahb_hreadyout, mutant_hreadyout)
    `CPE_PORT(1'b0, "ahb_hresp", ahb_hresp, mutant_hresp)
    `CPE_PORT(1'b0, "scan_out", scan_out, mutant_scan_out)

    `CPE_LANES(1'b1, "soft_symbols", WORD_BITS, u_ref.soft_symbols, u_mut.soft_symbols)
    `CPE_LANES(1'b1, "soft_valid", 1, u_ref.soft_valid, u_mut.soft_valid)
    `CPE_LANES(1'b1, "soft_pilot", 1, u_ref.soft_pilot, u_mut.soft_pilot)
    `CPE_LANES(1'b1, "soft_tag", 2, u_ref.soft_tag, u_mut.soft_tag)
    `CPE_LANES(1'b1, "est_phase", 2 * PHASE_BITS, u_ref.est_phase, u_mut.est_phase)
    `CPE_LANES(1'b1, "est_valid", 1, u_ref.est_valid, u_mut.est_valid)
    `CPE_LANES(1'b1, "scan_out", 4, u_ref.lane_scan_out, u_mut.lane_scan_out)

    top_samples  += top_seen;
    lane_samples += lane_seen;
  endfunction

  `undef CPE_PORT
  `undef CPE_LANES

  // SAMPLING
  always @(posedge clk_root) begin
    root_edge++;
    #(ROOT_SAMPLE);
    root_samples++;
    valid_samples += (fec_valid != '0);
    compare("root");
`ifdef CPE_PROBE
    if (`CPE_PROBE) begin
      probe_samples++;
      if (probe_first < 0) probe_first = root_edge;
      if (probe_samples <= REPORT_LINES) $display("COMPARE probe cycle=%0d", root_edge);
    end
`endif
  end

  always @(posedge clk_fabric) begin
    #(FABRIC_SAMPLE);
    fabric_samples++;
    compare("fabric");
  end

  // MUTATED LANES
`ifdef CPE_LANE_PORT
  logic [LANES-1:0] lane_switch;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_switch
    assign lane_switch[lane] = u_mut.u_lane[lane].mutant_on;
  end

  initial begin
    #(ROOT_SAMPLE);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("COMPARE lane=%0d mutant_on=%b", lane, lane_switch[lane]);
    end
  end
`endif

  final begin
    $display("COMPARE summary root=%0d fabric=%0d top=%0d lane=%0d probe=%0d probe_first=%0d valid=%0d",
             root_samples, fabric_samples, top_samples, lane_samples, probe_samples, probe_first,
             valid_samples);
    $display("COMPARE first group=top cycle=%0d port=%s", top_first, top_port);
    $display("COMPARE first group=lane cycle=%0d port=%s", lane_first, lane_port);
  end

endmodule
