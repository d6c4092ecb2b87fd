// Slip corrector of one lane: pilot capture, lookback buffer and quadrant rotation.
module cpe_slip_correct
  import cpe_pkg::*;
(
  input  logic                    clk_root,
  input  logic                    root_rst_n,
  input  logic [1:0]              sync_phase,
  input  logic                    lane_enable,

  // FROM THE LANE
  input  logic [WORD_BITS-1:0]    soft_symbols,
  input  logic                    soft_valid,
  input  logic                    soft_pilot,
  input  logic [1:0]              soft_tag,

  // DETECTOR
  output logic                    pilot_pending,
  output logic [4*SYM_BITS-1:0]   pilot_symbols,   // symbol 4 over symbol 0
  output logic [1:0]              pilot_tag,
  input  logic [1:0]              decision,

  // EAST
  output logic [WORD_BITS-1:0]    fec_symbols,
  output logic                    fec_valid,

  // TEST
  input  logic                    test_mode
);

  localparam int ADDR_BITS   = 6;
  localparam int HALF_BITS   = WORD_BITS / 2;
  localparam int SIDE_STAGES = LOOKBACK_WORDS + 2;   // write edge to rotation stage
  localparam int READ_STAGE  = LOOKBACK_WORDS - 1;
  localparam int PILOT_BITS  = 2 * SYM_BITS;

  logic                        clk_lane;
  logic                        enable_seen;
  logic [1:0]                  clear_count;
  logic                        clear;
  logic                        gate_enable;

  logic [WORD_BITS-1:0]        in_symbols;
  logic                        in_valid;
  logic                        in_pilot;
  logic [1:0]                  in_tag;
  logic                        pilot_take;

  logic [SIDE_STAGES-1:0]      side_valid;
  logic [SIDE_STAGES-1:0]      side_pilot;
  logic [SIDE_STAGES-1:0][1:0] side_tag;

  logic [ADDR_BITS-1:0]        write_addr;
  logic [ADDR_BITS-1:0]        read_addr;
  logic                        write_enable;
  logic                        read_enable;
  logic [WORD_BITS-1:0]        read_data;
  logic [WORD_BITS-1:0]        held_symbols;

  logic                        rotate_valid;
  logic                        rotate_pilot;
  logic [1:0]                  rotate_tag;
  logic [1:0]                  held_decision;     // decision of the current pilot interval
  logic                        held_known;        // a pilot has been rotated since the clear
  logic                        interval_known;
  logic [1:0]                  interval_decision;
  logic [1:0]                  rotation;
  logic [WORD_BITS-1:0]        rotated;

  // LANE CLEAR
  // A change of the lane enable clears every flop here at the next four edges,
  // with the gate held open for them.
  assign clear       = !root_rst_n || (lane_enable != enable_seen) || (clear_count != 2'd0);
  assign gate_enable = lane_enable || clear;

  cpe_clock_gate u_gate (
    .clk         (clk_root),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_lane)
  );

  always_ff @(posedge clk_lane) begin
    if (!root_rst_n) begin
      enable_seen <= 1'b0;
      clear_count <= 2'd0;
    end else if (lane_enable != enable_seen) begin
      enable_seen <= lane_enable;
      clear_count <= 2'd3;
    end else if (clear_count != 2'd0) begin
      clear_count <= clear_count - 2'd1;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk_lane) begin
    in_symbols <= soft_symbols;
  end

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      in_valid <= 1'b0;
      in_pilot <= 1'b0;
      in_tag   <= 2'd0;
    end else begin
      in_valid <= soft_valid;
      in_pilot <= soft_pilot;
      in_tag   <= soft_tag;
    end
  end

  // PILOT HOLD
  // The detector samples the held pilot at the next quarter edge, which can be
  // the very next root edge.
  assign pilot_take = soft_valid && soft_pilot;

  always_ff @(posedge clk_lane) begin
    if (pilot_take) begin
      pilot_symbols <= {soft_symbols[4*PILOT_BITS +: PILOT_BITS], soft_symbols[0 +: PILOT_BITS]};
      pilot_tag     <= soft_tag;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      pilot_pending <= 1'b0;
    end else if (pilot_take) begin
      pilot_pending <= 1'b1;
    end else if (sync_phase == 2'd3) begin
      pilot_pending <= 1'b0;
    end
  end

  // SIDEBAND DELAY
  always_ff @(posedge clk_lane) begin
    if (clear) begin
      side_valid <= '0;
      side_pilot <= '0;
      side_tag   <= '0;
    end else begin
      side_valid <= {side_valid[SIDE_STAGES-2:0], in_valid};
      side_pilot <= {side_pilot[SIDE_STAGES-2:0], in_pilot};
      side_tag   <= {side_tag[SIDE_STAGES-2:0], in_tag};
    end
  end

  // LOOKBACK BUFFER
  always_ff @(posedge clk_lane) begin
    if (clear) begin
      write_addr <= '0;
    end else begin
      write_addr <= write_addr + 1'b1;
    end
  end

  assign read_addr    = write_addr - ADDR_BITS'(LOOKBACK_WORDS);
  assign write_enable = in_valid;
  assign read_enable  = side_valid[READ_STAGE];

  cpe_sram_64x64 u_lookback_low (
    .clk          (clk_lane),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (in_symbols[0 +: HALF_BITS]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[0 +: HALF_BITS])
  );

  cpe_sram_64x64 u_lookback_high (
    .clk          (clk_lane),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (in_symbols[HALF_BITS +: HALF_BITS]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[HALF_BITS +: HALF_BITS])
  );

  // The read trails the write by a fixed distance, so the two never meet on one
  // address, whose result the macro leaves to its model.
  always_ff @(posedge clk_lane) begin
    if (write_enable && read_enable) begin
      assert (write_addr != read_addr);
    end
  end

  // READ REGISTER
  always_ff @(posedge clk_lane) begin
    held_symbols <= read_data;
  end

  // ROTATION
  // A pilot word takes the decision of this cycle, and the words after it up to
  // the next pilot reuse that decision.
  assign rotate_valid      = side_valid[SIDE_STAGES-1];
  assign rotate_pilot      = side_pilot[SIDE_STAGES-1];
  assign rotate_tag        = side_tag[SIDE_STAGES-1];
  assign interval_decision = (rotate_valid && rotate_pilot) ? decision : held_decision;
  assign interval_known    = (rotate_valid && rotate_pilot) || held_known;

  // Words ahead of the first pilot after a clear keep their own tag, which
  // survives the clear, so they are not rotated.
  assign rotation          = interval_known ? interval_decision - rotate_tag : 2'd0;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      held_decision <= 2'd0;
      held_known    <= 1'b0;
    end else if (rotate_valid && rotate_pilot) begin
      held_decision <= decision;
      held_known    <= 1'b1;
    end
  end

  function automatic logic [SYM_BITS-1:0] negate(input logic [SYM_BITS-1:0] value);
    if (value == {1'b1, {(SYM_BITS-1){1'b0}}}) begin
      return {1'b0, {(SYM_BITS-1){1'b1}}};
    end
    return -value;
  endfunction

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      logic [SYM_BITS-1:0] real_part;
      logic [SYM_BITS-1:0] imag_part;
      real_part = held_symbols[2*SYM_BITS*k +: SYM_BITS];
      imag_part = held_symbols[2*SYM_BITS*k+SYM_BITS +: SYM_BITS];
      case (rotation)
        2'd0: begin
          rotated[2*SYM_BITS*k +: SYM_BITS]          = real_part;
          rotated[2*SYM_BITS*k+SYM_BITS +: SYM_BITS] = imag_part;
        end
        2'd1: begin
          rotated[2*SYM_BITS*k +: SYM_BITS]          = imag_part;
          rotated[2*SYM_BITS*k+SYM_BITS +: SYM_BITS] = negate(real_part);
        end
        2'd2: begin
          rotated[2*SYM_BITS*k +: SYM_BITS]          = negate(real_part);
          rotated[2*SYM_BITS*k+SYM_BITS +: SYM_BITS] = negate(imag_part);
        end
        default: begin
          rotated[2*SYM_BITS*k +: SYM_BITS]          = negate(imag_part);
          rotated[2*SYM_BITS*k+SYM_BITS +: SYM_BITS] = real_part;
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_lane) begin
    if (clear || !rotate_valid) begin
      fec_symbols <= '0;
    end else begin
      fec_symbols <= rotated;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= rotate_valid;
    end
  end

endmodule
