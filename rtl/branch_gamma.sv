// ----------------------------------------------------------------------------
// branch_gamma.sv  Branch metric set of one trellis step
// ----------------------------------------------------------------------------

module branch_gamma (
  input  logic [8:0] gamma_01,
  input  logic [6:0] parity,
  output logic [8:0] gamma_00,
  output logic [8:0] gamma_10,
  output logic [8:0] difference_01,
  output logic [8:0] negative_00,
  output logic [8:0] negative_01
);

  logic [8:0] parity_wide;
  logic [8:0] negative_sum;
  logic [8:0] negative_carry;

  assign parity_wide   = {{2{parity[6]}}, parity};

  // g00 = Ls + La + Lp, g01 = Ls + La, g10 = Lp, g11 = 0
  assign gamma_00      = gamma_01 + parity_wide;
  assign gamma_10      = parity_wide;

  // Candidate differences g(u,p) - g(!u,!p) of both operand orders. The
  // negation of g00 is formed from the operands, -(x + y) = ~x + ~y + 2,
  // through one carry-save step, so that it does not wait for the sum.
  assign difference_01 = gamma_01 - parity_wide;
  assign negative_01   = parity_wide - gamma_01;
  assign negative_00   = negative_sum + {negative_carry[7:0], 1'b0};

  assign negative_sum   = ~gamma_01 ^ ~parity_wide ^ 9'd2;
  assign negative_carry = (~gamma_01 & ~parity_wide) | ((~gamma_01 | ~parity_wide) & 9'd2);

endmodule
