// ----------------------------------------------------------------------------
// logmap_engine.sv  Windowed log-MAP decoder engine
// ----------------------------------------------------------------------------

module logmap_engine (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        hi_start,
  input  logic        hi_interleaved,
  input  logic        hi_first,
  input  logic        hi_last,
  input  logic [9:0]  corr_c,
  input  logic [9:0]  corr_s,
  input  logic [95:0] first_alpha,
  input  logic [95:0] last_beta,

  input  logic        br_valid,
  input  logic [5:0]  br_sys,
  input  logic [3:0]  br_sys_res,
  input  logic [5:0]  br_par,
  input  logic [3:0]  br_par_res,
  input  logic [7:0]  br_apriori,
  input  logic [9:0]  br_addr,

  output logic        beta_w0_valid,
  output logic [95:0] beta_w0,
  output logic        alpha_end_valid,
  output logic [95:0] alpha_end,
  output logic        ext_valid,
  output logic [9:0]  ext_addr,
  output logic [7:0]  ext_value,
  output logic        ext_decision,
  output logic        hi_done
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // phase is 1,021 in the cycle of the first br_valid, four branch pipeline
  // stages ahead, so it reads 0 in the cycle before the backward recursion of
  // window 0 starts. Windows are then 32-cycle slots: offset 0 loads a
  // backward start value and the forward recursion of window w occupies slot
  // w + 1.
  localparam logic [9:0] PHASE_START      = 10'd1021;
  localparam logic [9:0] PHASE_LAST_INPUT = 10'd508;
  localparam logic [9:0] PHASE_LAST_LOAD  = 10'd480;
  localparam logic [9:0] PHASE_BETA_END   = 10'd512;
  localparam logic [9:0] PHASE_ALPHA_0    = 10'd32;
  localparam logic [9:0] PHASE_BETA_W0    = 10'd34;
  localparam logic [9:0] PHASE_ALPHA_END  = 10'd543;
  localparam logic [9:0] PHASE_DONE       = 10'd550;

  logic        busy;
  logic        counting;
  logic [9:0]  phase;

  logic        interleaved_q;
  logic        first_q;
  logic        last_q;
  logic [9:0]  corr_c_q;
  logic [9:0]  corr_s_q;
  logic [95:0] last_beta_q;

  logic        busy_next;
  logic        counting_next;
  logic [9:0]  phase_next;
  logic [4:0]  offset_next;

  logic        beta_load;
  logic        beta_run;
  logic        boundary_shift;
  logic        lifo_write;
  logic        alpha_run;
  logic        last_window;
  logic        beta_w0_capture;
  logic        metric_bypass;
  logic        branch_bypass;
  logic [4:0]  write_pointer;
  logic [4:0]  branch_pointer;
  logic [9:0]  phase_ahead;

  always_comb begin
    busy_next     = busy;
    counting_next = counting;
    phase_next    = phase;
    if (hi_start) begin
      busy_next     = 1'b1;
      counting_next = 1'b0;
      phase_next    = PHASE_START;
    end else if (counting && phase == PHASE_DONE) begin
      busy_next     = 1'b0;
      counting_next = 1'b0;
      phase_next    = phase + 10'd1;
    end else if (counting || (busy && br_valid)) begin
      counting_next = 1'b1;
      phase_next    = phase + 10'd1;
    end
  end

  assign offset_next = phase_next[4:0];
  assign phase_ahead = phase_next + 10'd1;

  // Controls are decoded a cycle ahead from the next phase, so the wide
  // datapath selects start at a register.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      counting        <= 1'b0;
      phase           <= '0;
      beta_load       <= 1'b0;
      beta_run        <= 1'b0;
      boundary_shift  <= 1'b0;
      lifo_write      <= 1'b0;
      alpha_run       <= 1'b0;
      last_window     <= 1'b0;
      beta_w0_capture <= 1'b0;
      metric_bypass   <= 1'b0;
      branch_bypass   <= 1'b0;
      write_pointer   <= '0;
      branch_pointer  <= '0;
    end else begin
      busy            <= busy_next;
      counting        <= counting_next;
      phase           <= phase_next;
      beta_load       <= counting_next && offset_next == 5'd0 && phase_next <= PHASE_LAST_LOAD;
      beta_run        <= counting_next && phase_next != 10'd0 && phase_next <= PHASE_BETA_END;
      boundary_shift  <= counting_next && offset_next == 5'd0 && phase_next <= PHASE_BETA_END;
      lifo_write      <= counting_next && offset_next != 5'd0 && phase_next <= PHASE_BETA_END;
      alpha_run       <= counting_next && phase_next >= PHASE_ALPHA_0 && phase_next <= PHASE_ALPHA_END;
      last_window     <= phase_next == PHASE_LAST_LOAD;
      beta_w0_capture <= counting_next && phase_next == PHASE_BETA_W0;
      metric_bypass   <= offset_next == 5'd0;
      branch_bypass   <= offset_next == 5'd31;

      // LIFO addressing alternates direction from window to window, so each
      // entry is rewritten just after it is read for the last time. The
      // branch half is read into a register, one step earlier.
      write_pointer   <= phase_next[5] ? offset_next - 5'd1 : ~offset_next;
      branch_pointer  <= phase_ahead[5] ? phase_ahead[4:0] : ~phase_ahead[4:0] - 5'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      interleaved_q <= 1'b0;
      first_q       <= 1'b0;
      last_q        <= 1'b0;
    end else if (hi_start) begin
      interleaved_q <= hi_interleaved;
      first_q       <= hi_first;
      last_q        <= hi_last;
    end
  end

  // Sampled at hi_start
  always_ff @(posedge clk_core) begin
    if (hi_start) begin
      corr_c_q    <= corr_c;
      corr_s_q    <= corr_s;
      last_beta_q <= last_beta;
    end
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  logic [8:0] next_gamma_00;
  logic [8:0] next_gamma_01;
  logic [8:0] next_gamma_10;
  logic [8:0] next_difference_01;
  logic [8:0] next_negative_00;
  logic [8:0] next_negative_01;
  logic [9:0] next_address;
  logic [8:0] gamma_00;
  logic [8:0] gamma_01;
  logic [8:0] gamma_10;
  logic [8:0] difference_01;
  logic [9:0] step_address;

  branch_metric u_branch (
    .clk_core           (clk_core),
    .br_sys             (br_sys),
    .br_sys_res         (br_sys_res),
    .br_par             (br_par),
    .br_par_res         (br_par_res),
    .br_apriori         (br_apriori),
    .br_addr            (br_addr),
    .corr_c             (corr_c_q),
    .corr_s             (corr_s_q),
    .next_gamma_00      (next_gamma_00),
    .next_gamma_01      (next_gamma_01),
    .next_gamma_10      (next_gamma_10),
    .next_difference_01 (next_difference_01),
    .next_negative_00   (next_negative_00),
    .next_negative_01   (next_negative_01),
    .next_address       (next_address),
    .gamma_00           (gamma_00),
    .gamma_01           (gamma_01),
    .gamma_10           (gamma_10),
    .difference_01      (difference_01),
    .address            (step_address)
  );

  // ==========================================================================
  // Backward recursion
  // ==========================================================================

  logic [95:0] beta;
  logic [95:0] beta_next;
  logic [95:0] beta_next_q;
  logic [95:0] boundary_in;
  logic [1:0]  boundary_shift_q;
  logic [95:0] beta_start;
  logic [95:0] boundary_head;

  assign beta_start = last_window ? last_beta_q : boundary_head;

  state_metric_unit #(.BACKWARD(1'b1)) u_beta_acs (
    .clk_core      (clk_core),
    .load          (beta_load),
    .run           (beta_run),
    .start_metric  (beta_start),
    .gamma_00      (gamma_00),
    .gamma_01      (gamma_01),
    .gamma_10      (gamma_10),
    .difference_01 (difference_01),
    .negative_00   (9'd0),
    .negative_01   (9'd0),
    .metric        (beta),
    .metric_next   (beta_next)
  );

  // The ACS outputs are copied into a free-running register next to the ACS
  // units, whose only load is a second register in front of the boundary
  // store. The store shifts two cycles later. The head is still read at the
  // load, before the delayed shift, so the order of the stored values is
  // unchanged.
  always_ff @(posedge clk_core) begin
    beta_next_q <= beta_next;
    boundary_in <= beta_next_q;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      boundary_shift_q <= '0;
    end else begin
      boundary_shift_q <= {boundary_shift_q[0], boundary_shift};
    end
  end

  boundary_store u_boundary (
    .clk_core    (clk_core),
    .shift       (boundary_shift_q[1]),
    .interleaved (interleaved_q),
    .read_zero   (first_q),
    .shift_in    (boundary_in),
    .head        (boundary_head)
  );

  always_ff @(posedge clk_core) begin
    if (beta_w0_capture) begin
      beta_w0 <= boundary_in;
    end
  end

  // ==========================================================================
  // Metrics relative to state 0
  // ==========================================================================

  // A(s) = alpha(s) - alpha(0) and B(s) = beta(s) - beta(0), modulo 4,096.
  // The upper half is formed for both carries out of the lower half, so that
  // the long wire from the metric registers meets a short carry chain. B(s)
  // is registered here for the LIFO and the LLR unit, and state 0 is not
  // stored.
  logic [95:0] alpha;
  logic [83:0] alpha_relative;
  logic [83:0] beta_relative;
  logic [83:0] beta_relative_q;

  for (genvar state = 1; state < 8; state++) begin : g_relative
    logic [6:0] alpha_low;
    logic [6:0] beta_low;
    logic [5:0] alpha_high;
    logic [5:0] alpha_high_borrow;
    logic [5:0] beta_high;
    logic [5:0] beta_high_borrow;

    assign alpha_low         = {1'b0, alpha[12*state +: 6]} + {1'b0, ~alpha[5:0]} + 7'd1;
    assign alpha_high        = alpha[12*state+6 +: 6] - alpha[11:6];
    assign alpha_high_borrow = alpha[12*state+6 +: 6] + ~alpha[11:6];
    assign beta_low          = {1'b0, beta[12*state +: 6]} + {1'b0, ~beta[5:0]} + 7'd1;
    assign beta_high         = beta[12*state+6 +: 6] - beta[11:6];
    assign beta_high_borrow  = beta[12*state+6 +: 6] + ~beta[11:6];

    assign alpha_relative[12*(state-1) +: 12] = {alpha_low[6] ? alpha_high : alpha_high_borrow, alpha_low[5:0]};
    assign beta_relative[12*(state-1) +: 12]  = {beta_low[6] ? beta_high : beta_high_borrow, beta_low[5:0]};
  end

  always_ff @(posedge clk_core) begin
    beta_relative_q <= beta_relative;
  end

  // ==========================================================================
  // Window LIFO
  // ==========================================================================

  // The metric half is written a cycle late, from the registered B(s). It is
  // read at the undelayed address, a cycle before the entry is replaced.
  logic        lifo_write_q;
  logic [4:0]  write_pointer_q;
  logic [83:0] lifo_metric;
  logic [25:0] lifo_branch;
  logic [25:0] lifo_branch_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lifo_write_q <= 1'b0;
    end else begin
      lifo_write_q <= lifo_write;
    end
  end

  always_ff @(posedge clk_core) begin
    write_pointer_q <= write_pointer;
  end

  window_lifo #(
    .DEPTH        (31),
    .METRIC_WIDTH (84),
    .BRANCH_WIDTH (26)
  ) u_lifo (
    .clk_core             (clk_core),
    .metric_write_enable  (lifo_write_q),
    .metric_write_pointer (write_pointer_q),
    .write_metric         (beta_relative_q),
    .metric_read_pointer  (write_pointer),
    .read_metric          (lifo_metric),
    .branch_write_enable  (lifo_write),
    .branch_write_pointer (write_pointer),
    .write_branch         ({gamma_01, gamma_10[6:0], step_address}),
    .branch_read_pointer  (branch_pointer),
    .read_branch          (lifo_branch)
  );

  always_ff @(posedge clk_core) begin
    lifo_branch_q <= lifo_branch;
  end

  // ==========================================================================
  // Forward branch register
  // ==========================================================================

  // Step 0 of a window is never stored: its branch metrics come straight
  // from the branch pipeline and its backward metrics from the beta register.
  logic [8:0] lifo_gamma_00;
  logic [8:0] lifo_gamma_10;
  logic [8:0] lifo_difference_01;
  logic [8:0] lifo_negative_00;
  logic [8:0] lifo_negative_01;

  logic [8:0] forward_gamma_00;
  logic [8:0] forward_gamma_01;
  logic [8:0] forward_gamma_10;
  logic [8:0] forward_difference_01;
  logic [8:0] forward_negative_00;
  logic [8:0] forward_negative_01;
  logic [9:0] forward_address;

  branch_gamma u_forward_gamma (
    .gamma_01      (lifo_branch_q[25:17]),
    .parity        (lifo_branch_q[16:10]),
    .gamma_00      (lifo_gamma_00),
    .gamma_10      (lifo_gamma_10),
    .difference_01 (lifo_difference_01),
    .negative_00   (lifo_negative_00),
    .negative_01   (lifo_negative_01)
  );

  always_ff @(posedge clk_core) begin
    if (branch_bypass) begin
      forward_gamma_00      <= next_gamma_00;
      forward_gamma_01      <= next_gamma_01;
      forward_gamma_10      <= next_gamma_10;
      forward_difference_01 <= next_difference_01;
      forward_negative_00   <= next_negative_00;
      forward_negative_01   <= next_negative_01;
      forward_address       <= next_address;
    end else begin
      forward_gamma_00      <= lifo_gamma_00;
      forward_gamma_01      <= lifo_branch_q[25:17];
      forward_gamma_10      <= lifo_gamma_10;
      forward_difference_01 <= lifo_difference_01;
      forward_negative_00   <= lifo_negative_00;
      forward_negative_01   <= lifo_negative_01;
      forward_address       <= lifo_branch_q[9:0];
    end
  end

  // ==========================================================================
  // Forward recursion
  // ==========================================================================

  logic [95:0] alpha_next;

  state_metric_unit #(.BACKWARD(1'b0)) u_alpha_acs (
    .clk_core      (clk_core),
    .load          (hi_start),
    .run           (alpha_run),
    .start_metric  (first_alpha),
    .gamma_00      (forward_gamma_00),
    .gamma_01      (forward_gamma_01),
    .gamma_10      (forward_gamma_10),
    .difference_01 (forward_difference_01),
    .negative_00   (forward_negative_00),
    .negative_01   (forward_negative_01),
    .metric        (alpha),
    .metric_next   (alpha_next)
  );

  assign alpha_end = alpha;

  // ==========================================================================
  // A-posteriori and extrinsic output
  // ==========================================================================

  llr_unit u_llr (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .step_valid    (alpha_run),
    .last          (last_q),
    .alpha_relative (alpha_relative),
    .beta_stored   (lifo_metric),
    .beta_bypass   (beta_relative_q),
    .bypass        (metric_bypass),
    .gamma_00      (forward_gamma_00),
    .gamma_01      (forward_gamma_01),
    .gamma_10      (forward_gamma_10),
    .step_address  (forward_address),
    .ext_valid     (ext_valid),
    .ext_addr      (ext_addr),
    .ext_value     (ext_value),
    .ext_decision  (ext_decision)
  );

  // ==========================================================================
  // Status strobes
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beta_w0_valid   <= 1'b0;
      alpha_end_valid <= 1'b0;
      hi_done         <= 1'b0;
    end else begin
      beta_w0_valid   <= counting && phase == PHASE_BETA_W0;
      alpha_end_valid <= counting && phase == PHASE_ALPHA_END;
      hi_done         <= counting && phase == PHASE_DONE;
    end
  end

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================

  // br_valid is high for exactly the 512 cycles from the first one after
  // hi_start, and hi_start never arrives while a half-iteration is running.
  // The checks are immediate assertions on the clock edge, with reset as the
  // disable condition, so that Icarus reads them too.
  logic input_window;

  assign input_window = phase >= PHASE_START + 10'd1 || phase <= PHASE_LAST_INPUT;

  always @(posedge clk_core) begin
    if (rst_n) begin
      start_when_idle: assert (!hi_start || !busy);
      inputs_contiguous: assert (!(counting && input_window) || br_valid);
      inputs_in_window: assert (!br_valid || (busy && (!counting || input_window)));
    end
  end

endmodule
