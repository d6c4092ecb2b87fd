// Phase steps on a group of eight lanes, timed from the input register to the derotator's phase.
`timescale 1ns/1ps

module latency_tb;
  import cpe_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam int  STEPS = 4;
  localparam int  STEP_SIZE = 20;             // phase-word steps, inside the unwrap's reach
  localparam int  STEP_SPACING = 96;          // root cycles between steps
  localparam int  RESPONSE_WAIT = 64;         // root cycles after a step before giving up

  // CLOCKS AND RESETS
  logic clk_root = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_root_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(0.888889 / 2.0) clk_root = ~clk_root;

  initial begin
    #1.3;
    clk_fabric = 1'b1;
    forever #2.0 clk_fabric = ~clk_fabric;
  end

  // PORTS
  logic [LANES*WORD_BITS-1:0]   rx_symbols = '0;
  logic [LANES*2*TONE_BITS-1:0] rx_tone = '0;
  logic [LANES-1:0]             rx_valid = '0;
  logic [LANES*DEC_BITS-1:0]    dec_bits;
  logic [LANES*WORD_BITS-1:0]   fec_symbols;
  logic [LANES-1:0]             fec_valid;
  logic                         ahb_hsel = 1'b0;
  logic [31:0]                  ahb_haddr = '0;
  logic [1:0]                   ahb_htrans = '0;
  logic                         ahb_hwrite = 1'b0;
  logic [31:0]                  ahb_hwdata = '0;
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
    .rx_pilot      ('0),
    .dec_bits      (dec_bits),
    .fec_symbols   (fec_symbols),
    .fec_valid     (fec_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // PROBES
  logic [LANES-1:0][PHASE_BITS-1:0] lane_phase;
  logic [LANES-1:0][WORD_BITS-1:0]  lane_word;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign lane_phase[l] = dut.u_lane[l].phase_in;
    assign lane_word[l]  = dut.u_lane[l].word_in;
  end

  wire [2*PHASE_BITS-1:0] lane_pair     = dut.u_lane[0].est_phase;
  wire [STATE_BITS-1:0]   group_state   = dut.u_tracker.state_q[0];
  wire [1:0]              sync_phase    = dut.sync_phase;
  wire [LANES-1:0]        settled       = dut.u_tracker.lane_settled;

  // SYMBOLS
  // Every word holds the same symbols, one of each quadrant per polarization, so the estimate
  // is steady between steps.
  int carrier = 10;                           // phase-word steps of 2 pi / 256

  function automatic logic [7:0] level(real value);
    int rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    return 8'(rounded > 127 ? 127 : (rounded < -127 ? -127 : rounded));
  endfunction

  function automatic logic [WORD_BITS-1:0] word_at(int phase);
    logic [WORD_BITS-1:0] word;
    for (int k = 0; k < SYMBOLS; k++) begin
      real angle = 2.0 * PI * phase / 256.0 + PI / 4.0 + (k % 4) * PI / 2.0;
      word[16*k +: 8]     = level(80.0 * $cos(angle));
      word[16*k + 8 +: 8] = level(80.0 * $sin(angle));
    end
    return word;
  endfunction

  function automatic logic [2*TONE_BITS-1:0] tone_at(int phase);
    real angle = 2.0 * PI * phase / 256.0;
    int  i_part = $rtoi(400.0 * $cos(angle) + 512.5) - 512;
    int  q_part = $rtoi(400.0 * $sin(angle) + 512.5) - 512;
    return {10'(q_part), 10'(i_part)};
  endfunction

  // Inputs change just after the falling edge, so a word is taken at the next rising edge.
  int edge_count = 0;

  always @(posedge clk_root) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk_root) begin
    #0.1;
    rx_symbols <= {LANES{word_at(carrier)}};
    rx_tone    <= {LANES{tone_at(carrier)}};
  end

  // AHB WRITES
  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    @(negedge clk_fabric);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    if (ahb_hresp) begin
      $display("LATENCY error AHB write of %h to %h got ERROR", data, address);
      $finish;
    end
  endtask

  // STATUS is read until COMMIT_BUSY is clear: after a reset of both sides the register file
  // holds COMMIT_BUSY for eight fabric cycles, and a commit then gets ERROR (interface
  // specification, Commit).
  task automatic wait_commit_idle();
    logic [31:0] status;
    do begin
      @(negedge clk_fabric);
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = 32'h008;
      ahb_hwrite = 1'b0;
      do @(posedge clk_fabric); while (!ahb_hreadyout);
      @(negedge clk_fabric);
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      do @(posedge clk_fabric); while (!ahb_hreadyout);
      status = ahb_hrdata;
    end while (status[0]);
  endtask

  // STEPS
  int step_edge;
  int last_word_edge;
  int response_edge [LANES];
  int pair_edge;
  int capture_edge;
  int update_edge;
  logic [LANES-1:0][PHASE_BITS-1:0] phase_before;
  logic [2*PHASE_BITS-1:0]          pair_before;
  logic [STATE_BITS-1:0]            state_before;

  initial begin
    repeat (16) @(posedge clk_root);
    #0.1 rst_root_n = 1'b1;
    @(posedge clk_fabric);
    @(posedge clk_fabric);
    #0.1 rst_fabric_n = 1'b1;

    // All lanes in group 0, the state gain at one, then commit.
    rx_valid = '1;
    ahb_write(32'h010, 32'h8888_8888);
    ahb_write(32'h014, 32'h0000_0680);
    wait_commit_idle();
    ahb_write(32'h004, 32'h0000_0001);

    fork
      begin
        wait (settled == '1);
      end
      begin
        repeat (2000) @(posedge clk_root);
        $display("LATENCY error lanes not settled by root edge %0d", edge_count);
        $finish;
      end
    join_any
    disable fork;
    repeat (STEP_SPACING) @(posedge clk_root);

    for (int step = 0; step < STEPS; step++) begin
      automatic int offset = step;
      // Wait for the falling edge before the word that takes the pair position 'offset'; a pair
      // starts with the word taken at an edge after which the root counter is 2.
      do @(negedge clk_root); while (((sync_phase + 1) & 2'd3) != 2'((2 + offset) & 3));
      phase_before = lane_phase;
      pair_before  = lane_pair;
      state_before = group_state;
      carrier      = carrier + STEP_SIZE;
      step_edge    = edge_count + 1;
      for (int l = 0; l < LANES; l++) response_edge[l] = -1;
      pair_edge    = -1;
      capture_edge = -1;
      update_edge  = -1;

      @(negedge clk_root);
      if (lane_word[0] != word_at(carrier)) begin
        $display("LATENCY error the input register does not hold the stepped word at edge %0d",
                 step_edge);
        $finish;
      end
      last_word_edge = sync_phase[0] ? step_edge : step_edge + 1;

      repeat (RESPONSE_WAIT) begin
        for (int l = 0; l < LANES; l++) begin
          if (response_edge[l] < 0 && lane_phase[l] != phase_before[l]) begin
            response_edge[l] = edge_count;
          end
        end
        // The tracker takes a pair at the first quarter edge after the lane loads it.
        if (pair_edge < 0 && lane_pair != pair_before) pair_edge = edge_count;
        else if (pair_edge >= 0 && capture_edge < 0 && sync_phase == 2'd0) begin
          capture_edge = edge_count;
        end
        if (update_edge < 0 && group_state != state_before) update_edge = edge_count;
        @(negedge clk_root);
      end

      for (int l = 0; l < LANES; l++) begin
        $write("LATENCY step=%0d offset=%0d lane=%0d ", step, offset, l);
        $display("first_word_edge=%0d last_word_edge=%0d response_edge=%0d", step_edge,
                 last_word_edge, response_edge[l]);
      end
      $display("TRACKER step=%0d pair_edge=%0d capture_edge=%0d update_edge=%0d", step, pair_edge,
               capture_edge, update_edge);
      repeat (STEP_SPACING - RESPONSE_WAIT) @(posedge clk_root);
    end
    $display("LATENCY done steps=%0d", STEPS);
    $finish;
  end

endmodule
