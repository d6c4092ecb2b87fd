// Common-phase tracker: per-group states, per-lane offsets, seeding and slip steps.
module cpe_tracker
  import cpe_pkg::*;
(
  input  logic                          clk_quarter,
  input  logic                          root_rst_n,

  // ACTIVE CONFIGURATION
  input  logic [LANES-1:0]              cfg_assigned,
  input  logic [LANES*3-1:0]            cfg_group,
  input  logic [LANES*3-1:0]            cfg_group_next,   // groups after this quarter edge
  input  logic [GAIN_BITS-1:0]          cfg_gain,
  input  logic [SHIFT_BITS-1:0]         cfg_shift,

  // LANES
  input  logic [LANES*2*PHASE_BITS-1:0] est_phase,
  input  logic [LANES-1:0]              est_valid,

  // DETECTOR
  input  logic [LANES*2-1:0]            decision,
  output logic [LANES-1:0]              lane_settled,

  // LANE PHASES
  output logic [LANES*STATE_BITS-1:0]   lane_reference,   // group state plus lane offset, rounded
  output logic [LANES*2-1:0]            lane_tag
);

  localparam int WRAP_BITS    = ANGLE_BITS + FRAC_BITS;   // innovation within +-pi/4
  localparam int NU_BITS      = WRAP_BITS + 1;
  localparam int SUM_NU_BITS  = NU_BITS + 3;
  localparam int WEIGHT_BITS  = 15;
  localparam int PRODUCT_BITS = SUM_NU_BITS + WEIGHT_BITS + 1;
  localparam int STEP_SHIFT   = 15;
  localparam int SETTLE_BITS  = $clog2(SETTLE_UPDATES + 1);
  localparam int MEMBER_BITS  = $clog2(LANES + 1);
  localparam logic [FRAC_BITS-1:0] HALF_STEP = {1'b1, {(FRAC_BITS-1){1'b0}}};

  // CAPTURED ESTIMATES
  logic [LANES-1:0][2*PHASE_BITS-1:0]      captured_phase;
  logic [LANES-1:0]                        captured_valid;

  // STATE
  logic [GROUPS-1:0][STATE_BITS-1:0]       state_q;
  logic [LANES-1:0][STATE_BITS-1:0]        offset_q;
  logic [LANES-1:0][1:0]                   tag_q;
  logic [LANES-1:0][SETTLE_BITS-1:0]       settle_q;
  logic [LANES-1:0]                        seed_pending_q;
  logic [LANES-1:0]                        previous_assigned;
  logic [LANES-1:0][2:0]                   previous_group;
  logic [LANES-1:0][STATE_BITS-1:0]        reference_q;      // rounded group state plus offset

  // LANE TERMS
  logic [LANES-1:0][2:0]                   group_of;
  logic [LANES-1:0]                        seed_pending;
  logic [LANES-1:0]                        established;
  logic [LANES-1:0]                        settled;
  logic [LANES-1:0]                        ready;
  logic [LANES-1:0]                        tracking;
  logic [LANES-1:0]                        seeding;
  logic [LANES-1:0][PHASE_BITS-1:0]        first_phase;
  logic [LANES-1:0][PHASE_BITS-1:0]        second_phase;
  logic [LANES-1:0][STATE_BITS-1:0]        second_error;
  logic [LANES-1:0][NU_BITS-1:0]           innovation;

  // GROUP TERMS
  logic [GROUPS-1:0]                       group_established;
  logic [GROUPS-1:0]                       group_seeded;
  logic [GROUPS-1:0][PHASE_BITS-1:0]       seed_phase;
  logic [GROUPS-1:0][MEMBER_BITS-1:0]      members;
  logic [GROUPS-1:0][SUM_NU_BITS-1:0]      innovation_sum;
  logic [2**MEMBER_BITS-1:0][WEIGHT_BITS-1:0] weight_table;
  logic [GROUPS-1:0][WEIGHT_BITS-1:0]      weight;
  logic [GROUPS-1:0][STATE_BITS-1:0]       state_next;
  logic [LANES-1:0]                        seeds_group;

  // NEXT LANE VALUES
  logic [LANES-1:0][STATE_BITS-1:0]        offset_next;
  logic [LANES-1:0][1:0]                   tag_next;
  logic [LANES-1:0][SETTLE_BITS-1:0]       settle_next;
  logic [LANES-1:0]                        seed_pending_next;
  logic [LANES-1:0][STATE_BITS-1:0]        reference_next;

  // R(n) = round(2^15 / 2n)
  function automatic logic [WEIGHT_BITS-1:0] average_weight(input logic [MEMBER_BITS-1:0] count);
    case (count)
      4'd1:    return 15'd16384;
      4'd2:    return 15'd8192;
      4'd3:    return 15'd5461;
      4'd4:    return 15'd4096;
      4'd5:    return 15'd3277;
      4'd6:    return 15'd2731;
      4'd7:    return 15'd2341;
      4'd8:    return 15'd2048;
      default: return 15'd0;
    endcase
  endfunction

  function automatic logic [NU_BITS-1:0] wrapped(input logic [STATE_BITS-1:0] value);
    return NU_BITS'($signed(value[WRAP_BITS-1:0]));
  endfunction

  // CAPTURE
  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      captured_phase <= '0;
      captured_valid <= '0;
    end else begin
      captured_phase <= est_phase;
      captured_valid <= est_valid;
    end
  end

  // LANE STATUS
  // The configuration loads at a quarter edge, so a lane assigned or moved at the
  // last edge is seed-pending in this update before its flag is stored.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      group_of[l]     = cfg_group[3*l +: 3];
      seed_pending[l] = seed_pending_q[l] || (cfg_assigned[l] && (!previous_assigned[l] || (previous_group[l] != group_of[l])));
      established[l]  = cfg_assigned[l] && !seed_pending[l];
      settled[l]      = established[l] && (settle_q[l] == '0);
      ready[l]        = cfg_assigned[l] && captured_valid[l];
      tracking[l]     = ready[l] && settled[l];
      seeding[l]      = ready[l] && seed_pending[l];
      first_phase[l]  = captured_phase[l][0 +: PHASE_BITS];
      second_phase[l] = captured_phase[l][PHASE_BITS +: PHASE_BITS];
    end
  end

  assign lane_settled = settled;

  // INNOVATIONS
  // The reference carries the half step that rounds the lane phase, so the root
  // retiming takes its upper bits as they are. The phases carry it too, so the
  // errors are unchanged.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [STATE_BITS-1:0] first_error;
      first_error     = {first_phase[l], HALF_STEP} - reference_q[l];
      second_error[l] = {second_phase[l], HALF_STEP} - reference_q[l];
      innovation[l]   = wrapped(first_error) + wrapped(second_error[l]);
    end
  end

  // GAIN TABLE
  // Every group selects its weight from one table over the member counts, which
  // depends on the gain alone. Counts of zero and above eight weigh nothing.
  always_comb begin
    for (int n = 0; n < 2**MEMBER_BITS; n++) begin
      logic [WEIGHT_BITS+GAIN_BITS-1:0] scaled;
      scaled          = {{GAIN_BITS{1'b0}}, average_weight(MEMBER_BITS'(n))} * cfg_gain;
      weight_table[n] = scaled[7 +: WEIGHT_BITS];
    end
  end

  // GROUP AVERAGE
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_established[g] = 1'b0;
      group_seeded[g]      = 1'b0;
      seed_phase[g]        = '0;
      members[g]           = '0;
      innovation_sum[g]    = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (group_of[l] == 3'(g)) begin
          if (established[l]) begin
            group_established[g] = 1'b1;
          end
          if (seeding[l]) begin
            group_seeded[g] = 1'b1;
            seed_phase[g]   = second_phase[l];
          end
          if (tracking[l]) begin
            members[g]        = members[g] + 1'b1;
            innovation_sum[g] = innovation_sum[g] + SUM_NU_BITS'($signed(innovation[l]));
          end
        end
      end
      weight[g] = weight_table[members[g]];
    end
  end

  // GROUP STATES
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [PRODUCT_BITS-1:0] moved;
      moved = $signed({{(PRODUCT_BITS-STATE_BITS-STEP_SHIFT){1'b0}}, state_q[g], {STEP_SHIFT{1'b0}}})
            + $signed(innovation_sum[g]) * $signed({1'b0, weight[g]});
      if (group_seeded[g] && !group_established[g]) begin
        state_next[g] = {seed_phase[g], {FRAC_BITS{1'b0}}};
      end else if (members[g] != '0) begin
        state_next[g] = moved[STEP_SHIFT +: STATE_BITS];
      end else begin
        state_next[g] = state_q[g];
      end
    end
  end

  // LANE OFFSETS
  // The lowest seeding lane of a group without an established lane seeds the
  // group, and the others seeded with it take their offset from its phase.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      seeds_group[l] = seeding[l] && !group_established[group_of[l]];
      for (int k = 0; k < l; k++) begin
        if (seeding[k] && (group_of[k] == group_of[l])) begin
          seeds_group[l] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [STATE_BITS-1:0] seeded;
      logic [STATE_BITS-1:0] learned;
      logic [1:0]            slip;
      seeded  = {second_phase[l], {FRAC_BITS{1'b0}}};
      learned = ready[l] ? STATE_BITS'($signed(innovation[l]) >>> ({1'b0, cfg_shift} + 5'd1)) : '0;
      slip    = settled[l] ? decision[2*l +: 2] - tag_q[l] : 2'd0;

      offset_next[l]       = offset_q[l];
      tag_next[l]          = tag_q[l];
      settle_next[l]       = settle_q[l];
      seed_pending_next[l] = seed_pending[l];

      if (seeding[l]) begin
        seed_pending_next[l] = 1'b0;
        if (seeds_group[l]) begin
          offset_next[l] = '0;
          settle_next[l] = '0;
        end else if (!group_established[group_of[l]]) begin
          offset_next[l] = seeded - {seed_phase[group_of[l]], {FRAC_BITS{1'b0}}};
          settle_next[l] = SETTLE_BITS'(SETTLE_UPDATES);
        end else begin
          offset_next[l] = second_error[l] + offset_q[l];
          settle_next[l] = SETTLE_BITS'(SETTLE_UPDATES);
        end
      end else if (established[l]) begin
        offset_next[l] = offset_q[l] + learned + {slip, {WRAP_BITS{1'b0}}};
        if (settled[l]) begin
          tag_next[l] = decision[2*l +: 2];
        end
        if (settle_q[l] != '0) begin
          settle_next[l] = settle_q[l] - 1'b1;
        end
      end
    end
  end

  // NEXT REFERENCE
  // The reference is formed at the end of an update, with the groups that a commit
  // at this edge brings, so the root retiming of every lane starts from a register.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      reference_next[l] = state_next[cfg_group_next[3*l +: 3]] + offset_next[l] + STATE_BITS'(HALF_STEP);
    end
  end

  // UPDATE
  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      state_q           <= '0;
      offset_q          <= '0;
      tag_q             <= '0;
      settle_q          <= '0;
      seed_pending_q    <= '0;
      previous_assigned <= '0;
      previous_group    <= '0;
      reference_q       <= {LANES{STATE_BITS'(HALF_STEP)}};
    end else begin
      state_q           <= state_next;
      offset_q          <= offset_next;
      tag_q             <= tag_next;
      settle_q          <= settle_next;
      seed_pending_q    <= seed_pending_next;
      previous_assigned <= cfg_assigned;
      previous_group    <= cfg_group;
      reference_q       <= reference_next;
    end
  end

  assign lane_reference = reference_q;
  assign lane_tag       = tag_q;

endmodule
