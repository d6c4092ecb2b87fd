// Directed sweeps of resets across the register file's clock crossings on cpe_top.
module crossings_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpe_pkg::*;

  // REGISTERS
  localparam logic [31:0] ADDR_ID       = 32'h000;
  localparam logic [31:0] ADDR_CTRL     = 32'h004;
  localparam logic [31:0] ADDR_STATUS   = 32'h008;
  localparam logic [31:0] ADDR_STAMP    = 32'h00C;
  localparam logic [31:0] ADDR_LANE_MAP = 32'h010;
  localparam logic [31:0] ADDR_GAIN     = 32'h014;
  localparam logic [31:0] ADDR_PILOT    = 32'h018;
  localparam logic [31:0] ID_VALUE      = 32'h4350_4501;
  localparam logic [31:0] GAIN_RESET    = 32'h0000_0640;
  localparam logic [31:0] COMMIT_BUSY   = 32'h1;
  localparam logic [31:0] ROOT_IN_RESET = 32'h2;

  // TIMING
  localparam real FABRIC_PERIOD = 4.0;
  localparam real FABRIC_DELAY  = 1.3;     // first fabric edge after the first root edge
  localparam real DRIVE_DELAY   = 0.25;    // AHB inputs change this long after a fabric edge
  localparam real PROGRAM_DELAY = 0.125;   // the sweeps queue transfers before the master drives
  real            period_ns;               // root period, +period_ns

  // LIMITS
  localparam int RESPONSE_LIMIT = 100;     // fabric cycles in one data phase
  localparam int POLL_LIMIT     = 200;
  localparam int STREAM_LIMIT   = 400;

  // SWEEPS
  localparam int RESET_EDGES   = 8;        // the least root reset
  localparam int OFFSET_STEPS  = 160;      // 0 to 40 ns
  localparam real OFFSET_STEP  = 0.25;
  localparam int READ_PHASES   = 2;
  localparam int CUT_LATEST    = 8;
  localparam int CUT_EDGES     = 3;
  localparam int CUT_PHASES    = 8;
  localparam int STATUS_PHASES = 16;
  localparam int SEND_STEPS    = 240;      // 0 to 60 ns
  localparam int STATUS_LENGTHS [17] = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 20, 24, 32, 40, 48, 56, 64};
  localparam int BOTH_STEPS    = 48;       // root reset starts across one fabric cycle
  localparam int LANE_EDGES    = 128;      // root cycles the lanes are watched after STAMP is read
  localparam int COMMIT_PHASES = 16;
  localparam int SETTLE_CYCLES = 20;       // fabric cycles from the first STATUS read to the next

  // LANES
  // A newly assigned lane takes its first valid pair from C+6, and fec_valid follows 50 cycles on.
  localparam int               FIRST_OUTPUT  = 56;
  localparam logic [31:0]      RUNNING_MAP   = 32'h0A00_0000;   // lane 6 in group 2
  localparam logic [LANES-1:0] RUNNING_LANES = 8'h40;
  localparam logic [31:0]      NEW_MAP       = 32'h9099_8888;   // lanes 0 to 3 in group 0, 4, 5 and 7 in group 1
  localparam logic [LANES-1:0] NEW_LANES     = 8'hbf;

  // DUT PORTS
  logic                         clk_root;
  logic                         clk_fabric;
  logic                         rst_root_n;
  logic                         rst_fabric_n;
  logic [LANES*WORD_BITS-1:0]   rx_symbols;
  logic [LANES*2*TONE_BITS-1:0] rx_tone;
  logic [LANES-1:0]             rx_valid;
  logic [LANES-1:0]             rx_pilot;
  logic [LANES*DEC_BITS-1:0]    dec_bits;
  logic [LANES*WORD_BITS-1:0]   fec_symbols;
  logic [LANES-1:0]             fec_valid;
  logic                         ahb_hsel;
  logic [31:0]                  ahb_haddr;
  logic [1:0]                   ahb_htrans;
  logic                         ahb_hwrite;
  logic [2:0]                   ahb_hsize;
  logic [31:0]                  ahb_hwdata;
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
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

  // RESULTS
  string sweep_name = "setup";
  int    trial;
  int    checks;
  int    failures;
  int    sweep_trials;
  int    sweep_checks;
  int    sweep_failures;
  int    sweeps_run;
  bit    finished;

  function automatic void fail(string message);
    failures++;
    sweep_failures++;
    $display("CROSSINGS failure sweep=%s trial=%0d time_ns=%0.3f %s", sweep_name, trial, $realtime,
             message);
  endfunction

  function automatic void check(bit passed, string message);
    checks++;
    sweep_checks++;
    if (!passed) fail(message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("CROSSINGS summary checks=%0d failures=%0d sweeps=%0d period_ns=%0.6f end_ns=%0.0f",
             checks, failures, sweeps_run, period_ns, $realtime);
    $finish;
  endfunction

  // CLOCKS
  real first_edge;
  int  root_edge = -1;
  int  release_edge;            // first root edge with rst_root_n high after a reset
  bit  root_low;
  int  fabric_edge = -1;
  real fabric_next_time;        // time of the coming fabric edge
  real fabric_stretch;          // added once to a low phase of clk_fabric

  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Delays round to the time precision, so an edge lands within half a picosecond of its time.
  function automatic bit same_time(real first, real second);
    return (first > second ? first - second : second - first) < 0.001;
  endfunction

  function automatic real root_edge_time(int number);
    return first_edge + number * period_ns;
  endfunction

  task automatic drive_root();
    for (int number = 0; ; number++) begin
      wait_until(root_edge_time(number));
      clk_root  = 1'b1;
      root_edge = number;
      if (rst_root_n !== 1'b1) begin
        root_low = 1'b1;
      end else if (root_low) begin
        root_low     = 1'b0;
        release_edge = number;
      end
      wait_until(root_edge_time(number) + period_ns / 2);
      clk_root = 1'b0;
    end
  endtask

  // Only the low phase is stretched, so the bench's samples at the falling edge stay valid.
  task automatic drive_fabric();
    fabric_next_time = first_edge + FABRIC_DELAY;
    forever begin
      wait_until(fabric_next_time);
      clk_fabric       = 1'b1;
      fabric_edge++;
      fabric_next_time = $realtime + FABRIC_PERIOD + fabric_stretch;
      fabric_stretch   = 0.0;
      #(FABRIC_PERIOD / 2);
      clk_fabric = 1'b0;
    end
  endtask

  // Quarter edges follow the root reset's release edge R at R+1, R+5 and so on.
  function automatic real quarter_at_or_after(real when);
    real origin  = root_edge_time(release_edge + 1);
    real quarter = 4 * period_ns;
    int  index;
    if (when <= origin) return origin;
    index = int'($ceil((when - origin) / quarter - 1.0e-9));
    return origin + index * quarter;
  endfunction

  // ROOT RESET
  bit  root_reset_busy;
  real root_released_at;        // time rst_root_n last rose

  task automatic root_reset_at(real start, int edges);
    root_reset_busy = 1'b1;
    fork
      begin
        wait_until(start);
        rst_root_n = 1'b0;
        repeat (edges) @(posedge clk_root);
        #(period_ns / 4);
        rst_root_n       = 1'b1;
        root_released_at = $realtime;
        root_reset_busy  = 1'b0;
      end
    join_none
  endtask

  // The fabric sees rst_root_n rise at most two root and two fabric edges late, and a
  // read's address phase takes the new value one fabric edge after that.
  function automatic real reset_seen_time();
    return root_released_at + 2 * period_ns + 3 * FABRIC_PERIOD;
  endfunction

  task automatic wait_reset_seen();
    wait (!root_reset_busy);
    wait_until(reset_seen_time());
  endtask

  task automatic wait_root_running(int edges);
    wait (!root_reset_busy && rst_root_n === 1'b1 && !root_low);
    while (root_edge < release_edge + edges) @(posedge clk_root);
  endtask

  // AHB MASTER
  typedef struct {
    int          id;
    bit          write;
    logic [31:0] address;
    logic [31:0] wdata;
    int          cut_after;     // fabric cycles into the data phase, -1 for none
    int          cut_edges;
  } request_t;

  typedef struct {
    bit          abandoned;
    logic        resp;
    logic [31:0] data;
    int          waits;
    int          address_edge;
    real         address_time;
    logic [31:0] address_hwdata;  // HWDATA at the address phase's edge
  } response_t;

  request_t    queue [$];
  response_t   responses [int];
  int          next_id;

  bit          address_valid;
  request_t    address_request;
  bit          data_valid;
  request_t    data_request;
  int          data_edge;
  real         data_time;
  logic [31:0] data_hwdata;
  int          data_waits;
  logic [31:0] held_wdata = '0;
  bit          error_started;
  int          cut_first = 0;   // fabric edges with rst_fabric_n low, -1 when none
  int          cut_last  = 3;
  bit          leaving_reset;
  bit          timed_out;
  real         edge_time;
  logic        seen_ready;
  logic        seen_resp;
  logic [31:0] seen_data;

  function automatic string describe(request_t request);
    string kind = "read";
    if (request.write) kind = "write";
    return $sformatf("%s 0x%03h", kind, request.address[11:0]);
  endfunction

  function automatic void record(request_t request, bit abandoned, logic resp, logic [31:0] data);
    response_t response;
    response.abandoned      = abandoned;
    response.resp           = resp;
    response.data           = data;
    response.waits          = data_waits;
    response.address_edge   = data_edge;
    response.address_time   = data_time;
    response.address_hwdata = data_hwdata;
    responses[request.id] = response;
  endfunction

  function automatic void master_step();
    int now = fabric_edge;

    if (rst_fabric_n !== 1'b1) begin
      if (data_valid) record(data_request, 1'b1, 1'bx, 'x);
      if (address_valid) queue.push_front(address_request);
      address_valid = 1'b0;
      data_valid    = 1'b0;
      error_started = 1'b0;
      leaving_reset = 1'b1;
    end else begin
      if ($isunknown({seen_ready, seen_resp})) begin
        fail($sformatf("HREADYOUT %b, HRESP %b at fabric now %0d", seen_ready, seen_resp, now));
      end
      if (leaving_reset && seen_ready !== 1'b1) begin
        fail($sformatf("address phase not taken at fabric now %0d, the first after a fabric reset",
                       now));
      end
      leaving_reset = 1'b0;

      if (seen_ready === 1'b1) begin
        if (data_valid) begin
          if (seen_resp === 1'b1 && !error_started) begin
            fail($sformatf("%s: ERROR without its first cycle", describe(data_request)));
          end
          record(data_request, 1'b0, seen_resp, seen_data);
        end else if (seen_resp !== 1'b0) begin
          fail("IDLE transfer got ERROR");
        end
        data_valid    = address_valid;
        data_request  = address_request;
        data_edge     = now;
        data_time     = edge_time;
        data_hwdata   = ahb_hwdata;
        data_waits    = 0;
        error_started = 1'b0;
        address_valid = 1'b0;
        if (data_valid && data_request.cut_after >= 0) begin
          cut_first = now + data_request.cut_after + 1;
          cut_last  = cut_first + data_request.cut_edges - 1;
        end
      end else if (!data_valid) begin
        fail("wait state on an IDLE transfer");
      end else begin
        if (seen_resp === 1'b1) begin
          if (error_started) fail($sformatf("%s: ERROR first cycle repeated", describe(data_request)));
          error_started = 1'b1;
        end else begin
          if (error_started) fail($sformatf("%s: ERROR dropped after one cycle", describe(data_request)));
          data_waits++;
        end
        // A hung transfer is failed and cleared by a fabric reset, so the sweep goes on.
        if (now - data_edge >= RESPONSE_LIMIT && cut_first < 0) begin
          fail($sformatf("%s: no response in %0d fabric cycles", describe(data_request),
                         RESPONSE_LIMIT));
          timed_out = 1'b1;
          cut_first = now + 1;
          cut_last  = now + 2;
        end
      end
    end

    // FABRIC RESET FOR THE COMING EDGE
    if (cut_first >= 0 && now + 1 > cut_last) begin
      cut_first    = -1;
      cut_last     = -1;
      rst_fabric_n = 1'b1;
    end
    if (cut_first >= 0 && now + 1 >= cut_first) rst_fabric_n = 1'b0;

    // NEXT ADDRESS PHASE
    if (!address_valid && cut_first < 0 && queue.size() > 0) begin
      address_request = queue.pop_front();
      address_valid   = 1'b1;
    end

    ahb_hsel   = 1'b1;
    ahb_htrans = address_valid ? 2'b10 : 2'b00;
    ahb_haddr  = address_valid ? address_request.address : 32'h0;
    ahb_hwrite = address_valid && address_request.write;
    ahb_hsize  = 3'd2;
    // HWDATA keeps the last write's data outside a write data phase, through idle cycles and
    // fabric resets, as a master with a registered HWDATA does. AHB-Lite leaves it undefined there.
    if (data_valid && data_request.write) held_wdata = data_request.wdata;
    ahb_hwdata = held_wdata;
  endfunction

  task automatic run_master();
    forever begin
      @(negedge clk_fabric);
      seen_ready = ahb_hreadyout;
      seen_resp  = ahb_hresp;
      seen_data  = ahb_hrdata;
      @(posedge clk_fabric);
      edge_time = $realtime;
      #(DRIVE_DELAY);
      master_step();
    end
  endtask

  // TRANSFERS
  task automatic next_cycle();
    @(posedge clk_fabric);
    #(PROGRAM_DELAY);
  endtask

  function automatic int issue(bit write, logic [31:0] address, logic [31:0] wdata = '0,
                               int cut_after = -1, int cut_edges = 0);
    request_t request;
    request.id        = next_id++;
    request.write     = write;
    request.address   = address;
    request.wdata     = wdata;
    request.cut_after = cut_after;
    request.cut_edges = cut_edges;
    queue.push_back(request);
    return request.id;
  endfunction

  // The master answers or abandons every transfer, so the wait is bounded.
  task automatic await(int id, output response_t response);
    while (!responses.exists(id)) next_cycle();
    response = responses[id];
    responses.delete(id);
  endtask

  task automatic access(bit write, logic [31:0] address, logic [31:0] wdata, output response_t response);
    int id = issue(write, address, wdata);
    await(id, response);
  endtask

  task automatic bus_idle(int cycles);
    while (queue.size() > 0 || address_valid || data_valid || cut_first >= 0) next_cycle();
    repeat (cycles) next_cycle();
  endtask

  // Places the next address phase at the given fraction of a quarter period after a quarter
  // edge, by stretching one low phase of clk_fabric. Fractions are kept off the root edges.
  task automatic align_next_edge(real fraction);
    real quarter = 4 * period_ns;
    real plain;
    real target;
    bus_idle(0);
    plain          = fabric_next_time + FABRIC_PERIOD;
    target         = quarter_at_or_after(plain - fraction * quarter) + fraction * quarter;
    fabric_stretch = target - plain;
    next_cycle();
  endtask

  function automatic logic [31:0] slip_address(int lane, bit clear);
    return (clear ? 32'h040 : 32'h020) + 32'(4 * lane);
  endfunction

  // A string variable keeps the two names from being padded to one width.
  function automatic string slip_name(bit clear);
    string name = "SLIP_COUNT";
    if (clear) name = "SLIP_COUNT_CLEAR";
    return name;
  endfunction

  // SLIP COUNTS
  // The counts are written between quarter edges while the root runs, and with no lane
  // assigned they hold.
  logic [SLIP_COUNT_BITS-1:0] expected [LANES];

  task automatic set_counts(logic [SLIP_COUNT_BITS-1:0] values [LANES]);
    wait_root_running(8);
    @(negedge clk_root);
    for (int lane = 0; lane < LANES; lane++) begin
      dut.u_slip_detect.slip_count[lane] = values[lane];
      expected[lane] = values[lane];
    end
  endtask

  function automatic bit count_allowed(int lane, logic [31:0] data);
    return data === 32'(expected[lane]);
  endfunction

  // STATUS AND COMMIT
  task automatic poll_status(logic [31:0] value, logic [31:0] mask, string what);
    response_t response;
    for (int reads = 0; reads < POLL_LIMIT; reads++) begin
      access(1'b0, ADDR_STATUS, '0, response);
      if (response.resp === 1'b0 && ((response.data ^ value) & mask) === '0) return;
    end
    fail($sformatf("STATUS never showed %s in %0d reads", what, POLL_LIMIT));
  endtask

  task automatic commit(logic [31:0] lane_map, logic [31:0] gain, logic [31:0] pilot);
    response_t response;
    poll_status(32'h0, COMMIT_BUSY | ROOT_IN_RESET, "the root running and no commit busy");
    access(1'b1, ADDR_LANE_MAP, lane_map, response);
    access(1'b1, ADDR_GAIN, gain, response);
    access(1'b1, ADDR_PILOT, pilot, response);
    access(1'b1, ADDR_CTRL, 32'h1, response);
    check(response.resp === 1'b0, "commit got ERROR while the root ran and nothing was busy");
    poll_status(32'h0, COMMIT_BUSY, "COMMIT_BUSY cleared after a commit");
    access(1'b0, ADDR_STAMP, '0, response);
    check(response.resp === 1'b0 && response.data[15:0] !== '0 && !$isunknown(response.data),
          $sformatf("STAMP reads 0x%08h after a commit landed", response.data));
  endtask

  // A hung transfer has had a fabric reset. A root reset follows, so that both handshakes
  // start again from rest.
  task automatic recover();
    if (!timed_out) return;
    timed_out = 1'b0;
    bus_idle(2);
    wait (!root_reset_busy);
    root_reset_at($realtime + 1.0, 16);
    wait (!root_reset_busy);
    wait_root_running(40);
  endtask

  function automatic bit status_consistent(logic [31:0] data);
    return !(data[1] === 1'b1 && data[0] !== 1'b1);
  endfunction

  // SWEEP BOOKKEEPING
  string selected;

  function automatic bit wanted(string name);
    string list = {",", selected, ","};
    string item = {",", name, ","};
    if (selected == "" || selected == "all") return 1'b1;
    for (int index = 0; index + item.len() <= list.len(); index++) begin
      if (list.substr(index, index + item.len() - 1) == item) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void begin_sweep(string name);
    sweep_name     = name;
    sweep_trials   = 0;
    sweep_checks   = 0;
    sweep_failures = 0;
  endfunction

  function automatic void end_sweep();
    sweeps_run++;
    $display("CROSSINGS sweep=%s trials=%0d checks=%0d failures=%0d", sweep_name, sweep_trials,
             sweep_checks, sweep_failures);
  endfunction

  function automatic void next_trial();
    trial++;
    sweep_trials++;
  endfunction

  // SLIP-COUNT READ MET BY A ROOT RESET
  // A root reset of the least length starts at each offset after the read's address phase.
  // The read must end in ERROR or with the count set before the reset, and the count is 0
  // once the root runs again.
  task automatic sweep_slip_root_reset();
    response_t response;
    logic [SLIP_COUNT_BITS-1:0] values [LANES];
    begin_sweep("slip_root_reset");
    for (int clear = 0; clear < 2; clear++) begin
      for (int phase = 0; phase < READ_PHASES; phase++) begin
        for (int step = 0; step <= OFFSET_STEPS; step++) begin
          int  lane;
          int  id;
          real address_time;
          real offset = step * OFFSET_STEP;
          next_trial();
          recover();
          lane = trial % LANES;
          for (int other = 0; other < LANES; other++) begin
            values[other] = SLIP_COUNT_BITS'(41 + 97 * other + 13 * trial);
            if (values[other] == '0) values[other] = 1;
          end
          bus_idle(2);
          set_counts(values);
          align_next_edge((phase * 8 + 0.5) / 16.0);
          id           = issue(1'b0, slip_address(lane, clear[0]));
          address_time = fabric_next_time;
          root_reset_at(address_time + offset, RESET_EDGES);
          await(id, response);

          check(!response.abandoned && same_time(response.address_time, address_time),
                $sformatf("lane %0d read not taken at its address phase", lane));
          check(response.resp === 1'b1 || response.data === 32'(values[lane]),
                $sformatf("%s of lane %0d, root reset %0.2f ns after the address phase: OKAY with %0d after %0d wait states, count before the reset %0d",
                          slip_name(clear[0]), lane, offset, response.data,
                          response.waits, values[lane]));

          wait_reset_seen();
          poll_status(32'h0, ROOT_IN_RESET, "ROOT_IN_RESET cleared");
          access(1'b0, slip_address(lane, 1'b0), '0, response);
          check(response.resp === 1'b0 && response.data === 32'h0,
                $sformatf("lane %0d after the root reset: response %b, count %0d, expected OKAY with 0",
                          lane, response.resp, response.data));
        end
      end
    end
    end_sweep();
  endtask

  // SLIP-COUNT READ CUT BY A FABRIC RESET
  // Every lane holds its own count. The cut read's data phase is abandoned, and the reads
  // behind it must each return their own lane's count. A cut SLIP_COUNT_CLEAR still clears
  // its own lane's count, however early the cut, and no other lane's.
  task automatic sweep_slip_fabric_cut();
    response_t response;
    logic [SLIP_COUNT_BITS-1:0] values [LANES];
    int followers [5];
    bit follower_clear [5];
    int ids [5];
    begin_sweep("slip_fabric_cut");
    for (int clear = 0; clear < 2; clear++) begin
      for (int depth = 0; depth <= CUT_LATEST; depth++) begin
        for (int edges = 1; edges <= CUT_EDGES; edges++) begin
          for (int phase = 0; phase < CUT_PHASES; phase++) begin
            int cut;
            int cut_id;
            string cut_name;
            next_trial();
            recover();
            cut      = trial % LANES;
            cut_name = $sformatf("%s of lane %0d cut by rst_fabric_n low at fabric edges %0d to %0d after its address phase",
                                 slip_name(clear[0]), cut, depth + 1, depth + edges);
            for (int lane = 0; lane < LANES; lane++) begin
              values[lane] = SLIP_COUNT_BITS'(1000 * (lane + 1) + trial % 500);
            end
            followers      = '{(cut + 1) % LANES, (cut + 2) % LANES, cut, (cut + 5) % LANES, (cut + 3) % LANES};
            follower_clear = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0};

            bus_idle(4);
            set_counts(values);
            align_next_edge((phase + 0.5) / CUT_PHASES);
            cut_id = issue(1'b0, slip_address(cut, clear[0]), '0, depth, edges);
            foreach (followers[index]) begin
              ids[index] = issue(1'b0, slip_address(followers[index], follower_clear[index]));
            end

            await(cut_id, response);
            if (!response.abandoned) begin
              check(response.resp === 1'b0 && response.data === 32'(values[cut]),
                    $sformatf("%s completed before the cut with response %b and %0d, expected OKAY with %0d",
                              cut_name, response.resp, response.data, values[cut]));
            end
            // A read cut at the first edge of its data phase has raised no request yet, so it
            // takes no snapshot and clears nothing.
            if (clear && depth > 0) expected[cut] = '0;

            foreach (followers[index]) begin
              int lane = followers[index];
              await(ids[index], response);
              check(!response.abandoned && response.resp === 1'b0 && count_allowed(lane, response.data),
                    $sformatf("read %0d after the %s: %s of lane %0d gave response %b and %0d, lane count %0d",
                              index + 1, cut_name,
                              slip_name(follower_clear[index]), lane,
                              response.resp, response.data, expected[lane]));
              if (follower_clear[index] && response.resp === 1'b0 && count_allowed(lane, response.data)) begin
                expected[lane] = '0;
              end
            end

            bus_idle(12);
            for (int lane = 0; lane < LANES; lane++) begin
              logic [SLIP_COUNT_BITS-1:0] held = dut.u_slip_detect.slip_count[lane];
              check(count_allowed(lane, 32'(held)),
                    $sformatf("after the %s lane %0d holds %0d, expected %0d", cut_name, lane, held,
                              expected[lane]));
            end
          end
        end
      end
    end
    end_sweep();
  endtask

  // STATUS THROUGH A ROOT RESET AFTER A LANDED COMMIT
  // STATUS is read in every fabric cycle from before the reset until the send after it has
  // landed. ROOT_IN_RESET must come with COMMIT_BUSY, and STAMP is not 0 once it has landed.
  bit stream_saw_reset;

  function automatic bit settled_after_reset(response_t response);
    return !root_reset_busy && response.address_time > reset_seen_time();
  endfunction

  function automatic void judge_status(response_t response, string when);
    check(!response.abandoned && response.resp === 1'b0 && response.waits == 0,
          $sformatf("STATUS read %s: response %b after %0d wait states", when, response.resp,
                    response.waits));
    check(status_consistent(response.data),
          $sformatf("STATUS 0x%0h %s: ROOT_IN_RESET without COMMIT_BUSY with a configuration committed",
                    response.data, when));
  endfunction

  // STAMP is judged with the STATUS reads on either side of it. Both must read 0, which a
  // root reset between them rules out, because COMMIT_BUSY then stays set until the send lands.
  function automatic void judge_stamp(response_t earlier, response_t stamp, response_t later,
                                      string when);
    check(!stamp.abandoned && stamp.resp === 1'b0, $sformatf("STAMP read %s got ERROR", when));
    if (earlier.data[1:0] === 2'b00 && later.data[1:0] === 2'b00) begin
      check(stamp.data[15:0] !== '0 && !$isunknown(stamp.data),
            $sformatf("STAMP 0x%0h %s with COMMIT_BUSY 0 and ROOT_IN_RESET 0 after a commit landed",
                      stamp.data, when));
    end
  endfunction

  task automatic final_stamp(string when);
    response_t earlier;
    response_t stamp;
    response_t later;
    int        first = issue(1'b0, ADDR_STATUS);
    int        second = issue(1'b0, ADDR_STAMP);
    int        third = issue(1'b0, ADDR_STATUS);
    await(first, earlier);
    await(second, stamp);
    await(third, later);
    judge_status(earlier, when);
    judge_status(later, when);
    check(earlier.data[1:0] === 2'b00 && later.data[1:0] === 2'b00,
          $sformatf("STATUS 0x%0h and 0x%0h %s, expected 0", earlier.data, later.data, when));
    judge_stamp(earlier, stamp, later, when);
  endtask

  // Reads STATUS back to back, and STAMP between them when asked, until the root reset
  // has ended, the fabric has seen it end, and STATUS has read 0 twice since.
  task automatic read_stream(bit with_stamp, string when);
    int        ids [$];
    bit        is_stamp [$];
    int        clear_reads = 0;
    int        reads = 0;
    bit        next_stamp = 1'b0;
    bit        have_earlier = 1'b0;
    bit        have_stamp = 1'b0;
    response_t earlier;
    response_t stamp;
    response_t response;
    stream_saw_reset = 1'b0;
    forever begin
      while (ids.size() > 0 && responses.exists(ids[0])) begin
        bit stamp_read = is_stamp.pop_front();
        await(ids.pop_front(), response);
        if (stamp_read) begin
          stamp      = response;
          have_stamp = have_earlier;
          continue;
        end
        judge_status(response, when);
        if (response.data[1] === 1'b1) stream_saw_reset = 1'b1;
        if (have_stamp) judge_stamp(earlier, stamp, response, when);
        have_stamp  = 1'b0;
        earlier     = response;
        have_earlier = 1'b1;
        if (settled_after_reset(response) && response.data[1:0] === 2'b00) begin
          clear_reads++;
        end else begin
          clear_reads = 0;
        end
      end
      if (clear_reads >= 2 || reads >= STREAM_LIMIT || timed_out) begin
        if (ids.size() == 0) break;
      end else if (queue.size() == 0) begin
        ids.push_back(issue(1'b0, next_stamp ? ADDR_STAMP : ADDR_STATUS));
        is_stamp.push_back(next_stamp);
        next_stamp = with_stamp && !next_stamp;
        reads++;
      end
      next_cycle();
    end
    check(clear_reads >= 2, $sformatf("STATUS did not return to 0 in %0d reads %s", reads, when));
  endtask

  task automatic sweep_status_root_reset();
    begin_sweep("status_root_reset");
    commit(32'h0000_00C8, 32'h0000_0540, 32'h6);
    for (int length = 0; length < $size(STATUS_LENGTHS); length++) begin
      for (int phase = 0; phase < STATUS_PHASES; phase++) begin
        int    edges = STATUS_LENGTHS[length];
        real   start;
        string when;
        next_trial();
        recover();
        if (trial % 4 == 0) begin
          commit(32'h0000_00C8, 32'h0000_0540 + 32'(trial % 64), 32'(trial % 16));
        end
        poll_status(32'h0, COMMIT_BUSY | ROOT_IN_RESET, "0 before the reset");
        align_next_edge((phase + 0.5) / STATUS_PHASES);
        start = fabric_next_time + 2 * FABRIC_PERIOD + phase * OFFSET_STEP;
        when  = $sformatf("around a root reset of %0d edges", edges);
        root_reset_at(start, edges);
        read_stream(1'b0, when);
        check(stream_saw_reset, $sformatf("STATUS never read ROOT_IN_RESET %s", when));
        final_stamp({"after a root reset of ", $sformatf("%0d", edges), " edges"});
      end
    end
    end_sweep();
  endtask

  // ROOT RESET MEETING A COMMIT'S SEND
  // A root reset of the least length starts at each offset after a commit's CTRL write, with
  // STATUS and STAMP read in turn until the send after the reset has landed.
  task automatic sweep_commit_root_reset();
    response_t response;
    begin_sweep("commit_root_reset");
    commit(32'h0000_00C8, 32'h0000_0540, 32'h6);
    for (int step = 0; step <= SEND_STEPS; step++) begin
      int    id;
      real   offset = step * OFFSET_STEP;
      string when;
      next_trial();
      recover();
      poll_status(32'h0, COMMIT_BUSY | ROOT_IN_RESET, "0 before the commit");
      access(1'b1, ADDR_GAIN, 32'h0000_0500 + 32'(trial % 256), response);
      align_next_edge(((trial % 16) + 0.5) / 16.0);
      id   = issue(1'b1, ADDR_CTRL, 32'h1);
      when = $sformatf("with a root reset %0.2f ns after the commit's address phase", offset);
      root_reset_at(fabric_next_time + offset, RESET_EDGES);
      await(id, response);
      check(!response.abandoned, $sformatf("commit abandoned %s", when));
      read_stream(1'b1, when);
      final_stamp(when);
    end
    end_sweep();
  endtask

  // LANE OUTPUTS
  // Sampled at the falling edge of clk_root, so a sample is the value in cycle root_edge. An
  // unknown fec_valid counts as high and unknown data as not zero.
  bit               lanes_armed;
  int               lane_start [LANES]; // cycle in which the lane's fec_valid first rose, -1 for none
  logic [LANES-1:0] lanes_seen;         // lanes whose fec_valid rose
  logic [LANES-1:0] lanes_dropped;      // lanes whose fec_valid fell
  logic [LANES-1:0] lanes_data;         // lanes with dec_bits or fec_symbols not zero
  logic [LANES-1:0] lanes_before;

  function automatic logic [LANES-1:0] valid_now();
    logic [LANES-1:0] high;
    for (int lane = 0; lane < LANES; lane++) high[lane] = fec_valid[lane] !== 1'b0;
    return high;
  endfunction

  function automatic void arm_lanes();
    lanes_armed   = 1'b1;
    lane_start    = '{default: -1};
    lanes_seen    = '0;
    lanes_dropped = '0;
    lanes_data    = '0;
    lanes_before  = valid_now();
  endfunction

  task automatic watch_lanes();
    forever begin
      @(negedge clk_root);
      if (lanes_armed) begin
        logic [LANES-1:0] high = valid_now();
        logic [LANES-1:0] rose = high & ~lanes_before;
        for (int lane = 0; lane < LANES; lane++) begin
          if ((|dec_bits[lane*DEC_BITS +: DEC_BITS]) !== 1'b0
              || (|fec_symbols[lane*WORD_BITS +: WORD_BITS]) !== 1'b0) begin
            lanes_data[lane] = 1'b1;
          end
          if (rose[lane] && !lanes_seen[lane]) lane_start[lane] = root_edge;
        end
        lanes_seen    |= rose;
        lanes_dropped |= lanes_before & ~high;
        lanes_before   = high;
      end
    end
  endtask

  task automatic wait_root_edge(int edge_number);
    while (root_edge < edge_number) @(posedge clk_root);
  endtask

  function automatic string lane_list(logic [LANES-1:0] lanes);
    return $sformatf("0x%02h", lanes);
  endfunction

  // RESET OF BOTH SIDES MEETING A COMMIT'S SEND
  // With the lanes running, LANE_MAP takes a new map and CTRL commits it. rst_fabric_n is low at
  // the first edge after the commit's data phase, and a root reset of the least length starts
  // at each point of the fabric cycle of its address phase. Either nothing is applied after the
  // resets, or the commit lands after the root reset and a later root reset sends it again.
  typedef struct {
    logic [31:0]      stamp;
    int               release_at;
    int               first;
    int               last;
    logic [LANES-1:0] seen;
    logic [LANES-1:0] dropped;
    logic [LANES-1:0] data;
  } landing_t;

  // Commits RUNNING_MAP and checks that lane 6 starts FIRST_OUTPUT cycles after the edge that
  // STAMP names. Lanes that an earlier sweep assigned start when rx_valid rises, so only lane 6
  // is timed.
  task automatic run_lanes();
    response_t response;
    int        applied;
    arm_lanes();
    commit(RUNNING_MAP, 32'h0000_0640, 32'h0);
    access(1'b0, ADDR_STAMP, '0, response);
    applied = release_edge + 1 + 4 * int'(response.data[15:0]);
    wait_root_edge((applied < root_edge + 400 ? applied : root_edge + 400) + FIRST_OUTPUT + 8);
    check(lane_start[6] == applied + FIRST_OUTPUT && valid_now() === RUNNING_LANES,
          $sformatf("lane 6 started at root edge %0d after a plain commit, STAMP %0d names quarter edge %0d, expected edge %0d, then lanes %s ran, expected %s",
                    lane_start[6], response.data[15:0], applied, applied + FIRST_OUTPUT,
                    lane_list(valid_now()), lane_list(RUNNING_LANES)));
    lanes_armed = 1'b0;
  endtask

  // Watches the lanes from the root reset's release until LANE_EDGES cycles after STAMP is read
  // with STATUS at 0.
  task automatic observe_landing(output landing_t landing);
    response_t response;
    wait (!root_reset_busy);
    arm_lanes();
    wait_reset_seen();
    landing.release_at = release_edge;
    poll_status(32'h0, COMMIT_BUSY | ROOT_IN_RESET, "0 after the resets");
    access(1'b0, ADDR_STAMP, '0, response);
    check(response.resp === 1'b0, "STAMP read after the resets got ERROR");
    landing.stamp = response.data;
    wait_root_edge(root_edge + LANE_EDGES);
    landing.first   = -1;
    landing.last    = -1;
    foreach (lane_start[lane]) begin
      if (lane_start[lane] < 0) continue;
      if (landing.first < 0 || lane_start[lane] < landing.first) landing.first = lane_start[lane];
      if (lane_start[lane] > landing.last) landing.last = lane_start[lane];
    end
    landing.seen    = lanes_seen;
    landing.dropped = lanes_dropped;
    landing.data    = lanes_data;
    lanes_armed     = 1'b0;
  endtask

  function automatic void judge_nothing(landing_t landing, string when);
    check(landing.stamp === 32'h0 && landing.seen == '0 && landing.data == '0,
          $sformatf("%s: STAMP 0x%0h, lanes %s delivered words from root edge %0d and lanes %s had data, though nothing was applied after the reset of both sides",
                    when, landing.stamp, lane_list(landing.seen), landing.first,
                    lane_list(landing.data)));
  endfunction

  function automatic void judge_landed(landing_t landing, string when);
    int applied = landing.release_at + 1 + 4 * int'(landing.stamp[15:0]);
    if (landing.stamp === 32'h0 && landing.seen == '0) begin
      fail($sformatf("%s: STAMP 0 and no lane delivered words, so the committed copy was not sent again",
                     when));
      return;
    end
    if ($isunknown(landing.stamp) || landing.stamp[15:0] == '0) begin
      fail($sformatf("%s: STAMP 0x%0h with lanes %s delivering words from root edge %0d",
                     when, landing.stamp, lane_list(landing.seen), landing.first));
      return;
    end
    check(landing.seen === NEW_LANES && landing.dropped == '0 && (landing.data & ~NEW_LANES) == '0,
          $sformatf("%s: lanes %s delivered words, %s stopped, %s had data, expected the new map's %s",
                    when, lane_list(landing.seen), lane_list(landing.dropped),
                    lane_list(landing.data), lane_list(NEW_LANES)));
    check(landing.first == applied + FIRST_OUTPUT && landing.last == landing.first,
          $sformatf("%s: lanes started at root edges %0d to %0d, STAMP %0d names quarter edge %0d after release edge %0d, expected %0d",
                    when, landing.first, landing.last, landing.stamp[15:0], applied,
                    landing.release_at, applied + FIRST_OUTPUT));
  endfunction

  task automatic sweep_commit_both_reset();
    response_t response;
    begin_sweep("commit_both_reset");
    @(negedge clk_root);
    rx_symbols = {(LANES * WORD_BITS / 16){16'h28d8}};
    rx_tone    = {(2 * LANES){10'h100}};
    rx_valid   = '1;
    for (int step = 0; step < BOTH_STEPS; step++) begin
      int       id;
      real      address_time;
      real      offset = (step + 0.5) * FABRIC_PERIOD / BOTH_STEPS;
      string    when;
      landing_t first;
      landing_t later;
      next_trial();
      recover();
      run_lanes();

      access(1'b1, ADDR_LANE_MAP, NEW_MAP, response);
      align_next_edge(((step % 16) + 0.5) / 16.0);
      id           = issue(1'b1, ADDR_CTRL, 32'h1, 1, 1);
      address_time = fabric_next_time;
      when         = $sformatf("root reset %0.3f ns after the commit's address phase", offset);
      root_reset_at(address_time + offset, RESET_EDGES);
      await(id, response);
      check(!response.abandoned && response.resp === 1'b0 && response.waits == 0
            && same_time(response.address_time, address_time),
            $sformatf("commit with a %s: abandoned %0d, response %b after %0d wait states, expected OKAY at once",
                      when, response.abandoned, response.resp, response.waits));

      // RESET OF BOTH SIDES
      observe_landing(first);

      // LATER ROOT RESET ALONE
      @(negedge clk_root);
      root_reset_at($realtime + period_ns / 4, RESET_EDGES);
      observe_landing(later);

      // The runner reads only lines that start with CROSSINGS, so this note stays in the log.
      $display("commit_both_reset trial %0d at %0.3f ns: STAMP %0d then %0d, lanes 0x%02h from edge %0d with data 0x%02h, then 0x%02h from edge %0d with data 0x%02h",
               trial, offset, first.stamp, later.stamp, first.seen, first.first, first.data,
               later.seen, later.first, later.data);
      if (first.stamp === 32'h0 && first.seen == '0) begin
        judge_nothing(first, {"after a ", when});
        judge_nothing(later, {"after a later root reset alone, with a ", when});
      end else begin
        judge_landed(first, {"after a ", when});
        judge_landed(later, {"after a later root reset alone, with a ", when});
      end
    end
    end_sweep();
  endtask

  // COMMIT CUT BY A FABRIC RESET
  // With lane 6 running on a landed commit and new values in the shadow registers, a CTRL write
  // of 1 is taken at each point of the quarter period and cut by a fabric reset alone that is low
  // at the edge ending its data phase. HWDATA[0] is still 1 after the reset. Nothing may be
  // committed, so COMMIT_BUSY stays 0, STAMP keeps the first landing's value and the lanes run on.
  task automatic sweep_commit_fabric_cut();
    response_t response;
    bit        lanes_ready = 1'b0;
    begin_sweep("commit_fabric_cut");
    @(negedge clk_root);
    rx_symbols = {(LANES * WORD_BITS / 16){16'h28d8}};
    rx_tone    = {(2 * LANES){10'h100}};
    rx_valid   = '1;
    for (int edges = 1; edges <= CUT_EDGES; edges++) begin
      for (int phase = 0; phase < COMMIT_PHASES; phase++) begin
        int               failed_before;
        int               cut_id;
        int               status_id;
        real              address_time;
        real              fraction = (phase + 0.5) / COMMIT_PHASES;
        logic [31:0]      landed;
        logic [31:0]      gain;
        logic [31:0]      pilot;
        logic [LANES-1:0] running;
        string            when;
        response_t        cut;
        response_t        status;
        next_trial();
        recover();
        failed_before = sweep_failures;

        // FIRST LANDING
        // run_lanes times lane 6 from rest, so while lane 6 runs a map without it is committed first.
        if (!lanes_ready) begin
          running = valid_now();
          if (running[6] !== 1'b0) commit(NEW_MAP, GAIN_RESET, 32'h0);
          run_lanes();
        end
        access(1'b0, ADDR_STAMP, '0, response);
        landed = response.data;
        check(response.resp === 1'b0 && landed[15:0] !== '0 && !$isunknown(landed),
              $sformatf("STAMP reads 0x%08h with lane 6 running, expected a landing", landed));

        // NEW SHADOW VALUES
        gain  = 32'h0000_0540 + 32'(trial % 64);
        pilot = 32'(1 + trial % 15);
        access(1'b1, ADDR_LANE_MAP, NEW_MAP, response);
        access(1'b1, ADDR_GAIN, gain, response);
        access(1'b1, ADDR_PILOT, pilot, response);
        poll_status(32'h0, COMMIT_BUSY | ROOT_IN_RESET, "0 before the cut commit");

        // CUT COMMIT
        // The STATUS read is queued behind the CTRL write, so the master places its address
        // phase at the first edge with rst_fabric_n high.
        arm_lanes();
        align_next_edge(fraction);
        cut_id       = issue(1'b1, ADDR_CTRL, 32'h1, 0, edges);
        status_id    = issue(1'b0, ADDR_STATUS);
        address_time = fabric_next_time;
        when         = $sformatf("after a CTRL write of 1 at %0.3f of the quarter period, cut by a fabric reset of %0d %s from the end of its data phase",
                                 fraction, edges, edges == 1 ? "edge" : "edges");
        await(cut_id, cut);
        await(status_id, status);
        check(cut.abandoned && same_time(cut.address_time, address_time),
              $sformatf("CTRL write not taken at its address phase or not cut in its data phase, abandoned %0d",
                        cut.abandoned));
        check(!status.abandoned && status.resp === 1'b0 && status.waits == 0
              && status.address_edge == cut.address_edge + edges + 1 && status.address_hwdata[0] === 1'b1,
              $sformatf("first STATUS read %s: response %b after %0d wait states, address phase at fabric edge %0d with HWDATA 0x%0h, expected edge %0d with HWDATA[0] 1",
                        when, status.resp, status.waits, status.address_edge, status.address_hwdata,
                        cut.address_edge + edges + 1));
        check(status.data[1:0] === 2'b00,
              $sformatf("first STATUS read %s: 0x%0h, COMMIT_BUSY %b, expected 0", when,
                        status.data, status.data[0]));

        // AFTER THE CUT
        repeat (SETTLE_CYCLES) next_cycle();
        access(1'b0, ADDR_STATUS, '0, response);
        check(response.resp === 1'b0 && response.data[1:0] === 2'b00,
              $sformatf("STATUS %0d fabric cycles %s: response %b with 0x%0h, expected 0",
                        SETTLE_CYCLES, when, response.resp, response.data));
        access(1'b0, ADDR_STAMP, '0, response);
        check(response.resp === 1'b0 && response.data === landed,
              $sformatf("STAMP %s: 0x%0h, expected the first landing's 0x%0h", when,
                        response.data, landed));
        access(1'b0, ADDR_LANE_MAP, '0, response);
        check(response.resp === 1'b0 && response.data === 32'h0,
              $sformatf("LANE_MAP %s: 0x%08h, expected its reset value 0", when, response.data));
        access(1'b0, ADDR_GAIN, '0, response);
        check(response.resp === 1'b0 && response.data === GAIN_RESET,
              $sformatf("GAIN %s: 0x%08h, expected its reset value 0x%08h", when, response.data,
                        GAIN_RESET));
        access(1'b0, ADDR_PILOT, '0, response);
        check(response.resp === 1'b0 && response.data === 32'h0,
              $sformatf("PILOT %s: 0x%08h, expected its reset value 0", when, response.data));

        // LANES
        wait_root_edge(root_edge + LANE_EDGES);
        running = valid_now();
        check(lanes_seen == '0 && lanes_dropped == '0 && (lanes_data & ~RUNNING_LANES) == '0
              && running === RUNNING_LANES,
              $sformatf("lanes %s: %s started, %s stopped, %s had data and %s run, expected %s running on",
                        when, lane_list(lanes_seen), lane_list(lanes_dropped),
                        lane_list(lanes_data), lane_list(running), lane_list(RUNNING_LANES)));
        lanes_armed = 1'b0;
        lanes_ready = sweep_failures == failed_before;
      end
    end
    end_sweep();
  endtask

  // MAIN
  real watchdog_ns = 4.0e6;

  initial begin
    clk_root     = 1'b0;
    clk_fabric   = 1'b0;
    rst_root_n   = 1'b0;
    rst_fabric_n = 1'b0;
    rx_symbols   = '0;
    rx_tone      = '0;
    rx_valid     = '0;
    rx_pilot     = '0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;
    seen_ready   = 1'b0;
    seen_resp    = 1'b0;
    seen_data    = '0;

    period_ns = 0.888889;
    selected  = "all";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sweeps=%s", selected));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    first_edge = period_ns;

    fork
      drive_root();
      drive_fabric();
      run_master();
      watch_lanes();
      begin
        wait_until(watchdog_ns);
        fail($sformatf("watchdog: the sweeps ran past %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // power-up, with the root reset released after 16 edges
    root_reset_at(0.0, 16);
    wait_root_running(40);
    bus_idle(2);
    begin
      response_t response;
      access(1'b0, ADDR_ID, '0, response);
      check(response.resp === 1'b0 && response.data === ID_VALUE,
            $sformatf("ID reads 0x%08h after power-up", response.data));
    end

    if (wanted("slip_root_reset")) sweep_slip_root_reset();
    if (wanted("slip_fabric_cut")) sweep_slip_fabric_cut();
    if (wanted("status_root_reset")) sweep_status_root_reset();
    if (wanted("commit_root_reset")) sweep_commit_root_reset();
    if (wanted("commit_both_reset")) sweep_commit_both_reset();
    if (wanted("commit_fabric_cut")) sweep_commit_fabric_cut();
    finish_run();
  end

endmodule
