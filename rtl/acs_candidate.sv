// ----------------------------------------------------------------------------
// acs_candidate.sv  One ACS candidate sum and its upper bits plus one
// ----------------------------------------------------------------------------

module acs_candidate (
  input  logic [11:0] metric,
  input  logic [8:0]  gamma,
  output logic [11:0] candidate,
  output logic [9:0]  candidate_high_next
);

  // A module of its own, so that synthesis keeps the increment beside the
  // compare instead of moving it behind the select.
  assign candidate           = metric + {{3{gamma[8]}}, gamma};
  assign candidate_high_next = candidate[11:2] + 10'd1;

endmodule
