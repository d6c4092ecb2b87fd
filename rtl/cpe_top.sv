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

endmodule
