// Self-checking testbench for cpe_top, driven by the reference model's vector files.
module cpe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpe_pkg::*;

  // VECTOR WIDTHS
  localparam int CTRL_BITS = 20;
  localparam int TONE_ALL  = LANES * 2 * TONE_BITS;
  localparam int SYM_ALL   = LANES * WORD_BITS;
  localparam int DEC_ALL   = LANES * DEC_BITS;
  localparam int FEC_ALL   = SYM_ALL + LANES;
  localparam int CMD_BITS  = 128;

  // TIMING
  localparam real FABRIC_PERIOD = 4.0;
  localparam real FABRIC_DELAY  = 1.3;    // first fabric edge after the first root edge
  localparam real DRIVE_DELAY   = 0.25;   // AHB inputs change this long after a fabric edge
  localparam real SAMPLE_AHEAD  = 0.25;   // AHB outputs are read this long before a fabric edge

  // LIMITS
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int POLL_READS      = 1000;
  localparam int REPORT_LINES    = 12;

  // AHB COMMANDS
  localparam int OP_END    = 0;
  localparam int OP_WRITE  = 1;
  localparam int OP_READ   = 2;
  localparam int OP_WAIT   = 3;
  localparam int OP_IDLE   = 4;
  localparam int OP_POLL   = 5;
  localparam int OP_SELECT = 6;
  localparam int OP_RESET  = 7;
  localparam int OP_CUT    = 8;

  localparam logic [31:0] STAMP_ADDRESS = 32'h0000_000c;
  localparam logic [2:0]  WORD_SIZE     = 3'd2;

  // DUT PORTS
  logic                            clk_root;
  logic                            clk_fabric;
  logic                            rst_root_n;
  logic                            rst_fabric_n;
  logic [SYM_ALL-1:0]              rx_symbols;
  logic [TONE_ALL-1:0]             rx_tone;
  logic [LANES-1:0]                rx_valid;
  logic [LANES-1:0]                rx_pilot;
  logic [DEC_ALL-1:0]              dec_bits;
  logic [SYM_ALL-1:0]              fec_symbols;
  logic [LANES-1:0]                fec_valid;
  logic                            ahb_hsel;
  logic [31:0]                     ahb_haddr;
  logic [1:0]                      ahb_htrans;
  logic                            ahb_hwrite;
  logic [2:0]                      ahb_hsize;
  logic [2:0]                      ahb_hburst;
  logic [3:0]                      ahb_hprot;
  logic [31:0]                     ahb_hwdata;
  logic                            ahb_hready;
  logic [31:0]                     ahb_hrdata;
  logic                            ahb_hreadyout;
  logic                            ahb_hresp;
  logic                            test_mode;
  logic                            scan_en;
  logic [LANES:0]                  scan_in;
  logic [LANES:0]                  scan_out;

  // The block is the only slave, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_dir;
  real   period_ns;
  real   first_edge;
  int    cycles;
  int    window_first;
  int    window_end;
  int    variants;
  int    variant;

  // VECTORS
  logic [31:0]           meta      [int];
  logic [CTRL_BITS-1:0]  ctrl_line [int];
  logic [TONE_ALL-1:0]   tone_line [int];
  logic [SYM_ALL-1:0]    sym_line  [int];
  logic [0:0]            mask_line [int];
  logic [DEC_ALL-1:0]    exp_dec   [int];
  logic [FEC_ALL-1:0]    exp_fec   [int];
  logic [CMD_BITS-1:0]   command   [int];

  // RECORDED OUTPUTS
  logic [DEC_ALL-1:0]    got_dec [];
  logic [FEC_ALL-1:0]    got_fec [];

  // PROGRESS AND RESULTS
  int  root_cycle;
  bit  root_done;
  bit  master_done;
  int  failures;
  int  mismatches;
  int  compared_cycles;
  int  commands_run;
  int  check_failures;
  bit  finished;

  // AHB MASTER STATE
  typedef struct packed {
    bit          valid;
    bit          write;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [2:0]  size;
    bit          expect_error;
    logic [7:0]  op;
    int          index;
  } transfer_t;

  localparam int POLL_NONE    = 0;
  localparam int POLL_WAITING = 1;
  localparam int POLL_RETRY   = 2;
  localparam int POLL_DONE    = 3;

  transfer_t   address_phase;
  transfer_t   data_phase;
  int          fabric_cycle;
  int          command_index;
  int          idle_left;
  int          reset_left;
  int          cut_delay;
  int          cut_left;
  int          poll_state;
  int          poll_reads;
  int          data_waits;
  bit          error_started;
  bit          leaving_reset;
  logic        seen_hready;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;

  // REPORTING
  function automatic void fail(string message);
    failures++;
    check_failures++;
    if (check_failures > REPORT_LINES || finished) return;
    if (root_done && master_done) begin
      $display("%s", message);
    end else begin
      $display("[%0.3f ns] %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%s: %0d root cycles, %0d compared, %0d mismatches, %0d AHB commands, variant %0d",
             test_name, cycles, compared_cycles, mismatches, commands_run, variant);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  // Report the first line that $readmemh did not fill, which also covers a missing file.
  `define CPE_TB_LOAD(ARRAY, NAME, LINES) \
    begin \
      ARRAY.delete(); \
      $readmemh(case_file(NAME), ARRAY, 0, (LINES) - 1); \
      for (int line = 0; line < (LINES); line++) begin \
        if (!ARRAY.exists(line)) begin \
          fail($sformatf("%s: line %0d of %0d missing", case_file(NAME), line, (LINES))); \
          break; \
        end \
      end \
    end

  // LOADING
  function automatic void load_variant(int number);
    `CPE_TB_LOAD(exp_dec, $sformatf("exp_dec.v%0d.hex", number), cycles)
    `CPE_TB_LOAD(exp_fec, $sformatf("exp_fec.v%0d.hex", number), cycles)
  endfunction

  function automatic void load_case();
    string root;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    case_dir = {root, "/", test_name};

    `CPE_TB_LOAD(meta, "meta.hex", 4)
    if (failures != 0) return;
    cycles       = int'(meta[0]);
    window_first = int'(meta[1]);
    window_end   = int'(meta[2]);
    variants     = int'(meta[3]);
    if (cycles < 4 || window_first > window_end || window_end > cycles || variants < 1) begin
      fail($sformatf("meta.hex: N %0d, window %0d to %0d, %0d variants is not usable",
                     cycles, window_first, window_end, variants));
      return;
    end

    `CPE_TB_LOAD(ctrl_line, "rx_ctrl.hex", cycles)
    `CPE_TB_LOAD(tone_line, "rx_tone.hex", cycles)
    `CPE_TB_LOAD(sym_line, "rx_sym.hex", cycles)
    `CPE_TB_LOAD(mask_line, "exp_mask.hex", cycles)
    for (int number = 0; number < variants; number++) begin
      load_variant(number);
    end

    command.delete();
    $readmemh(case_file("ahb.hex"), command);
    for (int index = 0; ; index++) begin
      if (!command.exists(index)) begin
        fail($sformatf("%s: no end-of-list command in %0d lines", case_file("ahb.hex"), index));
        break;
      end
      if (command[index][103:96] == 8'(OP_END)) break;
    end

    got_dec = new[cycles];
    got_fec = new[cycles];
  endfunction

  // ROOT CLOCK, STIMULUS AND CAPTURE
  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  function automatic void apply_line(int t);
    int line = (t < cycles) ? t : cycles - 1;
    rst_root_n  = ctrl_line[line][16];
    rx_pilot    = ctrl_line[line][15:8];
    rx_valid    = ctrl_line[line][7:0];
    rx_tone     = tone_line[line];
    rx_symbols  = sym_line[line];
  endfunction

  // Inputs change on the falling edge before their root edge, and outputs are read on the
  // falling edge after it, so both stay clear of the edge in zero-delay netlists.
  task automatic drive_root();
    apply_line(0);
    for (int t = 0; ; t++) begin
      wait_until(first_edge + t * period_ns);
      clk_root   = 1'b1;
      root_cycle = t;
      wait_until(first_edge + (t + 0.5) * period_ns);
      clk_root = 1'b0;
      if (t < cycles) begin
        got_dec[t] = dec_bits;
        got_fec[t] = {fec_valid, fec_symbols};
      end
      if (t == cycles - 1) root_done = 1'b1;
      if (t >= cycles + WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d root cycles, AHB command %0d still running", t, command_index));
        finish_run();
      end
      apply_line(t + 1);
    end
  endtask

  task automatic drive_fabric_clock();
    wait_until(first_edge + FABRIC_DELAY);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2);
      clk_fabric = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  endtask

  // AHB MASTER
  function automatic string describe(transfer_t transfer);
    return $sformatf("AHB command %0d (op %0d, size %0d, address 0x%08h)", transfer.index,
                     transfer.op, transfer.size, transfer.address);
  endfunction

  function automatic bit slip_count_address(logic [31:0] address);
    return address[11:0] >= 12'h020 && address[11:0] < 12'h060;
  endfunction

  function automatic void complete_transfer(transfer_t transfer, logic response, logic [31:0] data);
    if (response === 1'b1 && !error_started) begin
      fail($sformatf("%s: ERROR response without its first cycle", describe(transfer)));
    end
    if (response === 1'b0 && data_waits != 0 && !slip_count_address(transfer.address)) begin
      fail($sformatf("%s: %0d wait states on a register transfer", describe(transfer), data_waits));
    end

    case (transfer.op)
      8'(OP_POLL): begin
        if (response !== 1'b0) begin
          fail($sformatf("%s: poll read got ERROR", describe(transfer)));
          poll_state = POLL_DONE;
        end else if (((data ^ transfer.data) & transfer.mask) === '0) begin
          poll_state = POLL_DONE;
        end else begin
          poll_state = POLL_RETRY;
        end
      end
      8'(OP_SELECT): begin
        if (response !== 1'b0) begin
          fail($sformatf("%s: STAMP read got ERROR", describe(transfer)));
        end else if ($isunknown(data) || data - transfer.data >= 32'(variants)) begin
          fail($sformatf("%s: STAMP %0d less base %0d is not one of %0d variants",
                         describe(transfer), data, transfer.data, variants));
        end else begin
          variant = int'(data - transfer.data);
          $display("[%0.3f ns] STAMP %0d selects variant %0d", $realtime, data, variant);
        end
      end
      default: begin
        if (response !== transfer.expect_error) begin
          fail($sformatf("%s: response %b, expected %b", describe(transfer), response,
                         transfer.expect_error));
        end else if (!transfer.write && !transfer.expect_error
                     && ((data ^ transfer.data) & transfer.mask) !== '0) begin
          fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", describe(transfer),
                         data, transfer.data, transfer.mask));
        end
      end
    endcase
  endfunction

  function automatic transfer_t build_transfer(logic [CMD_BITS-1:0] line, int index);
    transfer_t transfer;
    logic [7:0] op = line[103:96];
    transfer = '0;
    transfer.valid        = 1'b1;
    transfer.write        = (op == 8'(OP_WRITE));
    transfer.op           = op;
    transfer.index        = index;
    transfer.expect_error = line[104];
    transfer.size         = line[108] ? line[107:105] : WORD_SIZE;
    case (op)
      8'(OP_SELECT): begin
        transfer.address = STAMP_ADDRESS;
        transfer.data    = line[95:64];
      end
      default: begin
        transfer.address = line[95:64];
        transfer.data    = line[63:32];
        transfer.mask    = line[31:0];
      end
    endcase
    return transfer;
  endfunction

  // Picks the next address phase. Commands that move no data run here until one does.
  function automatic transfer_t next_transfer();
    transfer_t   idle = '0;
    logic [31:0] count;
    logic [7:0]  op;

    forever begin
      if (master_done) return idle;
      if (cut_delay >= 0 || cut_left > 0) return idle;
      if (!command.exists(command_index)) begin
        fail($sformatf("AHB command %0d: past the end of ahb.hex", command_index));
        master_done = 1'b1;
        return idle;
      end
      op    = command[command_index][103:96];
      count = command[command_index][95:64];

      case (op)
        8'(OP_END): begin
          if (!data_phase.valid) master_done = 1'b1;
          return idle;
        end

        8'(OP_WRITE), 8'(OP_READ), 8'(OP_SELECT): begin
          commands_run++;
          command_index++;
          return build_transfer(command[command_index - 1], command_index - 1);
        end

        8'(OP_WAIT): begin
          if (root_cycle < int'(count)) return idle;
          commands_run++;
          command_index++;
        end

        8'(OP_IDLE): begin
          if (idle_left < 0) idle_left = int'(count);
          if (idle_left > 0) begin
            idle_left--;
            return idle;
          end
          idle_left = -1;
          commands_run++;
          command_index++;
        end

        8'(OP_POLL): begin
          if (poll_state == POLL_WAITING) return idle;
          if (poll_state == POLL_DONE || poll_reads >= POLL_READS) begin
            if (poll_state != POLL_DONE) begin
              fail($sformatf("AHB command %0d: poll of 0x%08h gave up after %0d reads",
                             command_index, count, poll_reads));
            end
            poll_state = POLL_NONE;
            poll_reads = 0;
            commands_run++;
            command_index++;
          end else begin
            poll_state = POLL_WAITING;
            poll_reads++;
            return build_transfer(command[command_index], command_index);
          end
        end

        // Outstanding transfers finish before the reset goes low.
        8'(OP_RESET): begin
          if (reset_left < 0) begin
            if (data_phase.valid) return idle;
            reset_left   = int'(count);
            rst_fabric_n = (reset_left == 0);
          end else begin
            reset_left--;
          end
          if (reset_left > 0) return idle;
          rst_fabric_n = 1'b1;
          reset_left   = -1;
          commands_run++;
          command_index++;
        end

        // A fabric reset that does not wait for the outstanding transfer: it is low at count
        // edges from the given number of fabric cycles on, and the transfer in its data phase is
        // abandoned with the master.
        8'(OP_CUT): begin
          cut_delay = int'(command[command_index][63:32]);
          cut_left  = int'(count);
          commands_run++;
          command_index++;
          return idle;
        end

        default: begin
          fail($sformatf("AHB command %0d: unknown op 0x%02h", command_index, op));
          master_done = 1'b1;
          return idle;
        end
      endcase
    end
  endfunction

  // One fabric cycle, from just after edge k: settle what edge k did, then drive for edge k+1.
  function automatic void master_step();
    bit slot_free;

    fabric_cycle++;
    if (rst_fabric_n !== 1'b1) begin
      leaving_reset = 1'b1;
      data_phase    = '0;
      error_started = 1'b0;
      data_waits    = 0;
      slot_free     = 1'b1;
    end else begin
      if ($isunknown({seen_hready, seen_hresp})) begin
        fail($sformatf("fabric cycle %0d: HREADYOUT %b, HRESP %b", fabric_cycle, seen_hready,
                       seen_hresp));
      end
      if (leaving_reset && seen_hready !== 1'b1) begin
        fail($sformatf("fabric cycle %0d: address phase not taken at the first edge after reset",
                       fabric_cycle));
      end
      leaving_reset = 1'b0;

      if (seen_hready === 1'b1) begin
        if (data_phase.valid) begin
          complete_transfer(data_phase, seen_hresp, seen_hrdata);
        end else if (seen_hresp !== 1'b0) begin
          fail($sformatf("fabric cycle %0d: IDLE transfer got ERROR", fabric_cycle));
        end
        if (seen_hresp === 1'b0 && error_started) begin
          fail($sformatf("fabric cycle %0d: ERROR response dropped after one cycle", fabric_cycle));
        end
        data_phase    = address_phase;
        error_started = 1'b0;
        data_waits    = 0;
        slot_free     = 1'b1;
      end else begin
        if (!data_phase.valid) begin
          fail($sformatf("fabric cycle %0d: wait state on an IDLE transfer", fabric_cycle));
        end else if (seen_hresp === 1'b1) begin
          if (error_started) begin
            fail($sformatf("%s: ERROR first cycle repeated", describe(data_phase)));
          end
          error_started = 1'b1;
        end else begin
          if (error_started) begin
            fail($sformatf("%s: ERROR response dropped after one cycle", describe(data_phase)));
          end
          data_waits++;
        end
        slot_free = 1'b0;
      end
    end

    // A cut ends here, so that the next address phase meets the first edge with the reset high.
    if (cut_delay < 0 && cut_left > 0 && rst_fabric_n !== 1'b1) begin
      cut_left--;
      if (cut_left == 0) rst_fabric_n = 1'b1;
    end

    if (slot_free) begin
      address_phase = next_transfer();
    end

    // FABRIC RESET THAT CUTS A TRANSFER
    if (cut_delay == 0) begin
      cut_delay    = -1;
      rst_fabric_n = 1'b0;
    end else if (cut_delay > 0) begin
      cut_delay--;
    end

    ahb_hsel   = 1'b1;
    ahb_htrans = address_phase.valid ? 2'b10 : 2'b00;
    ahb_haddr  = address_phase.valid ? address_phase.address : 32'h0;
    ahb_hwrite = address_phase.valid && address_phase.write;
    ahb_hsize  = address_phase.valid ? address_phase.size : WORD_SIZE;
    ahb_hwdata = (data_phase.valid && data_phase.write) ? data_phase.data : 32'h0;
  endfunction

  // The fabric reset is low from time zero and is released after the first edge, unless the
  // command list opens with a fabric reset of its own.
  task automatic run_master();
    wait_until(first_edge + FABRIC_DELAY + DRIVE_DELAY);
    master_step();
    if (command[0][103:96] != 8'(OP_RESET)) rst_fabric_n = 1'b1;
    forever begin
      #(FABRIC_PERIOD - DRIVE_DELAY - SAMPLE_AHEAD);
      seen_hready = ahb_hreadyout;
      seen_hresp  = ahb_hresp;
      seen_hrdata = ahb_hrdata;
      #(DRIVE_DELAY + SAMPLE_AHEAD);
      master_step();
    end
  endtask

  // CHECKS AT THE END
  function automatic void report_mismatch(int t, int lane, string field, logic [FEC_ALL-1:0] got,
                                          logic [FEC_ALL-1:0] expected);
    failures++;
    mismatches++;
    if (mismatches <= REPORT_LINES) begin
      $display("mismatch in cycle %0d lane %0d %s: got 0x%0h, expected 0x%0h", t, lane, field, got,
               expected);
    end
  endfunction

  function automatic void compare_outputs();
    int earlier = failures;
    load_variant(variant);
    if (failures != earlier) return;

    for (int t = 0; t < cycles; t++) begin
      if (mask_line[t] !== 1'b1) continue;
      compared_cycles++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (got_dec[t][DEC_BITS*lane +: DEC_BITS] !== exp_dec[t][DEC_BITS*lane +: DEC_BITS]) begin
          report_mismatch(t, lane, "dec_bits", FEC_ALL'(got_dec[t][DEC_BITS*lane +: DEC_BITS]),
                          FEC_ALL'(exp_dec[t][DEC_BITS*lane +: DEC_BITS]));
        end
        if (got_fec[t][SYM_ALL+lane] !== exp_fec[t][SYM_ALL+lane]) begin
          report_mismatch(t, lane, "fec_valid", FEC_ALL'(got_fec[t][SYM_ALL+lane]),
                          FEC_ALL'(exp_fec[t][SYM_ALL+lane]));
        end
        if (got_fec[t][WORD_BITS*lane +: WORD_BITS] !== exp_fec[t][WORD_BITS*lane +: WORD_BITS]) begin
          report_mismatch(t, lane, "fec_symbols", FEC_ALL'(got_fec[t][WORD_BITS*lane +: WORD_BITS]),
                          FEC_ALL'(exp_fec[t][WORD_BITS*lane +: WORD_BITS]));
        end
      end
    end

    // Root-domain outputs are zero once both the top's and the lanes' flops are in reset.
    for (int t = 3; t < cycles; t++) begin
      if (ctrl_line[t-2][16] !== 1'b0 || ctrl_line[t-3][16] !== 1'b0) continue;
      if (got_dec[t] !== '0 || got_fec[t] !== '0) begin
        fail($sformatf("cycle %0d: outputs not zero in root reset (fec_valid %b)", t,
                       got_fec[t][SYM_ALL +: LANES]));
      end
    end
  endfunction

  // Soft symbols per root cycle over the throughput window, eight per valid lane word.
  function automatic void report_throughput();
    int symbols = 0;
    int length  = window_end - window_first;
    if (length <= 0) return;
    for (int t = window_first; t < window_end; t++) begin
      symbols += SYMBOLS * $countones(got_fec[t][SYM_ALL +: LANES]);
    end
    $display("FIGURE symbols_per_cycle %0d", (symbols + length / 2) / length);
  endfunction

  // MAIN
  initial begin
    clk_root      = 1'b0;
    clk_fabric    = 1'b0;
    rst_root_n    = 1'b0;
    rst_fabric_n  = 1'b0;
    rx_symbols    = '0;
    rx_tone       = '0;
    rx_valid      = '0;
    rx_pilot      = '0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = WORD_SIZE;
    ahb_hburst    = 3'b000;
    ahb_hprot     = 4'b0011;
    ahb_hwdata    = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    root_cycle    = -1;
    root_done     = 1'b0;
    master_done   = 1'b0;
    failures      = 0;
    mismatches    = 0;
    compared_cycles = 0;
    commands_run  = 0;
    check_failures = 0;
    finished      = 1'b0;
    variant       = 0;
    cycles        = 0;
    address_phase = '0;
    data_phase    = '0;
    fabric_cycle  = -1;
    command_index = 0;
    idle_left     = -1;
    reset_left    = -1;
    cut_delay     = -1;
    cut_left      = 0;
    poll_state    = POLL_NONE;
    poll_reads    = 0;
    data_waits    = 0;
    error_started = 1'b0;
    leaving_reset = 1'b0;
    seen_hready   = 1'b0;
    seen_hresp    = 1'b0;
    seen_hrdata   = '0;

    period_ns = 0.888889;
    void'($value$plusargs("period_ns=%f", period_ns));
    first_edge = period_ns;

    load_case();
    if (failures == 0) begin
      fork
        drive_root();
        drive_fabric_clock();
        run_master();
      join_none

      wait (root_done && master_done);
      compare_outputs();
      report_throughput();
    end
    finish_run();
  end

  `undef CPE_TB_LOAD

endmodule
