// ----------------------------------------------------------------------------
// tail_metrics.sv  Backward start metrics from the tail symbols
// ----------------------------------------------------------------------------

module tail_metrics (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         start,
  input  logic [9:0]   corr_c,
  input  logic [9:0]   corr_s,
  input  logic [119:0] tail_symbols,
  output logic [95:0]  tail_beta0,
  output logic [95:0]  tail_beta1,
  output logic         done
);

  localparam logic [11:0] UNLIKELY = 12'hF00;

  logic [3:0]         symbol_count;
  logic               symbol_active;
  logic [3:0]         symbol_index;
  logic [9:0]         symbol;
  logic               symbol_valid;
  logic               symbol_parity;
  logic               symbol_second;
  logic signed [5:0]  symbol_llr;
  logic signed [3:0]  symbol_residual;
  logic               symbol_last;
  logic signed [9:0]  coefficient_c;
  logic signed [9:0]  coefficient_s;
  logic signed [15:0] product_llr;
  logic signed [13:0] product_residual;
  logic signed [13:0] residual_product;
  logic               product_valid;
  logic               product_parity;
  logic               product_second;
  logic               product_last;
  logic signed [16:0] product_sum;
  logic signed [8:0]  scaled;
  logic [6:0]         corrected;
  logic [6:0]         corrected_q;
  logic               corrected_valid;
  logic               corrected_parity;
  logic               corrected_second;
  logic               corrected_last;
  logic [6:0]         corrected_x;
  logic               branch_valid;
  logic               branch_second;
  logic               branch_last;
  logic [6:0]         branch_x;
  logic [6:0]         branch_z;
  logic [7:0]         branch_both;
  logic [47:0]        beta_now;
  logic [95:0]        beta_step;

  // ----------------------------------------------------------------------------
  // Symbol order
  // ----------------------------------------------------------------------------

  // Steps run backwards from 1,026, so the pairs are taken in the order
  // (x1026, z1026), (x1025, z1025), (x1024, z1024), first encoder first.
  always_comb begin
    case (symbol_count)
      4'd0:    symbol_index = 4'd4;
      4'd1:    symbol_index = 4'd5;
      4'd2:    symbol_index = 4'd2;
      4'd3:    symbol_index = 4'd3;
      4'd4:    symbol_index = 4'd0;
      4'd5:    symbol_index = 4'd1;
      4'd6:    symbol_index = 4'd10;
      4'd7:    symbol_index = 4'd11;
      4'd8:    symbol_index = 4'd8;
      4'd9:    symbol_index = 4'd9;
      4'd10:   symbol_index = 4'd6;
      default: symbol_index = 4'd7;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count  <= '0;
      symbol_active <= 1'b0;
    end else if (start) begin
      symbol_count  <= '0;
      symbol_active <= 1'b1;
    end else if (symbol_active) begin
      symbol_count  <= symbol_count + 4'd1;
      symbol_active <= symbol_count != 4'd11;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid  <= 1'b0;
      symbol_parity <= 1'b0;
      symbol_second <= 1'b0;
      symbol_last   <= 1'b0;
      symbol        <= '0;
    end else begin
      symbol_valid  <= symbol_active;
      symbol_parity <= symbol_count[0];
      symbol_second <= symbol_count >= 4'd6;
      symbol_last   <= symbol_count == 4'd11;
      symbol        <= tail_symbols[10 * symbol_index +: 10];
    end
  end

  // ----------------------------------------------------------------------------
  // Correction
  // ----------------------------------------------------------------------------

  // Same arithmetic as llr_correction, split after the products. C and S
  // drive both engines from the far side of the decoder, so a local copy is
  // taken at start and feeds the multipliers instead.
  assign symbol_llr      = symbol[5:0];
  assign symbol_residual = symbol[9:6];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_c <= 10'sd256;
      coefficient_s <= 10'sd0;
    end else if (start) begin
      coefficient_c <= corr_c;
      coefficient_s <= corr_s;
    end
  end

  // r S as three shifted copies of S less the sign bit's copy, which maps to
  // a shorter adder tree than the signed 4 x 10 multiplier.
  assign residual_product = (symbol_residual[0] ? 14'(coefficient_s) : 14'sd0)
                          + (symbol_residual[1] ? 14'(coefficient_s) <<< 1 : 14'sd0)
                          + (symbol_residual[2] ? 14'(coefficient_s) <<< 2 : 14'sd0)
                          - (symbol_residual[3] ? 14'(coefficient_s) <<< 3 : 14'sd0);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_parity   <= 1'b0;
      product_second   <= 1'b0;
      product_last     <= 1'b0;
      product_llr      <= '0;
      product_residual <= '0;
    end else begin
      product_valid    <= symbol_valid;
      product_parity   <= symbol_parity;
      product_second   <= symbol_second;
      product_last     <= symbol_last && symbol_valid;
      product_llr      <= symbol_llr * coefficient_c;
      product_residual <= residual_product;
    end
  end

  assign product_sum = 17'(product_llr) + 17'(product_residual) + 17'sd128;
  assign scaled      = product_sum[16:8];

  always_comb begin
    if (scaled > 9'sd63) begin
      corrected = 7'sd63;
    end else if (scaled < -9'sd63) begin
      corrected = -7'sd63;
    end else begin
      corrected = scaled[6:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid  <= 1'b0;
      corrected_parity <= 1'b0;
      corrected_second <= 1'b0;
      corrected_last   <= 1'b0;
      corrected_q      <= '0;
      corrected_x      <= '0;
    end else begin
      corrected_valid  <= product_valid;
      corrected_parity <= product_parity;
      corrected_second <= product_second;
      corrected_last   <= product_last;
      corrected_q      <= corrected;
      if (corrected_valid) begin
        corrected_x <= corrected_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Branch values
  // ----------------------------------------------------------------------------

  // The three non-zero branch values of a step are registered once its
  // parity LLR is known, so each state's update below is a two-input add.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid  <= 1'b0;
      branch_second <= 1'b0;
      branch_last   <= 1'b0;
      branch_x      <= '0;
      branch_z      <= '0;
      branch_both   <= '0;
    end else begin
      branch_valid  <= corrected_valid && corrected_parity;
      branch_second <= corrected_second;
      branch_last   <= corrected_last;
      branch_x      <= corrected_x;
      branch_z      <= corrected_q;
      branch_both   <= {corrected_x[6], corrected_x} + {corrected_q[6], corrected_q};
    end
  end

  // ----------------------------------------------------------------------------
  // Tail steps
  // ----------------------------------------------------------------------------

  // Each state has only the terminating branch u = s2 xor s3, which leads to
  // state 2 s1 + s2 with parity s1 xor s3. A branch value fits in 8 bits, so
  // bits 11:7 of the metric only move by -1, 0 or +1, and they are selected
  // by the carry of bits 6:0 rather than rippled.
  assign beta_now = branch_second ? tail_beta1[47:0] : tail_beta0[47:0];

  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam int NEXT_STATE     = state >> 1;
    localparam bit USE_SYSTEMATIC = (((state >> 1) ^ state) & 1) == 0;
    localparam bit USE_PARITY     = (((state >> 2) ^ state) & 1) == 0;

    logic [11:0] branch;
    logic [11:0] metric;
    logic [7:0]  low_sum;
    logic [4:0]  high_same;
    logic [4:0]  high_up;
    logic [4:0]  high_down;
    logic [4:0]  high_sum;

    if (USE_SYSTEMATIC && USE_PARITY) begin : g_both
      assign branch = {{4{branch_both[7]}}, branch_both};
    end else if (USE_SYSTEMATIC) begin : g_systematic
      assign branch = {{5{branch_x[6]}}, branch_x};
    end else if (USE_PARITY) begin : g_parity
      assign branch = {{5{branch_z[6]}}, branch_z};
    end else begin : g_none
      assign branch = 12'd0;
    end

    assign metric    = beta_now[12 * NEXT_STATE +: 12];
    assign low_sum   = {1'b0, metric[6:0]} + {1'b0, branch[6:0]};
    assign high_same = metric[11:7];
    assign high_up   = metric[11:7] + 5'd1;
    assign high_down = metric[11:7] - 5'd1;

    always_comb begin
      if (low_sum[7] == branch[11]) begin
        high_sum = high_same;
      end else if (low_sum[7]) begin
        high_sum = high_up;
      end else begin
        high_sum = high_down;
      end
    end

    assign beta_step[12 * state +: 12] = {high_sum, low_sum[6:0]};
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= branch_last && !start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      tail_beta0 <= {{7{UNLIKELY}}, 12'd0};
      tail_beta1 <= {{7{UNLIKELY}}, 12'd0};
    end else if (branch_valid && branch_second) begin
      tail_beta1 <= beta_step;
    end else if (branch_valid) begin
      tail_beta0 <= beta_step;
    end
  end

endmodule
