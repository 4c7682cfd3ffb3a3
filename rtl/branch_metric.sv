// ----------------------------------------------------------------------------
// branch_metric.sv  Corrected branch inputs and branch metric set
// ----------------------------------------------------------------------------

module branch_metric (
  input  logic       clk_core,
  input  logic [5:0] br_sys,
  input  logic [3:0] br_sys_res,
  input  logic [5:0] br_par,
  input  logic [3:0] br_par_res,
  input  logic [7:0] br_apriori,
  input  logic [9:0] br_addr,
  input  logic [9:0] corr_c,
  input  logic [9:0] corr_s,
  output logic [8:0] next_gamma_00,
  output logic [8:0] next_gamma_01,
  output logic [8:0] next_gamma_10,
  output logic [8:0] next_difference_01,
  output logic [8:0] next_negative_00,
  output logic [8:0] next_negative_01,
  output logic [9:0] next_address,
  output logic [8:0] gamma_00,
  output logic [8:0] gamma_01,
  output logic [8:0] gamma_10,
  output logic [8:0] difference_01,
  output logic [9:0] address
);

  logic [5:0] sys_q;
  logic [3:0] sys_res_q;
  logic [5:0] par_q;
  logic [3:0] par_res_q;
  logic [7:0] apriori_q;
  logic [9:0] address_q;

  logic [7:0] apriori_product_q;
  logic [9:0] address_product_q;

  logic [6:0] sys_corrected;
  logic [6:0] par_corrected;
  logic [6:0] sys_corrected_q;
  logic [6:0] par_corrected_q;
  logic [7:0] apriori_qq;
  logic [9:0] address_qq;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    sys_q     <= br_sys;
    sys_res_q <= br_sys_res;
    par_q     <= br_par;
    par_res_q <= br_par_res;
    apriori_q <= br_apriori;
    address_q <= br_addr;
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  // The products are registered inside llr_correction, one cycle ahead of
  // the corrected values.
  llr_correction u_sys_correction (
    .clk_core    (clk_core),
    .y           (sys_q),
    .r           (sys_res_q),
    .c           (corr_c),
    .s           (corr_s),
    .y_corrected (sys_corrected)
  );

  llr_correction u_par_correction (
    .clk_core    (clk_core),
    .y           (par_q),
    .r           (par_res_q),
    .c           (corr_c),
    .s           (corr_s),
    .y_corrected (par_corrected)
  );

  always_ff @(posedge clk_core) begin
    apriori_product_q <= apriori_q;
    address_product_q <= address_q;
  end

  always_ff @(posedge clk_core) begin
    sys_corrected_q <= sys_corrected;
    par_corrected_q <= par_corrected;
    apriori_qq      <= apriori_product_q;
    address_qq      <= address_product_q;
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  assign next_gamma_01 = {{2{sys_corrected_q[6]}}, sys_corrected_q} + {apriori_qq[7], apriori_qq};
  assign next_address  = address_qq;

  branch_gamma u_gamma (
    .gamma_01      (next_gamma_01),
    .parity        (par_corrected_q),
    .gamma_00      (next_gamma_00),
    .gamma_10      (next_gamma_10),
    .difference_01 (next_difference_01),
    .negative_00   (next_negative_00),
    .negative_01   (next_negative_01)
  );

  always_ff @(posedge clk_core) begin
    gamma_00      <= next_gamma_00;
    gamma_01      <= next_gamma_01;
    gamma_10      <= next_gamma_10;
    difference_01 <= next_difference_01;
    address       <= next_address;
  end

endmodule
