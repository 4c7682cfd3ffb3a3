// ----------------------------------------------------------------------------
// acs.sv  Modulo add-compare-select with max* correction
// ----------------------------------------------------------------------------

module acs (
  input  logic [11:0] metric_a,
  input  logic [11:0] metric_b,
  input  logic [8:0]  gamma_a,
  input  logic [8:0]  gamma_b,
  input  logic [8:0]  gamma_difference,
  output logic [11:0] metric_out
);

  logic [11:0] gamma_difference_wide;
  logic [11:0] save_sum;
  logic [11:0] save_carry;
  logic [11:0] difference;
  logic [4:0]  difference_low;
  logic        carry_4;
  logic [11:4] propagate;
  logic        high_zero;
  logic        high_ones;
  logic        select_a;
  logic [1:0]  correction;

  logic [11:0] sum_a;
  logic [11:0] sum_b;
  logic [9:0]  sum_a_high_next;
  logic [9:0]  sum_b_high_next;
  logic [2:0]  corrected_a_low;
  logic [2:0]  corrected_b_low;
  logic [2:0]  corrected_low;
  logic [9:0]  larger_high;

  // ==========================================================================
  // Difference d = a - b + (g_a - g_b) in carry-save form
  // ==========================================================================

  assign gamma_difference_wide = {{3{gamma_difference[8]}}, gamma_difference};
  assign save_sum              = metric_a ^ ~metric_b ^ gamma_difference_wide;
  assign save_carry            = {(metric_a[10:0] & ~metric_b[10:0])
                                | (metric_a[10:0] & gamma_difference_wide[10:0])
                                | (~metric_b[10:0] & gamma_difference_wide[10:0]), 1'b1};
  assign difference            = save_sum + save_carry;
  assign difference_low        = {1'b0, save_sum[3:0]} + {1'b0, save_carry[3:0]};
  assign carry_4               = difference_low[4];
  assign select_a              = ~difference[11];

  // ==========================================================================
  // Correction f(|d|): 3 at 0, 2 at 1..3, 1 at 4..8
  // ==========================================================================

  // d[11:4] all zero or all one is found from the carry-save pair and the
  // carry into bit 4, beside the carry chain rather than after it. A sum bit
  // equals t when the carry into it is p ^ t, and that holds for every bit
  // when each carry out (x & y) | (p & ~t) matches the next bit.
  assign propagate = save_sum[11:4] ^ save_carry[11:4];

  always_comb begin
    high_zero = propagate[4] == carry_4;
    high_ones = propagate[4] != carry_4;
    for (int bit_index = 5; bit_index < 12; bit_index++) begin
      high_zero &= propagate[bit_index] == (save_sum[bit_index-1] | save_carry[bit_index-1]);
      high_ones &= propagate[bit_index] != (save_sum[bit_index-1] & save_carry[bit_index-1]);
    end
  end

  always_comb begin
    correction = 2'd0;
    if (high_zero) begin
      case (difference_low[3:0])
        4'd0:                               correction = 2'd3;
        4'd1, 4'd2, 4'd3:                   correction = 2'd2;
        4'd4, 4'd5, 4'd6, 4'd7, 4'd8:       correction = 2'd1;
        default:                            correction = 2'd0;
      endcase
    end else if (high_ones) begin
      case (difference_low[3:0])
        4'd13, 4'd14, 4'd15:                correction = 2'd2;
        4'd8, 4'd9, 4'd10, 4'd11, 4'd12:    correction = 2'd1;
        default:                            correction = 2'd0;
      endcase
    end
  end

  // ==========================================================================
  // Candidates and correction add
  // ==========================================================================

  // Both candidates get the correction in their two low bits. The carry then
  // picks the upper bits or the upper bits plus one, computed beforehand.
  acs_candidate u_candidate_a (
    .metric              (metric_a),
    .gamma               (gamma_a),
    .candidate           (sum_a),
    .candidate_high_next (sum_a_high_next)
  );

  acs_candidate u_candidate_b (
    .metric              (metric_b),
    .gamma               (gamma_b),
    .candidate           (sum_b),
    .candidate_high_next (sum_b_high_next)
  );

  assign corrected_a_low = {1'b0, sum_a[1:0]} + {1'b0, correction};
  assign corrected_b_low = {1'b0, sum_b[1:0]} + {1'b0, correction};
  assign corrected_low   = select_a ? corrected_a_low : corrected_b_low;

  always_comb begin
    case ({select_a, corrected_low[2]})
      2'b11:   larger_high = sum_a_high_next;
      2'b10:   larger_high = sum_a[11:2];
      2'b01:   larger_high = sum_b_high_next;
      default: larger_high = sum_b[11:2];
    endcase
  end

  assign metric_out = {larger_high, corrected_low[1:0]};

endmodule
