// ----------------------------------------------------------------------------
// max_star.sv  Exact max* of two path sums
// ----------------------------------------------------------------------------

module max_star #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] value_a,
  input  logic [WIDTH-1:0] value_b,
  output logic [WIDTH-1:0] value_out
);

  logic [WIDTH:0]   save_sum;
  logic [WIDTH:0]   save_carry;
  logic [4:0]       difference_low;
  logic             carry_4;
  logic [WIDTH:4]   propagate;
  logic             high_zero;
  logic             high_ones;
  logic             select_b;
  logic [1:0]       correction;
  logic [2:0]       larger_low;
  logic [WIDTH-3:0] a_high_next;
  logic [WIDTH-3:0] b_high_next;
  logic [WIDTH-3:0] larger_high;

  // ==========================================================================
  // Exact difference d = a - b in carry-save form
  // ==========================================================================

  // One extra bit keeps the difference exact
  assign save_sum       = {value_a[WIDTH-1], value_a} ^ ~{value_b[WIDTH-1], value_b};
  assign save_carry     = {value_a & ~value_b, 1'b1};
  assign difference_low = {1'b0, save_sum[3:0]} + {1'b0, save_carry[3:0]};
  assign carry_4        = difference_low[4];
  assign select_b       = $signed(value_a) < $signed(value_b);

  // ==========================================================================
  // Correction f(|d|): 3 at 0, 2 at 1..3, 1 at 4..8
  // ==========================================================================

  // d[WIDTH:4] all zero or all one is found beside the compare, as in acs.
  // A sum bit equals t when the carry into it is p ^ t, and that holds for
  // every bit when each carry out (x & y) | (p & ~t) matches the next bit.
  assign propagate = save_sum[WIDTH:4] ^ save_carry[WIDTH:4];

  always_comb begin
    high_zero = propagate[4] == carry_4;
    high_ones = propagate[4] != carry_4;
    for (int bit_index = 5; bit_index <= WIDTH; bit_index++) begin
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
  // Larger value plus correction
  // ==========================================================================

  // Both upper parts plus one are ready before the compare settles, and the
  // carry out of the two low bits picks one of four. The first increment is
  // written as a subtraction of all ones: two additions of the same constant
  // under one select would be shared behind it by synthesis.
  assign a_high_next = value_a[WIDTH-1:2] - {(WIDTH-2){1'b1}};
  assign b_high_next = value_b[WIDTH-1:2] + 1'b1;
  assign larger_low  = {1'b0, select_b ? value_b[1:0] : value_a[1:0]} + {1'b0, correction};

  always_comb begin
    case ({select_b, larger_low[2]})
      2'b01:   larger_high = a_high_next;
      2'b00:   larger_high = value_a[WIDTH-1:2];
      2'b11:   larger_high = b_high_next;
      default: larger_high = value_b[WIDTH-1:2];
    endcase
  end

  assign value_out = {larger_high, larger_low[1:0]};

endmodule
