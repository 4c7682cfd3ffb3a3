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

  logic [3:0]        symbol_count;
  logic              symbol_active;
  logic [3:0]        symbol_index;
  logic [9:0]        symbol;
  logic              symbol_valid;
  logic              symbol_parity;
  logic              symbol_second;
  logic signed [5:0] symbol_llr;
  logic signed [3:0] symbol_residual;
  logic [6:0]        corrected;
  logic [6:0]        corrected_q;
  logic [6:0]        corrected_x;
  logic              corrected_valid;
  logic              corrected_parity;
  logic              corrected_second;
  logic              corrected_last;
  logic              symbol_last;
  logic [11:0]       systematic;
  logic [11:0]       parity_llr;
  logic [47:0]       beta_now;
  logic [95:0]       beta_step;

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

  assign symbol_llr      = symbol[5:0];
  assign symbol_residual = symbol[9:6];

  llr_correction u_correction (
    .y           (symbol_llr),
    .r           (symbol_residual),
    .c           (corr_c),
    .s           (corr_s),
    .y_corrected (corrected)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid  <= 1'b0;
      corrected_parity <= 1'b0;
      corrected_second <= 1'b0;
      corrected_last   <= 1'b0;
      corrected_q      <= '0;
      corrected_x      <= '0;
    end else begin
      corrected_valid  <= symbol_valid;
      corrected_parity <= symbol_parity;
      corrected_second <= symbol_second;
      corrected_last   <= symbol_last && symbol_valid;
      corrected_q      <= corrected;
      if (corrected_valid) begin
        corrected_x <= corrected_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Tail steps
  // ----------------------------------------------------------------------------

  // Each state has only the terminating branch u = s2 xor s3, which leads to
  // state 2 s1 + s2 with parity s1 xor s3.
  assign systematic = {{5{corrected_x[6]}}, corrected_x};
  assign parity_llr = {{5{corrected_q[6]}}, corrected_q};
  assign beta_now   = corrected_second ? tail_beta1[47:0] : tail_beta0[47:0];

  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam int NEXT_STATE     = state >> 1;
    localparam bit USE_SYSTEMATIC = (((state >> 1) ^ state) & 1) == 0;
    localparam bit USE_PARITY     = (((state >> 2) ^ state) & 1) == 0;

    logic [11:0] branch;

    assign branch = (USE_SYSTEMATIC ? systematic : 12'd0) + (USE_PARITY ? parity_llr : 12'd0);
    assign beta_step[12 * state +: 12] = beta_now[12 * NEXT_STATE +: 12] + branch;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= corrected_last && !start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      tail_beta0 <= {{7{UNLIKELY}}, 12'd0};
      tail_beta1 <= {{7{UNLIKELY}}, 12'd0};
    end else if (corrected_valid && corrected_parity) begin
      if (corrected_second) begin
        tail_beta1 <= beta_step;
      end else begin
        tail_beta0 <= beta_step;
      end
    end
  end

endmodule
