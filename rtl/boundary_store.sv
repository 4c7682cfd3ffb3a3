// ----------------------------------------------------------------------------
// boundary_store.sv  Window boundary metrics of both constituent decoders
// ----------------------------------------------------------------------------

module boundary_store (
  input  logic        clk_core,
  input  logic        shift,
  input  logic        interleaved,
  input  logic        read_zero,
  input  logic [95:0] shift_in,
  output logic [95:0] head
);

  logic [95:0] natural_stage     [15];
  logic [95:0] interleaved_stage [15];

  // Each decoder keeps beta[32w] of windows 1 to 15 in a 15-stage shift
  // register. A half-iteration shifts 17 times, so every value reaches the
  // head exactly when the next half-iteration of its decoder needs it.
  always_ff @(posedge clk_core) begin
    if (shift && !interleaved) begin
      natural_stage[14] <= shift_in;
      for (int stage = 0; stage < 14; stage++) begin
        natural_stage[stage] <= natural_stage[stage+1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (shift && interleaved) begin
      interleaved_stage[14] <= shift_in;
      for (int stage = 0; stage < 14; stage++) begin
        interleaved_stage[stage] <= interleaved_stage[stage+1];
      end
    end
  end

  // Unknown state on the first half-iteration of a decoder
  always_comb begin
    if (read_zero) begin
      head = '0;
    end else if (interleaved) begin
      head = interleaved_stage[0];
    end else begin
      head = natural_stage[0];
    end
  end

endmodule
