// ----------------------------------------------------------------------------
// llr_unit.sv  A-posteriori LLR, extrinsic value and hard decision
// ----------------------------------------------------------------------------

module llr_unit (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic        last,
  input  logic [95:0] alpha,
  input  logic [83:0] beta_relative,
  input  logic [8:0]  gamma_00,
  input  logic [8:0]  gamma_01,
  input  logic [8:0]  gamma_10,
  input  logic [9:0]  step_address,
  output logic        ext_valid,
  output logic [9:0]  ext_addr,
  output logic [7:0]  ext_value,
  output logic        ext_decision
);

  localparam int STAGES = 5;

  logic [STAGES-1:0] valid_pipe;
  logic [8:0]        gamma_01_pipe [STAGES];
  logic [9:0]        address_pipe  [STAGES];

  logic [11:0] alpha_relative  [8];
  logic [11:0] alpha_q         [8];
  logic [11:0] beta_q          [8];
  logic [8:0]  gamma_00_q;
  logic [8:0]  gamma_10_q;

  logic [13:0] path_sum        [2][8];
  logic [13:0] path_sum_q      [2][8];
  logic [13:0] level_1         [2][4];
  logic [13:0] level_1_q       [2][4];
  logic [13:0] level_2         [2][2];
  logic [13:0] level_2_q       [2][2];
  logic [13:0] level_3         [2];
  logic [13:0] level_3_q       [2];

  logic [14:0] llr_app;
  logic [15:0] llr_extrinsic;
  logic [15:0] llr_output;
  logic [7:0]  llr_saturated;

  // ==========================================================================
  // Valid and side pipeline
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], step_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    gamma_01_pipe[0] <= gamma_01;
    address_pipe[0]  <= step_address;
    for (int stage = 1; stage < STAGES; stage++) begin
      gamma_01_pipe[stage] <= gamma_01_pipe[stage-1];
      address_pipe[stage]  <= address_pipe[stage-1];
    end
  end

  // ==========================================================================
  // Stage 1: metrics relative to state 0
  // ==========================================================================

  assign alpha_relative[0] = '0;
  for (genvar state = 1; state < 8; state++) begin : g_alpha_relative
    assign alpha_relative[state] = alpha[12*state +: 12] - alpha[11:0];
  end

  always_ff @(posedge clk_core) begin
    alpha_q    <= alpha_relative;
    beta_q[0]  <= '0;
    for (int state = 1; state < 8; state++) begin
      beta_q[state] <= beta_relative[12*(state-1) +: 12];
    end
    gamma_00_q <= gamma_00;
    gamma_10_q <= gamma_10;
  end

  // ==========================================================================
  // Stage 2: path sums t_u(s) = A(s) + g(u, p(s,u)) + B(next(s,u))
  // ==========================================================================

  for (genvar state = 0; state < 8; state++) begin : g_path
    localparam bit S1             = ((state >> 2) & 1) != 0;
    localparam bit S2             = ((state >> 1) & 1) != 0;
    localparam bit S3             = (state & 1) != 0;
    localparam logic [2:0] NEXT_0 = {S2 ^ S3, S1, S2};
    localparam logic [2:0] NEXT_1 = {~(S2 ^ S3), S1, S2};
    localparam bit PARITY         = S1 ^ S2;

    logic [8:0] gamma_u0;
    logic [8:0] gamma_u1;

    if (PARITY) begin : g_parity_1
      assign gamma_u0 = gamma_01_pipe[0];
      assign gamma_u1 = gamma_10_q;
    end else begin : g_parity_0
      assign gamma_u0 = gamma_00_q;
      assign gamma_u1 = 9'd0;
    end

    assign path_sum[0][state] = {{2{alpha_q[state][11]}}, alpha_q[state]}
                              + {{5{gamma_u0[8]}}, gamma_u0}
                              + {{2{beta_q[NEXT_0][11]}}, beta_q[NEXT_0]};
    assign path_sum[1][state] = {{2{alpha_q[state][11]}}, alpha_q[state]}
                              + {{5{gamma_u1[8]}}, gamma_u1}
                              + {{2{beta_q[NEXT_1][11]}}, beta_q[NEXT_1]};
  end

  always_ff @(posedge clk_core) begin
    path_sum_q <= path_sum;
  end

  // ==========================================================================
  // Stages 3 to 5: max* tree
  // ==========================================================================

  for (genvar u = 0; u < 2; u++) begin : g_tree
    for (genvar pair = 0; pair < 4; pair++) begin : g_level_1
      max_star #(.WIDTH(14)) u_max_star (
        .value_a   (path_sum_q[u][2*pair]),
        .value_b   (path_sum_q[u][2*pair+1]),
        .value_out (level_1[u][pair])
      );
    end

    for (genvar pair = 0; pair < 2; pair++) begin : g_level_2
      max_star #(.WIDTH(14)) u_max_star (
        .value_a   (level_1_q[u][2*pair]),
        .value_b   (level_1_q[u][2*pair+1]),
        .value_out (level_2[u][pair])
      );
    end

    max_star #(.WIDTH(14)) u_level_3 (
      .value_a   (level_2_q[u][0]),
      .value_b   (level_2_q[u][1]),
      .value_out (level_3[u])
    );
  end

  always_ff @(posedge clk_core) begin
    level_1_q <= level_1;
    level_2_q <= level_2;
    level_3_q <= level_3;
  end

  // ==========================================================================
  // Stage 6: L_app, extrinsic value and decision
  // ==========================================================================

  assign llr_app       = {level_3_q[0][13], level_3_q[0]} - {level_3_q[1][13], level_3_q[1]};
  assign llr_extrinsic = {llr_app[14], llr_app} - {{7{gamma_01_pipe[STAGES-1][8]}}, gamma_01_pipe[STAGES-1]};
  assign llr_output    = last ? {llr_app[14], llr_app} : llr_extrinsic;

  always_comb begin
    if ($signed(llr_output) > 16'sd127) begin
      llr_saturated = 8'sd127;
    end else if ($signed(llr_output) < -16'sd127) begin
      llr_saturated = -8'sd127;
    end else begin
      llr_saturated = llr_output[7:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ext_valid <= 1'b0;
    end else begin
      ext_valid <= valid_pipe[STAGES-1];
    end
  end

  always_ff @(posedge clk_core) begin
    ext_addr     <= address_pipe[STAGES-1];
    ext_value    <= llr_saturated;
    ext_decision <= llr_app[14];
  end

endmodule
