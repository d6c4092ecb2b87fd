// Cycle-slip detector: pilot quadrant, two-pilot confirmation and slip counts.
module cpe_slip_detect
  import cpe_pkg::*;
(
  input  logic                              clk_quarter,
  input  logic                              root_rst_n,
  input  logic [3:0]                        cfg_pilot,

  // CORRECTORS
  input  logic [LANES-1:0]                  pilot_pending,
  input  logic [LANES*4*SYM_BITS-1:0]       pilot_symbols,
  input  logic [LANES*2-1:0]                pilot_tag,
  output logic [LANES*2-1:0]                decision,

  // TRACKER
  input  logic [LANES-1:0]                  lane_settled,
  input  logic [LANES*2-1:0]                lane_tag,

  // SNAPSHOT
  input  logic                              snapshot_take,
  input  logic [2:0]                        snapshot_lane,
  input  logic                              snapshot_clear,
  output logic [SLIP_COUNT_BITS-1:0]        snapshot_count
);

  localparam int PILOT_BITS = 4 * SYM_BITS;
  localparam int TERM_BITS  = SYM_BITS + 1;
  localparam int TOTAL_BITS = SYM_BITS + 2;

  logic [LANES-1:0][1:0]                 quadrant_prev;
  logic [LANES-1:0][1:0]                 decision_q;
  logic [LANES-1:0][SLIP_COUNT_BITS-1:0] slip_count;
  logic [LANES-1:0]                      slip_seen;        // decision changed at the last edge

  logic [LANES-1:0][1:0]                 quadrant;
  logic [LANES-1:0]                      confirmed;
  logic [LANES-1:0][SLIP_COUNT_BITS-1:0] count_plus;
  logic [LANES-1:0][SLIP_COUNT_BITS-1:0] count_next;

  // One pilot of known signs (sign_i, sign_q) adds (p, m) to Z.re + Z.im and
  // Z.re - Z.im, halved. Only the signs of those two sums decide the quadrant.
  function automatic logic signed [TERM_BITS-1:0] signed_term(input logic [SYM_BITS-1:0] value,
                                                              input logic              negative);
    logic signed [TERM_BITS-1:0] extended;
    extended = TERM_BITS'($signed(value));
    return negative ? -extended : extended;
  endfunction

  function automatic logic [1:0] quadrant_error(input logic [PILOT_BITS-1:0] symbols,
                                                input logic [3:0]            signs);
    logic signed [TERM_BITS-1:0] plus_x;
    logic signed [TERM_BITS-1:0] minus_x;
    logic signed [TERM_BITS-1:0] plus_y;
    logic signed [TERM_BITS-1:0] minus_y;
    logic signed [TOTAL_BITS-1:0]  plus_sum;
    logic signed [TOTAL_BITS-1:0]  minus_sum;
    logic [SYM_BITS-1:0]         real_x;
    logic [SYM_BITS-1:0]         imag_x;
    logic [SYM_BITS-1:0]         real_y;
    logic [SYM_BITS-1:0]         imag_y;

    real_x = symbols[0 +: SYM_BITS];
    imag_x = symbols[SYM_BITS +: SYM_BITS];
    real_y = symbols[2*SYM_BITS +: SYM_BITS];
    imag_y = symbols[3*SYM_BITS +: SYM_BITS];

    if (signs[0] == signs[1]) begin
      plus_x  = signed_term(imag_x, signs[0]);
      minus_x = signed_term(real_x, signs[0]);
    end else begin
      plus_x  = signed_term(real_x, signs[0]);
      minus_x = signed_term(imag_x, !signs[0]);
    end

    if (signs[2] == signs[3]) begin
      plus_y  = signed_term(imag_y, signs[2]);
      minus_y = signed_term(real_y, signs[2]);
    end else begin
      plus_y  = signed_term(real_y, signs[2]);
      minus_y = signed_term(imag_y, !signs[2]);
    end

    plus_sum  = TOTAL_BITS'(plus_x) + TOTAL_BITS'(plus_y);
    minus_sum = TOTAL_BITS'(minus_x) + TOTAL_BITS'(minus_y);

    if (plus_sum >= 0 && minus_sum >= 0) begin
      return 2'd0;
    end
    if (plus_sum > 0 && minus_sum < 0) begin
      return 2'd1;
    end
    if (plus_sum <= 0 && minus_sum <= 0) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // JUDGEMENT
  // The outcome for each of the four errors is formed from registers while the
  // error itself, the late signal, only selects among them.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0][1:0] candidate;
      logic [3:0]      agrees;
      logic [1:0]      error;
      for (int e = 0; e < 4; e++) begin
        candidate[e] = pilot_tag[2*l +: 2] + 2'(e);
        agrees[e]    = (candidate[e] == quadrant_prev[l]) && (candidate[e] != decision_q[l]);
      end
      error        = quadrant_error(pilot_symbols[PILOT_BITS*l +: PILOT_BITS], cfg_pilot);
      quadrant[l]  = candidate[error];
      confirmed[l] = lane_settled[l] && pilot_pending[l] && agrees[error];
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      quadrant_prev <= '0;
      decision_q    <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (!lane_settled[l]) begin
          quadrant_prev[l] <= lane_tag[2*l +: 2];
          decision_q[l]    <= lane_tag[2*l +: 2];
        end else if (pilot_pending[l]) begin
          quadrant_prev[l] <= quadrant[l];
          if (confirmed[l]) begin
            decision_q[l] <= quadrant[l];
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      decision[2*l +: 2] = decision_q[l];
    end
  end

  // SLIP COUNTS
  // A slip is counted one quarter edge after its decision, which keeps the
  // counter off the pilot-to-decision path. A snapshot takes the count with
  // this edge's increment included, and a clearing snapshot restarts the count
  // after it, so no slip is lost or counted twice.
  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      slip_seen <= '0;
    end else begin
      slip_seen <= confirmed;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      count_plus[l] = slip_count[l] + 1'b1;
      count_next[l] = slip_seen[l] ? count_plus[l] : slip_count[l];
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (!root_rst_n) begin
      slip_count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (snapshot_take && snapshot_clear && (snapshot_lane == 3'(l))) begin
          slip_count[l] <= '0;
        end else begin
          slip_count[l] <= count_next[l];
        end
      end
    end
  end

  // The recorded count keeps its value through a root reset, because the fabric
  // may still be reading it.
  always_ff @(posedge clk_quarter) begin
    if (snapshot_take) begin
      snapshot_count <= count_next[snapshot_lane];
    end
  end

endmodule
