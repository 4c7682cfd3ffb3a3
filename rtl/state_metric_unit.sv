// ----------------------------------------------------------------------------
// state_metric_unit.sv  Eight ACS units and the state metric register
// ----------------------------------------------------------------------------

module state_metric_unit #(
  parameter bit BACKWARD = 1'b1
) (
  input  logic        clk_core,
  input  logic        load,
  input  logic        run,
  input  logic [95:0] start_metric,
  input  logic [8:0]  gamma_00,
  input  logic [8:0]  gamma_01,
  input  logic [8:0]  gamma_10,
  input  logic [8:0]  difference_01,
  input  logic [8:0]  negative_00,
  input  logic [8:0]  negative_01,
  output logic [95:0] metric,
  output logic [95:0] metric_next
);

  logic [95:0] metric_held;
  logic        update;

  // ==========================================================================
  // ACS array
  // ==========================================================================

  // Backward, state s: operand a is the u = 0 branch to next(s,0), operand b
  // the u = 1 branch. Forward, state n: operand a is the predecessor with
  // s3 = 0, the lower state number, whatever its input bit.
  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam bit S1              = ((state >> 2) & 1) != 0;
    localparam bit S2              = ((state >> 1) & 1) != 0;
    localparam bit S3              = (state & 1) != 0;

    localparam logic [2:0] INDEX_A = BACKWARD ? {S2 ^ S3, S1, S2}    : {S2, S3, 1'b0};
    localparam logic [2:0] INDEX_B = BACKWARD ? {~(S2 ^ S3), S1, S2} : {S2, S3, 1'b1};
    localparam bit INPUT_A         = BACKWARD ? 1'b0                 : S1 ^ S3;
    localparam bit PARITY_A        = S1 ^ S2;

    logic [8:0] gamma_a;
    logic [8:0] gamma_b;
    logic [8:0] gamma_difference;

    if (!INPUT_A && !PARITY_A) begin : g_00_11
      assign gamma_a          = gamma_00;
      assign gamma_b          = 9'd0;
      assign gamma_difference = gamma_00;
    end else if (!INPUT_A) begin : g_01_10
      assign gamma_a          = gamma_01;
      assign gamma_b          = gamma_10;
      assign gamma_difference = difference_01;
    end else if (PARITY_A) begin : g_11_00
      assign gamma_a          = 9'd0;
      assign gamma_b          = gamma_00;
      assign gamma_difference = negative_00;
    end else begin : g_10_01
      assign gamma_a          = gamma_10;
      assign gamma_b          = gamma_01;
      assign gamma_difference = negative_01;
    end

    acs u_acs (
      .metric_a         (metric[12*INDEX_A +: 12]),
      .metric_b         (metric[12*INDEX_B +: 12]),
      .gamma_a          (gamma_a),
      .gamma_b          (gamma_b),
      .gamma_difference (gamma_difference),
      .metric_out       (metric_next[12*state +: 12])
    );
  end

  // ==========================================================================
  // Metric register
  // ==========================================================================

  // The ACS result passes a single multiplexer to the register, and load and
  // hold are resolved ahead of it.
  assign update      = run & ~load;
  assign metric_held = load ? start_metric : metric;

  always_ff @(posedge clk_core) begin
    if (update) begin
      metric <= metric_next;
    end else begin
      metric <= metric_held;
    end
  end

endmodule
