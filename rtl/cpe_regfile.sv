// AHB-Lite register file with the commit and slip-count snapshot handshakes to the root.
module cpe_regfile
  import cpe_pkg::*;
(
  // FABRIC
  input  logic                       clk_fabric,
  input  logic                       rst_fabric_n,
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  // ROOT
  input  logic                       clk_quarter,
  input  logic                       root_rst_n,
  input  logic [STAMP_BITS-1:0]      quarter_count,

  // ACTIVE CONFIGURATION
  output logic [LANES-1:0]           cfg_assigned,
  output logic [LANES*3-1:0]         cfg_group,
  output logic [LANES*3-1:0]         cfg_group_next,   // groups after the coming quarter edge
  output logic [GAIN_BITS-1:0]       cfg_gain,
  output logic [SHIFT_BITS-1:0]      cfg_shift,
  output logic [3:0]                 cfg_pilot,

  // SLIP COUNT SNAPSHOT
  output logic                       snapshot_take,
  output logic [2:0]                 snapshot_lane,
  output logic                       snapshot_clear,
  input  logic [SLIP_COUNT_BITS-1:0] snapshot_count
);

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_STAMP    = 12'h00C;
  localparam logic [11:0] ADDR_LANE_MAP = 12'h010;
  localparam logic [11:0] ADDR_GAIN     = 12'h014;
  localparam logic [11:0] ADDR_PILOT    = 12'h018;
  localparam logic [6:0]  PAGE_SLIP     = 7'h01;      // 0x020 to 0x03C
  localparam logic [6:0]  PAGE_CLEAR    = 7'h02;      // 0x040 to 0x05C

  localparam int          MAP_BITS      = 4 * LANES;
  localparam int          GAIN_FIELDS   = GAIN_BITS + SHIFT_BITS;
  localparam logic [31:0] ID_VALUE      = 32'h4350_4501;
  localparam logic [GAIN_FIELDS-1:0] GAIN_RESET = 12'h640;

  // CROSSINGS
  logic                   root_ready_fabric;
  logic                   root_in_reset;
  logic                   commit_ack_fabric;
  logic                   snapshot_ack_fabric;
  logic                   configured_fabric;
  logic                   commit_request_root;
  logic                   snapshot_request_root;
  logic                   handshake_clear;
  logic [2:0]             quiet_q;           // cycles left after a reset of both sides

  // ADDRESS PHASE
  logic                   transfer;
  logic                   select_id;
  logic                   select_ctrl;
  logic                   select_status;
  logic                   select_stamp;
  logic                   select_map;
  logic                   select_gain;
  logic                   select_pilot;
  logic                   select_slip;
  logic                   select_clear;
  logic                   known;
  logic                   read_only;
  logic                   refused;
  logic                   commit_check;
  logic                   snapshot_read;
  logic [31:0]            read_value;

  // DATA PHASE
  logic                   write_map_q;
  logic                   write_gain_q;
  logic                   write_pilot_q;
  logic                   write_ctrl_q;
  logic                   commit_check_q;
  logic                   snapshot_wait_q;
  logic                   hreadyout_q;
  logic                   hresp_q;
  logic [31:0]            hrdata_q;

  // SHADOW REGISTERS
  logic [MAP_BITS-1:0]    map_q;
  logic [GAIN_FIELDS-1:0] gain_q;
  logic [3:0]             pilot_q;
  logic [MAP_BITS-1:0]    map_next;
  logic [GAIN_FIELDS-1:0] gain_next;
  logic [3:0]             pilot_next;

  // COMMIT, FABRIC SIDE
  logic [MAP_BITS-1:0]    committed_map;
  logic [GAIN_FIELDS-1:0] committed_gain;
  logic [3:0]             committed_pilot;
  logic                   committed_valid;
  logic                   send_pending;
  logic                   commit_request_q;
  logic                   commit_release_q;
  logic                   commit_raise;
  logic                   commit_done;
  logic                   send_landed;
  logic                   send_reset_seen_q; // the root was in reset during this send
  logic                   commit_accept;
  logic                   busy;
  logic                   busy_now;
  logic [STAMP_BITS-1:0]  stamp_fabric;
  logic                   clear_armed;       // fabric reset not yet followed by a running root
  logic                   copy_clear;
  logic                   send_cut_q;        // a reset of both sides ended this send's request
  logic                   cut_landed;

  // SNAPSHOT, FABRIC SIDE
  logic [2:0]             read_lane_q;
  logic                   read_clear_q;
  logic                   snapshot_issued_q; // the waiting read owns the request
  logic                   snapshot_request_q;
  logic                   snapshot_release_q;
  logic                   snapshot_raise;
  logic                   snapshot_done;
  logic [2:0]             snapshot_lane_q;
  logic                   snapshot_clear_q;

  // ROOT SIDE
  logic [MAP_BITS-1:0]    active_map;
  logic [GAIN_FIELDS-1:0] active_gain;
  logic [3:0]             active_pilot;
  logic [STAMP_BITS-1:0]  stamp_root;
  logic                   root_configured;
  logic [MAP_BITS-1:0]    staged_map;
  logic [GAIN_FIELDS-1:0] staged_gain;
  logic [3:0]             staged_pilot;
  logic                   commit_staged_q;
  logic                   commit_stage;
  logic                   commit_apply;
  logic                   commit_ack_q;
  logic                   commit_landed_q;   // applied, not answered in reset
  logic                   snapshot_ack_q;
  logic                   snapshot_valid_q;  // recorded, not answered in reset

  // SYNCHRONIZERS INTO THE FABRIC
  cpe_sync u_root_reset_sync (
    .clk      (clk_fabric),
    .async_in (root_rst_n),
    .sync_out (root_ready_fabric)
  );

  cpe_sync u_commit_ack_sync (
    .clk      (clk_fabric),
    .async_in (commit_ack_q),
    .sync_out (commit_ack_fabric)
  );

  cpe_sync u_snapshot_ack_sync (
    .clk      (clk_fabric),
    .async_in (snapshot_ack_q),
    .sync_out (snapshot_ack_fabric)
  );

  cpe_sync u_configured_sync (
    .clk      (clk_fabric),
    .async_in (root_configured),
    .sync_out (configured_fabric)
  );

  assign root_in_reset = !root_ready_fabric;

  // ADDRESS DECODE
  // The slave's own hreadyout is included so that a stalled data phase never
  // takes the next address, even where ahb_hready is tied high.
  assign transfer      = ahb_hsel && ahb_hready && hreadyout_q && ahb_htrans[1];
  assign select_id     = (ahb_haddr == ADDR_ID);
  assign select_ctrl   = (ahb_haddr == ADDR_CTRL);
  assign select_status = (ahb_haddr == ADDR_STATUS);
  assign select_stamp  = (ahb_haddr == ADDR_STAMP);
  assign select_map    = (ahb_haddr == ADDR_LANE_MAP);
  assign select_gain   = (ahb_haddr == ADDR_GAIN);
  assign select_pilot  = (ahb_haddr == ADDR_PILOT);
  assign select_slip   = (ahb_haddr[11:5] == PAGE_SLIP) && (ahb_haddr[1:0] == 2'd0);
  assign select_clear  = (ahb_haddr[11:5] == PAGE_CLEAR) && (ahb_haddr[1:0] == 2'd0);

  assign known     = select_id || select_ctrl || select_status || select_stamp || select_map || select_gain || select_pilot || select_slip || select_clear;
  assign read_only = select_id || select_status || select_stamp || select_slip || select_clear;

  assign refused = (ahb_hsize != 3'd2) || !known || (ahb_hwrite && read_only) || (!ahb_hwrite && (select_slip || select_clear) && root_in_reset);

  // Whether a CTRL write commits is known only from its data, so while a commit
  // would be refused the write waits one cycle for ahb_hwdata.
  assign busy_now      = busy || commit_accept;
  assign commit_check  = ahb_hwrite && select_ctrl && (busy_now || root_in_reset);
  assign snapshot_read = !ahb_hwrite && (select_slip || select_clear);

  // SHADOW REGISTERS
  assign map_next   = write_map_q ? ahb_hwdata[MAP_BITS-1:0] : map_q;
  assign gain_next  = write_gain_q ? ahb_hwdata[GAIN_FIELDS-1:0] : gain_q;
  assign pilot_next = write_pilot_q ? ahb_hwdata[3:0] : pilot_q;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      map_q   <= '0;
      gain_q  <= GAIN_RESET;
      pilot_q <= '0;
    end else begin
      map_q   <= map_next;
      gain_q  <= gain_next;
      pilot_q <= pilot_next;
    end
  end

  // READ DATA
  // Reads see the next register values, so a read right after a write returns
  // the written data.
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_status) begin
      read_value[1:0] = {root_in_reset, busy_now};
    end
    if (select_stamp) begin
      read_value[STAMP_BITS-1:0] = stamp_fabric;
    end
    if (select_map) begin
      read_value[MAP_BITS-1:0] = map_next;
    end
    if (select_gain) begin
      read_value[GAIN_FIELDS-1:0] = gain_next;
    end
    if (select_pilot) begin
      read_value[3:0] = pilot_next;
    end
  end

  // WRITE DATA PHASE
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      write_map_q   <= 1'b0;
      write_gain_q  <= 1'b0;
      write_pilot_q <= 1'b0;
      write_ctrl_q  <= 1'b0;
    end else begin
      write_map_q   <= transfer && ahb_hwrite && !refused && select_map;
      write_gain_q  <= transfer && ahb_hwrite && !refused && select_gain;
      write_pilot_q <= transfer && ahb_hwrite && !refused && select_pilot;
      write_ctrl_q  <= transfer && ahb_hwrite && !refused && select_ctrl && !commit_check;
    end
  end

  // RESPONSE
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
      hrdata_q        <= '0;
      commit_check_q  <= 1'b0;
      snapshot_wait_q <= 1'b0;
    end else if (commit_check_q) begin
      commit_check_q <= 1'b0;
      hresp_q        <= ahb_hwdata[0];
      hreadyout_q    <= !ahb_hwdata[0];
    end else if (hresp_q && !hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else if (snapshot_wait_q) begin
      if (root_in_reset) begin
        snapshot_wait_q <= 1'b0;
        hresp_q         <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_wait_q <= 1'b0;
        hresp_q         <= !snapshot_valid_q;
        hreadyout_q     <= snapshot_valid_q;
        hrdata_q        <= snapshot_valid_q ? 32'(snapshot_count) : '0;
      end
    end else if (transfer) begin
      hrdata_q <= (!ahb_hwrite && !refused) ? read_value : '0;
      if (refused) begin
        hresp_q     <= 1'b1;
        hreadyout_q <= 1'b0;
      end else if (commit_check || snapshot_read) begin
        hresp_q         <= 1'b0;
        hreadyout_q     <= 1'b0;
        commit_check_q  <= commit_check;
        snapshot_wait_q <= snapshot_read;
      end else begin
        hresp_q     <= 1'b0;
        hreadyout_q <= 1'b1;
      end
    end else begin
      hresp_q     <= 1'b0;
      hreadyout_q <= 1'b1;
      hrdata_q    <= '0;
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  // COMMITTED COPY
  // A fabric reset alone keeps the committed copy and a pending send. They are
  // cleared only while the root is in reset as well. The root's reset shows here
  // two edges late, so a fabric reset stays armed until the root is seen running.
  // A power-on with the shorter fabric reset then still clears them.
  assign commit_accept = rst_fabric_n && write_ctrl_q && ahb_hwdata[0];
  assign busy          = send_pending || commit_request_q || commit_release_q || quiet_q != '0
                         || (root_in_reset && committed_valid);
  assign copy_clear    = root_in_reset && clear_armed;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      clear_armed <= 1'b1;
    end else if (!root_in_reset) begin
      clear_armed <= 1'b0;
    end
  end

  // The copy itself is only loaded, never cleared, so the root can never stage it
  // while it changes.
  always_ff @(posedge clk_fabric) begin
    if (copy_clear) begin
      committed_valid <= 1'b0;
    end else if (commit_accept || cut_landed) begin
      committed_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (commit_accept) begin
      committed_map   <= map_q;
      committed_gain  <= gain_q;
      committed_pilot <= pilot_q;
    end
  end

  // A root that has been in reset, or has lost its configuration, gets the
  // committed copy again. Only an acknowledge of a copy applied outside a root
  // reset ends the send.
  assign send_landed = commit_done && commit_landed_q && !send_reset_seen_q && !root_in_reset;

  always_ff @(posedge clk_fabric) begin
    if (copy_clear) begin
      send_pending <= 1'b0;
    end else if (commit_accept || (root_in_reset && committed_valid)) begin
      send_pending <= 1'b1;
    end else if (send_landed) begin
      send_pending <= 1'b0;
    end else if (!commit_request_q && !commit_release_q && committed_valid && !configured_fabric) begin
      send_pending <= 1'b1;
    end
  end

  // HANDSHAKES, FABRIC SIDE
  // A request stays high until its acknowledge is seen, through a reset of either
  // side, and the next one waits for the acknowledge to fall. Only a reset of both
  // sides ends a handshake early. The root may still answer or stage the abandoned
  // request, so for eight cycles after it no request is raised and no commit taken.
  assign handshake_clear = copy_clear;

  always_ff @(posedge clk_fabric) begin
    if (handshake_clear) begin
      quiet_q <= '1;
    end else if (quiet_q != '0) begin
      quiet_q <= quiet_q - 1'b1;
    end
  end

  // A send whose request such a reset ends can still be applied by a root that is
  // leaving reset. Any apply is over and seen here by the last quiet cycle, and only
  // that send can have given the root a configuration since its reset. So the copy,
  // which no commit can load meanwhile, is kept and the landing's stamp taken.
  assign cut_landed = send_cut_q && quiet_q == 3'd1 && !handshake_clear && configured_fabric;

  always_ff @(posedge clk_fabric) begin
    if (handshake_clear) begin
      send_cut_q <= send_cut_q || commit_request_q;
    end else if (quiet_q == '0) begin
      send_cut_q <= 1'b0;
    end
  end

  // COMMIT HANDSHAKE, FABRIC SIDE
  assign commit_raise = send_pending && !root_in_reset && quiet_q == '0 && !commit_request_q
                        && !commit_release_q && !commit_ack_fabric;
  assign commit_done  = commit_request_q && commit_ack_fabric;

  always_ff @(posedge clk_fabric) begin
    if (handshake_clear) begin
      commit_request_q <= 1'b0;
      commit_release_q <= 1'b0;
    end else if (commit_done) begin
      commit_request_q <= 1'b0;
      commit_release_q <= 1'b1;
    end else if (commit_release_q) begin
      if (!commit_ack_fabric) begin
        commit_release_q <= 1'b0;
      end
    end else if (commit_raise) begin
      commit_request_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (commit_raise) begin
      send_reset_seen_q <= 1'b0;
    end else if (root_in_reset) begin
      send_reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (root_in_reset) begin
      stamp_fabric <= '0;
    end else if (send_landed || cut_landed) begin
      stamp_fabric <= stamp_root;
    end
  end

  // SNAPSHOT HANDSHAKE, FABRIC SIDE
  // A read that a fabric reset abandons keeps its request, and the next read waits
  // for it to end.
  assign snapshot_raise = rst_fabric_n && snapshot_wait_q && !snapshot_issued_q && !root_in_reset
                          && quiet_q == '0 && !snapshot_request_q && !snapshot_release_q
                          && !snapshot_ack_fabric;
  assign snapshot_done  = snapshot_issued_q && snapshot_request_q && snapshot_ack_fabric;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      read_lane_q  <= '0;
      read_clear_q <= 1'b0;
    end else if (transfer && snapshot_read && !refused) begin
      read_lane_q  <= ahb_haddr[4:2];
      read_clear_q <= select_clear;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n || !snapshot_wait_q || root_in_reset || snapshot_done) begin
      snapshot_issued_q <= 1'b0;
    end else if (snapshot_raise) begin
      snapshot_issued_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (handshake_clear) begin
      snapshot_request_q <= 1'b0;
      snapshot_release_q <= 1'b0;
    end else if (snapshot_request_q) begin
      if (snapshot_ack_fabric) begin
        snapshot_request_q <= 1'b0;
        snapshot_release_q <= 1'b1;
      end
    end else if (snapshot_release_q) begin
      if (!snapshot_ack_fabric) begin
        snapshot_release_q <= 1'b0;
      end
    end else if (snapshot_raise) begin
      snapshot_request_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (snapshot_raise) begin
      snapshot_lane_q  <= read_lane_q;
      snapshot_clear_q <= read_clear_q;
    end
  end

  // SYNCHRONIZERS INTO THE ROOT
  // These run on the quarter clock, which is the only clock of their readers, so
  // the commit and snapshot decisions have a whole quarter cycle to settle.
  cpe_sync u_commit_request_sync (
    .clk      (clk_quarter),
    .async_in (commit_request_q),
    .sync_out (commit_request_root)
  );

  cpe_sync u_snapshot_request_sync (
    .clk      (clk_quarter),
    .async_in (snapshot_request_q),
    .sync_out (snapshot_request_root)
  );

  // COMMIT HANDSHAKE, ROOT SIDE
  // The committed copy is stable while the request is high, so it is staged
  // without synchronizers at one quarter edge and applied at the next. The
  // tracker then sees the coming groups from a root register. A request seen in
  // reset is acknowledged at once and applies nothing. The acknowledge follows
  // the request alone, and the stamp changes only when a copy is applied, so a
  // root reset never moves either while the fabric may read them.
  assign commit_stage = root_rst_n && commit_request_root && !commit_staged_q && !commit_ack_q;
  assign commit_apply = root_rst_n && commit_staged_q;

  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      staged_map      <= '0;
      staged_gain     <= '0;
      staged_pilot    <= '0;
      commit_staged_q <= 1'b0;
    end else if (commit_stage) begin
      staged_map      <= committed_map;
      staged_gain     <= committed_gain;
      staged_pilot    <= committed_pilot;
      commit_staged_q <= 1'b1;
    end else begin
      commit_staged_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      active_map      <= '0;
      active_gain     <= '0;
      active_pilot    <= '0;
      root_configured <= 1'b0;
    end else if (commit_apply) begin
      active_map      <= staged_map;
      active_gain     <= staged_gain;
      active_pilot    <= staged_pilot;
      root_configured <= 1'b1;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!commit_request_root) begin
      commit_ack_q <= 1'b0;
    end else if (!commit_ack_q && (commit_apply || !root_rst_n)) begin
      commit_ack_q    <= 1'b1;
      commit_landed_q <= commit_apply;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (commit_apply) begin
      stamp_root <= quarter_count + 1'b1;
    end
  end

  // The tracker loads the next groups only while the root runs, so the staged flag alone
  // selects them. This keeps the root reset, a clk_root register, out of the tracker's
  // adders, which have one root cycle from it to the quarter edge.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cfg_assigned[l]          = active_map[4*l+3];
      cfg_group[3*l +: 3]      = active_map[4*l +: 3];
      cfg_group_next[3*l +: 3] = commit_staged_q ? staged_map[4*l +: 3] : active_map[4*l +: 3];
    end
  end

  assign cfg_gain  = active_gain[0 +: GAIN_BITS];
  assign cfg_shift = active_gain[GAIN_BITS +: SHIFT_BITS];
  assign cfg_pilot = active_pilot;

  // SNAPSHOT HANDSHAKE, ROOT SIDE
  // As for the commit, a request seen in reset is acknowledged without a snapshot,
  // and the recorded count is left as it is for the fabric to read.
  assign snapshot_take  = root_rst_n && snapshot_request_root && !snapshot_ack_q;
  assign snapshot_lane  = snapshot_lane_q;
  assign snapshot_clear = snapshot_clear_q;

  always_ff @(posedge clk_quarter) begin
    if (!snapshot_request_root) begin
      snapshot_ack_q <= 1'b0;
    end else if (!snapshot_ack_q) begin
      snapshot_ack_q   <= 1'b1;
      snapshot_valid_q <= root_rst_n;
    end
  end

endmodule
