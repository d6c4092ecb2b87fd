// Shift mode on a placed netlist: a pseudo-random stream into every chain, each output recorded.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional resets are held, so only the scan path moves.
`ifdef SCAN_TOP
  cpe_top dut (
    .clk_root     (shift_clk),
    .clk_fabric   (shift_clk),
    .rst_root_n   (1'b0),
    .rst_fabric_n (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  cpe_lane dut (
    .clk_root  (shift_clk),
    .clk_half  (shift_clk),
    .rst_n     (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int cycles = 256;
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // One 32-bit Galois LFSR for each chain, from its own seed.
  logic [31:0] lfsr [CHAINS];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES) begin
      $display("SCAN error %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
    end

    // Each bit is driven after a falling edge and taken at the next rising edge. The outputs
    // are read late in the low phase, as a tester strobes them, because a chain that ends in
    // a lockup latch passes its last bit on only when the clock falls.
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = lfsr[c][0];
        lfsr[c]    = lfsr[c][0] ? (lfsr[c] >> 1) ^ 32'hA3000000 : lfsr[c] >> 1;
      end
      driven[k] = scan_in;
      #2.5 shift_clk = 1'b1;
      #2.5 shift_clk = 1'b0;
      #2.0 seen[k] = scan_out;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $write("SCAN chain=%0d in=", c);
      for (int k = 0; k < cycles; k++) $write("%b", driven[k][c]);
      $write(" out=");
      for (int k = 0; k < cycles; k++) $write("%b", seen[k][c]);
      $write("\n");
    end
    $display("SCAN done chains=%0d cycles=%0d", CHAINS, cycles);
    $finish;
  end

endmodule
