// ----------------------------------------------------------------------------
// llr_unit.sv  A-posteriori LLR, extrinsic value and hard decision
// ----------------------------------------------------------------------------

module llr_unit (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic        last,
  input  logic [83:0] alpha_relative,
  input  logic [83:0] beta_stored,
  input  logic [83:0] beta_bypass,
  input  logic        bypass,
  input  logic [8:0]  gamma_00,
  input  logic [8:0]  gamma_01,
  input  logic [8:0]  gamma_10,
  input  logic [9:0]  step_address,
  output logic        ext_valid,
  output logic [9:0]  ext_addr,
  output logic [7:0]  ext_value,
  output logic        ext_decision
);

  localparam int STAGES = 6;

  logic [STAGES-1:0] valid_pipe;
  logic [8:0]        gamma_01_pipe [STAGES-2];
  logic [8:0]        gamma_01_negative;
  logic [9:0]        address_pipe  [STAGES];

  logic [11:0] alpha_q         [8];
  logic [11:0] beta_q          [8];
  logic [11:0] beta_bypass_state   [8];
  logic [11:0] beta_path       [8];
  logic        bypass_q;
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
  logic [15:0] extrinsic_m0;
  logic [15:0] extrinsic_m1;
  logic [15:0] extrinsic_gamma;
  logic [15:0] extrinsic_sum;
  logic [15:0] extrinsic_carry;
  logic [15:0] llr_extrinsic;
  logic [14:0] llr_app_q;
  logic [15:0] llr_extrinsic_q;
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
    for (int stage = 1; stage < STAGES - 2; stage++) begin
      gamma_01_pipe[stage] <= gamma_01_pipe[stage-1];
    end
    gamma_01_negative <= -gamma_01_pipe[STAGES-3];
    for (int stage = 1; stage < STAGES; stage++) begin
      address_pipe[stage] <= address_pipe[stage-1];
    end
  end

  // ==========================================================================
  // Stage 1: metrics relative to state 0
  // ==========================================================================

  // The first step of a window takes its backward metrics from beta_bypass,
  // which is already registered and arrives a cycle after bypass. They are
  // selected in front of the path sums.
  always_ff @(posedge clk_core) begin
    alpha_q[0] <= '0;
    beta_q[0]  <= '0;
    for (int state = 1; state < 8; state++) begin
      alpha_q[state] <= alpha_relative[12*(state-1) +: 12];
      beta_q[state]  <= beta_stored[12*(state-1) +: 12];
    end
    bypass_q   <= bypass;
    gamma_00_q <= gamma_00;
    gamma_10_q <= gamma_10;
  end

  assign beta_bypass_state[0] = '0;
  for (genvar state = 1; state < 8; state++) begin : g_beta_bypass
    assign beta_bypass_state[state] = beta_bypass[12*(state-1) +: 12];
  end

  for (genvar state = 0; state < 8; state++) begin : g_beta_path
    assign beta_path[state] = bypass_q ? beta_bypass_state[state] : beta_q[state];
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
                              + {{2{beta_path[NEXT_0][11]}}, beta_path[NEXT_0]};
    assign path_sum[1][state] = {{2{alpha_q[state][11]}}, alpha_q[state]}
                              + {{5{gamma_u1[8]}}, gamma_u1}
                              + {{2{beta_path[NEXT_1][11]}}, beta_path[NEXT_1]};
  end

  always_ff @(posedge clk_core) begin
    for (int u = 0; u < 2; u++) begin
      for (int state = 0; state < 8; state++) begin
        path_sum_q[u][state] <= path_sum[u][state];
      end
    end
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
    for (int u = 0; u < 2; u++) begin
      for (int pair = 0; pair < 4; pair++) begin
        level_1_q[u][pair] <= level_1[u][pair];
      end
      for (int pair = 0; pair < 2; pair++) begin
        level_2_q[u][pair] <= level_2[u][pair];
      end
      level_3_q[u] <= level_3[u];
    end
  end

  // ==========================================================================
  // Stage 6: L_app and extrinsic value
  // ==========================================================================

  // Both differences are formed side by side, L_e = m0 + ~m1 + 1 + (-g)
  // through one carry-save step. |g| is at most 191, so -g fits nine bits.
  assign llr_app         = {level_3_q[0][13], level_3_q[0]} - {level_3_q[1][13], level_3_q[1]};

  assign extrinsic_m0    = {{2{level_3_q[0][13]}}, level_3_q[0]};
  assign extrinsic_m1    = ~{{2{level_3_q[1][13]}}, level_3_q[1]};
  assign extrinsic_gamma = {{7{gamma_01_negative[8]}}, gamma_01_negative};
  assign extrinsic_sum   = extrinsic_m0 ^ extrinsic_m1 ^ extrinsic_gamma;
  assign extrinsic_carry = {(extrinsic_m0[14:0] & extrinsic_m1[14:0])
                          | (extrinsic_m0[14:0] & extrinsic_gamma[14:0])
                          | (extrinsic_m1[14:0] & extrinsic_gamma[14:0]), 1'b1};
  assign llr_extrinsic   = extrinsic_sum + extrinsic_carry;

  always_ff @(posedge clk_core) begin
    llr_app_q       <= llr_app;
    llr_extrinsic_q <= llr_extrinsic;
  end

  // ==========================================================================
  // Stage 7: saturation and decision
  // ==========================================================================

  assign llr_output = last ? {llr_app_q[14], llr_app_q} : llr_extrinsic_q;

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
    ext_decision <= llr_app_q[14];
  end

endmodule
