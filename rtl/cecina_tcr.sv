// ----------------------------------------------------------------------------
// cecina_tcr.sv  Turbo-coded telecommand receiver, top level
// ----------------------------------------------------------------------------

module cecina_tcr #(
  parameter int NUM_CORR = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_data,
  output logic        dec_last,
  output logic [15:0] dec_status,

  output logic        sts_code_lock,
  output logic        sts_carrier_lock,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic apb_clk;
  logic engine_clk;
  logic core_rst_n;
  logic apb_rst_n;

  clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ----------------------------------------------------------------------------
  // APB slave and register handshake
  // ----------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        slave_ready;
  logic        port_ready;

  logic        reg_write;
  logic        reg_read;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  apb_slave u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .core_reset_n   (rst_n),
    .test_mode      (test_mode),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .slave_ready    (slave_ready),
    .port_ready     (port_ready)
  );

  // Each end takes the other domain's raw reset into its own capture flop.
  apb_core_port u_apb_core (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .apb_reset_n    (presetn),
    .test_mode      (test_mode),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .port_ready     (port_ready),
    .slave_ready    (slave_ready),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // ----------------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------------

  logic        rx_en;
  logic        dec_en;
  logic        est_en;
  logic        agc_en;
  logic        inject;
  logic [3:0]  iter;
  logic [3:0]  code_degree;
  logic [3:0]  sym_periods;
  logic [9:0]  code_taps1;
  logic [9:0]  code_taps2;
  logic [9:0]  code_init1;
  logic [9:0]  code_init2;
  logic [31:0] carr_freq;
  logic [31:0] code_freq;
  logic [15:0] acq_thresh;
  logic [4:0]  acq_bins;
  logic [3:0]  acq_dwell;
  logic [31:0] acq_step;
  logic [4:0]  costas_kp;
  logic [4:0]  costas_ki;
  logic [4:0]  dll_shift;
  logic [15:0] lock_thresh;
  logic [4:0]  sym_shift;
  logic [5:0]  marker_thresh;
  logic [31:0] marker;
  logic [5:0]  est_target;
  logic        acq_restart;
  logic        code_restart;
  logic        inj_start;
  logic        inj_commit;
  logic [4:0]  inj_exponent;
  logic        inj_write;
  logic [31:0] inj_data;

  logic        code_lock;
  logic        carrier_lock;
  logic [1:0]  fe_state;
  logic        receiving;
  logic [31:0] carr_track;
  logic [31:0] code_track;
  logic [15:0] prompt_i;
  logic [15:0] prompt_q;
  logic [1:0]  half_a_state;
  logic [1:0]  half_b_state;
  logic        decoder_busy;
  logic        output_busy;
  logic        estimator_busy;
  logic [15:0] blocks_decoded;
  logic [15:0] blocks_dropped;
  logic [9:0]  est_result_c;
  logic [9:0]  est_result_s;
  logic [10:0] inj_addr;

  register_file u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .rx_en          (rx_en),
    .dec_en         (dec_en),
    .est_en         (est_en),
    .agc_en         (agc_en),
    .inject         (inject),
    .iter           (iter),
    .code_degree    (code_degree),
    .sym_periods    (sym_periods),
    .code_taps1     (code_taps1),
    .code_taps2     (code_taps2),
    .code_init1     (code_init1),
    .code_init2     (code_init2),
    .carr_freq      (carr_freq),
    .code_freq      (code_freq),
    .acq_thresh     (acq_thresh),
    .acq_bins       (acq_bins),
    .acq_dwell      (acq_dwell),
    .acq_step       (acq_step),
    .costas_kp      (costas_kp),
    .costas_ki      (costas_ki),
    .dll_shift      (dll_shift),
    .lock_thresh    (lock_thresh),
    .sym_shift      (sym_shift),
    .marker_thresh  (marker_thresh),
    .marker         (marker),
    .est_target     (est_target),
    .acq_restart    (acq_restart),
    .code_restart   (code_restart),
    .inj_start      (inj_start),
    .inj_commit     (inj_commit),
    .inj_exponent   (inj_exponent),
    .inj_write      (inj_write),
    .inj_data       (inj_data),
    .code_lock      (code_lock),
    .carrier_lock   (carrier_lock),
    .fe_state       (fe_state),
    .half_a_state   (half_a_state),
    .half_b_state   (half_b_state),
    .decoder_busy   (decoder_busy),
    .output_busy    (output_busy),
    .estimator_busy (estimator_busy),
    .receiving      (receiving),
    .est_c          (est_result_c),
    .est_s          (est_result_s),
    .blocks_decoded (blocks_decoded),
    .blocks_dropped (blocks_dropped),
    .carr_track     (carr_track),
    .code_track     (code_track),
    .prompt_i       (prompt_i),
    .prompt_q       (prompt_q),
    .inj_addr       (inj_addr)
  );

  // ----------------------------------------------------------------------------
  // Receiver front end
  // ----------------------------------------------------------------------------

  logic        blk_start;
  logic        blk_accept;
  logic        wr_valid;
  logic [10:0] wr_addr;
  logic [31:0] wr_data;
  logic        blk_done;
  logic        blk_inverted;
  logic [4:0]  blk_exponent;
  logic        blk_abort;
  logic        front_code_lock;
  logic        front_carrier_lock;

  receiver_front_end #(
    .NUM_CORR (NUM_CORR)
  ) u_front_end (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .rx_en            (rx_en),
    .agc_en           (agc_en),
    .inject           (inject),
    .code_degree      (code_degree),
    .sym_periods      (sym_periods),
    .code_taps1       (code_taps1),
    .code_taps2       (code_taps2),
    .code_init1       (code_init1),
    .code_init2       (code_init2),
    .carr_freq        (carr_freq),
    .code_freq        (code_freq),
    .acq_thresh       (acq_thresh),
    .acq_bins         (acq_bins),
    .acq_dwell        (acq_dwell),
    .acq_step         (acq_step),
    .costas_kp        (costas_kp),
    .costas_ki        (costas_ki),
    .dll_shift        (dll_shift),
    .lock_thresh      (lock_thresh),
    .sym_shift        (sym_shift),
    .marker_thresh    (marker_thresh),
    .marker           (marker),
    .acq_restart      (acq_restart),
    .code_restart     (code_restart),
    .blk_start        (blk_start),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .blk_done         (blk_done),
    .blk_inverted     (blk_inverted),
    .blk_exponent     (blk_exponent),
    .blk_abort        (blk_abort),
    .code_lock        (code_lock),
    .carrier_lock     (carrier_lock),
    .fe_state         (fe_state),
    .receiving        (receiving),
    .carr_track       (carr_track),
    .code_track       (code_track),
    .prompt_i         (prompt_i),
    .prompt_q         (prompt_q),
    .sts_code_lock    (front_code_lock),
    .sts_carrier_lock (front_carrier_lock)
  );

  // ----------------------------------------------------------------------------
  // Decoder control
  // ----------------------------------------------------------------------------

  logic        sym_lo_a_p0_en;
  logic        sym_lo_a_p0_we;
  logic [8:0]  sym_lo_a_p0_addr;
  logic [31:0] sym_lo_a_p0_wdata;
  logic [31:0] sym_lo_a_p0_rdata;
  logic        sym_lo_a_p1_en;
  logic [8:0]  sym_lo_a_p1_addr;
  logic [31:0] sym_lo_a_p1_rdata;
  logic        sym_hi_a_p0_en;
  logic        sym_hi_a_p0_we;
  logic [8:0]  sym_hi_a_p0_addr;
  logic [31:0] sym_hi_a_p0_wdata;
  logic [31:0] sym_hi_a_p0_rdata;
  logic        sym_hi_a_p1_en;
  logic [8:0]  sym_hi_a_p1_addr;
  logic [31:0] sym_hi_a_p1_rdata;
  logic        sym_lo_b_p0_en;
  logic        sym_lo_b_p0_we;
  logic [8:0]  sym_lo_b_p0_addr;
  logic [31:0] sym_lo_b_p0_wdata;
  logic [31:0] sym_lo_b_p0_rdata;
  logic        sym_lo_b_p1_en;
  logic [8:0]  sym_lo_b_p1_addr;
  logic [31:0] sym_lo_b_p1_rdata;
  logic        sym_hi_b_p0_en;
  logic        sym_hi_b_p0_we;
  logic [8:0]  sym_hi_b_p0_addr;
  logic [31:0] sym_hi_b_p0_wdata;
  logic [31:0] sym_hi_b_p0_rdata;
  logic        sym_hi_b_p1_en;
  logic [8:0]  sym_hi_b_p1_addr;
  logic [31:0] sym_hi_b_p1_rdata;

  logic        ext_lo_p0_en;
  logic        ext_lo_p0_we;
  logic [9:0]  ext_lo_p0_addr;
  logic [7:0]  ext_lo_p0_wdata;
  logic        ext_lo_p1_en;
  logic [9:0]  ext_lo_p1_addr;
  logic [7:0]  ext_lo_p1_rdata;
  logic        ext_hi_p0_en;
  logic        ext_hi_p0_we;
  logic [9:0]  ext_hi_p0_addr;
  logic [7:0]  ext_hi_p0_wdata;
  logic        ext_hi_p1_en;
  logic [9:0]  ext_hi_p1_addr;
  logic [7:0]  ext_hi_p1_rdata;

  logic        engine_clock_en;
  logic        hi_start;
  logic        hi_interleaved;
  logic        hi_first;
  logic        hi_last;
  logic [9:0]  corr_c;
  logic [9:0]  corr_s;
  logic        br_valid;

  logic [95:0] engine0_first_alpha;
  logic [95:0] engine0_last_beta;
  logic [5:0]  engine0_br_sys;
  logic [3:0]  engine0_br_sys_res;
  logic [5:0]  engine0_br_par;
  logic [3:0]  engine0_br_par_res;
  logic [7:0]  engine0_br_apriori;
  logic [9:0]  engine0_br_addr;
  logic        engine0_alpha_end_valid;
  logic [95:0] engine0_alpha_end;
  logic        engine0_ext_valid;
  logic [9:0]  engine0_ext_addr;
  logic [7:0]  engine0_ext_value;
  logic        engine0_ext_decision;
  logic        engine0_hi_done;

  logic [95:0] engine1_first_alpha;
  logic [95:0] engine1_last_beta;
  logic [5:0]  engine1_br_sys;
  logic [3:0]  engine1_br_sys_res;
  logic [5:0]  engine1_br_par;
  logic [3:0]  engine1_br_par_res;
  logic [7:0]  engine1_br_apriori;
  logic [9:0]  engine1_br_addr;
  logic        engine1_beta_w0_valid;
  logic [95:0] engine1_beta_w0;
  logic        engine1_ext_valid;
  logic [9:0]  engine1_ext_addr;
  logic [7:0]  engine1_ext_value;
  logic        engine1_ext_decision;
  logic        engine1_hi_done;

  logic [1:0]  bit_we;
  logic [9:0]  bit_addr0;
  logic [9:0]  bit_addr1;
  logic [1:0]  bit_value;
  logic        output_start;
  logic [15:0] output_status;

  logic        est_start;
  logic        est_done;
  logic [9:0]  est_c;
  logic [9:0]  est_s;
  logic        est_sym_rd_en;
  logic [9:0]  est_sym_rd_addr;
  logic [31:0] est_sym_rd_data;
  logic        est_app_rd_en;
  logic [9:0]  est_app_rd_addr;
  logic [7:0]  est_app_rd_data;

  decoder_control u_decoder (
    .clk_core                (clk_core),
    .rst_n                   (core_rst_n),
    .dec_en                  (dec_en),
    .est_en                  (est_en),
    .inject                  (inject),
    .iter                    (iter),
    .inj_start               (inj_start),
    .inj_commit              (inj_commit),
    .inj_exponent            (inj_exponent),
    .inj_write               (inj_write),
    .inj_data                (inj_data),
    .inj_addr                (inj_addr),
    .half_a_state            (half_a_state),
    .half_b_state            (half_b_state),
    .decoder_busy            (decoder_busy),
    .blocks_decoded          (blocks_decoded),
    .blocks_dropped          (blocks_dropped),
    .est_result_c            (est_result_c),
    .est_result_s            (est_result_s),
    .blk_start               (blk_start),
    .blk_accept              (blk_accept),
    .wr_valid                (wr_valid),
    .wr_addr                 (wr_addr),
    .wr_data                 (wr_data),
    .blk_done                (blk_done),
    .blk_inverted            (blk_inverted),
    .blk_exponent            (blk_exponent),
    .blk_abort               (blk_abort),
    .sym_lo_a_p0_en          (sym_lo_a_p0_en),
    .sym_lo_a_p0_we          (sym_lo_a_p0_we),
    .sym_lo_a_p0_addr        (sym_lo_a_p0_addr),
    .sym_lo_a_p0_wdata       (sym_lo_a_p0_wdata),
    .sym_lo_a_p0_rdata       (sym_lo_a_p0_rdata),
    .sym_lo_a_p1_en          (sym_lo_a_p1_en),
    .sym_lo_a_p1_addr        (sym_lo_a_p1_addr),
    .sym_lo_a_p1_rdata       (sym_lo_a_p1_rdata),
    .sym_hi_a_p0_en          (sym_hi_a_p0_en),
    .sym_hi_a_p0_we          (sym_hi_a_p0_we),
    .sym_hi_a_p0_addr        (sym_hi_a_p0_addr),
    .sym_hi_a_p0_wdata       (sym_hi_a_p0_wdata),
    .sym_hi_a_p0_rdata       (sym_hi_a_p0_rdata),
    .sym_hi_a_p1_en          (sym_hi_a_p1_en),
    .sym_hi_a_p1_addr        (sym_hi_a_p1_addr),
    .sym_hi_a_p1_rdata       (sym_hi_a_p1_rdata),
    .sym_lo_b_p0_en          (sym_lo_b_p0_en),
    .sym_lo_b_p0_we          (sym_lo_b_p0_we),
    .sym_lo_b_p0_addr        (sym_lo_b_p0_addr),
    .sym_lo_b_p0_wdata       (sym_lo_b_p0_wdata),
    .sym_lo_b_p0_rdata       (sym_lo_b_p0_rdata),
    .sym_lo_b_p1_en          (sym_lo_b_p1_en),
    .sym_lo_b_p1_addr        (sym_lo_b_p1_addr),
    .sym_lo_b_p1_rdata       (sym_lo_b_p1_rdata),
    .sym_hi_b_p0_en          (sym_hi_b_p0_en),
    .sym_hi_b_p0_we          (sym_hi_b_p0_we),
    .sym_hi_b_p0_addr        (sym_hi_b_p0_addr),
    .sym_hi_b_p0_wdata       (sym_hi_b_p0_wdata),
    .sym_hi_b_p0_rdata       (sym_hi_b_p0_rdata),
    .sym_hi_b_p1_en          (sym_hi_b_p1_en),
    .sym_hi_b_p1_addr        (sym_hi_b_p1_addr),
    .sym_hi_b_p1_rdata       (sym_hi_b_p1_rdata),
    .ext_lo_p0_en            (ext_lo_p0_en),
    .ext_lo_p0_we            (ext_lo_p0_we),
    .ext_lo_p0_addr          (ext_lo_p0_addr),
    .ext_lo_p0_wdata         (ext_lo_p0_wdata),
    .ext_lo_p1_en            (ext_lo_p1_en),
    .ext_lo_p1_addr          (ext_lo_p1_addr),
    .ext_lo_p1_rdata         (ext_lo_p1_rdata),
    .ext_hi_p0_en            (ext_hi_p0_en),
    .ext_hi_p0_we            (ext_hi_p0_we),
    .ext_hi_p0_addr          (ext_hi_p0_addr),
    .ext_hi_p0_wdata         (ext_hi_p0_wdata),
    .ext_hi_p1_en            (ext_hi_p1_en),
    .ext_hi_p1_addr          (ext_hi_p1_addr),
    .ext_hi_p1_rdata         (ext_hi_p1_rdata),
    .engine_clock_en         (engine_clock_en),
    .hi_start                (hi_start),
    .hi_interleaved          (hi_interleaved),
    .hi_first                (hi_first),
    .hi_last                 (hi_last),
    .corr_c                  (corr_c),
    .corr_s                  (corr_s),
    .br_valid                (br_valid),
    .engine0_first_alpha     (engine0_first_alpha),
    .engine0_last_beta       (engine0_last_beta),
    .engine0_br_sys          (engine0_br_sys),
    .engine0_br_sys_res      (engine0_br_sys_res),
    .engine0_br_par          (engine0_br_par),
    .engine0_br_par_res      (engine0_br_par_res),
    .engine0_br_apriori      (engine0_br_apriori),
    .engine0_br_addr         (engine0_br_addr),
    .engine0_alpha_end_valid (engine0_alpha_end_valid),
    .engine0_alpha_end       (engine0_alpha_end),
    .engine0_ext_valid       (engine0_ext_valid),
    .engine0_ext_addr        (engine0_ext_addr),
    .engine0_ext_value       (engine0_ext_value),
    .engine0_ext_decision    (engine0_ext_decision),
    .engine0_hi_done         (engine0_hi_done),
    .engine1_first_alpha     (engine1_first_alpha),
    .engine1_last_beta       (engine1_last_beta),
    .engine1_br_sys          (engine1_br_sys),
    .engine1_br_sys_res      (engine1_br_sys_res),
    .engine1_br_par          (engine1_br_par),
    .engine1_br_par_res      (engine1_br_par_res),
    .engine1_br_apriori      (engine1_br_apriori),
    .engine1_br_addr         (engine1_br_addr),
    .engine1_beta_w0_valid   (engine1_beta_w0_valid),
    .engine1_beta_w0         (engine1_beta_w0),
    .engine1_ext_valid       (engine1_ext_valid),
    .engine1_ext_addr        (engine1_ext_addr),
    .engine1_ext_value       (engine1_ext_value),
    .engine1_ext_decision    (engine1_ext_decision),
    .engine1_hi_done         (engine1_hi_done),
    .bit_we                  (bit_we),
    .bit_addr0               (bit_addr0),
    .bit_addr1               (bit_addr1),
    .bit_value               (bit_value),
    .output_start            (output_start),
    .output_status           (output_status),
    .output_busy             (output_busy),
    .est_start               (est_start),
    .est_busy                (estimator_busy),
    .est_done                (est_done),
    .est_c                   (est_c),
    .est_s                   (est_s),
    .est_sym_rd_en           (est_sym_rd_en),
    .est_sym_rd_addr         (est_sym_rd_addr),
    .est_sym_rd_data         (est_sym_rd_data),
    .est_app_rd_en           (est_app_rd_en),
    .est_app_rd_addr         (est_app_rd_addr),
    .est_app_rd_data         (est_app_rd_data)
  );

  // ----------------------------------------------------------------------------
  // Log-MAP engines on the gated clock
  // ----------------------------------------------------------------------------

  clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (engine_clock_en),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  logic        engine0_beta_w0_valid;
  logic [95:0] engine0_beta_w0;
  logic        engine1_alpha_end_valid;
  logic [95:0] engine1_alpha_end;

  logmap_engine u_engine0 (
    .clk_core        (engine_clk),
    .rst_n           (core_rst_n),
    .hi_start        (hi_start),
    .hi_interleaved  (hi_interleaved),
    .hi_first        (hi_first),
    .hi_last         (hi_last),
    .corr_c          (corr_c),
    .corr_s          (corr_s),
    .first_alpha     (engine0_first_alpha),
    .last_beta       (engine0_last_beta),
    .br_valid        (br_valid),
    .br_sys          (engine0_br_sys),
    .br_sys_res      (engine0_br_sys_res),
    .br_par          (engine0_br_par),
    .br_par_res      (engine0_br_par_res),
    .br_apriori      (engine0_br_apriori),
    .br_addr         (engine0_br_addr),
    .beta_w0_valid   (engine0_beta_w0_valid),
    .beta_w0         (engine0_beta_w0),
    .alpha_end_valid (engine0_alpha_end_valid),
    .alpha_end       (engine0_alpha_end),
    .ext_valid       (engine0_ext_valid),
    .ext_addr        (engine0_ext_addr),
    .ext_value       (engine0_ext_value),
    .ext_decision    (engine0_ext_decision),
    .hi_done         (engine0_hi_done)
  );

  logmap_engine u_engine1 (
    .clk_core        (engine_clk),
    .rst_n           (core_rst_n),
    .hi_start        (hi_start),
    .hi_interleaved  (hi_interleaved),
    .hi_first        (hi_first),
    .hi_last         (hi_last),
    .corr_c          (corr_c),
    .corr_s          (corr_s),
    .first_alpha     (engine1_first_alpha),
    .last_beta       (engine1_last_beta),
    .br_valid        (br_valid),
    .br_sys          (engine1_br_sys),
    .br_sys_res      (engine1_br_sys_res),
    .br_par          (engine1_br_par),
    .br_par_res      (engine1_br_par_res),
    .br_apriori      (engine1_br_apriori),
    .br_addr         (engine1_br_addr),
    .beta_w0_valid   (engine1_beta_w0_valid),
    .beta_w0         (engine1_beta_w0),
    .alpha_end_valid (engine1_alpha_end_valid),
    .alpha_end       (engine1_alpha_end),
    .ext_valid       (engine1_ext_valid),
    .ext_addr        (engine1_ext_addr),
    .ext_value       (engine1_ext_value),
    .ext_decision    (engine1_ext_decision),
    .hi_done         (engine1_hi_done)
  );

  // ----------------------------------------------------------------------------
  // Output stage and estimator
  // ----------------------------------------------------------------------------

  // The lock flag ports are registered again here, at the east edge.
  output_stage u_output (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .bit_we           (bit_we),
    .bit_addr0        (bit_addr0),
    .bit_addr1        (bit_addr1),
    .bit_value        (bit_value),
    .start            (output_start),
    .status           (output_status),
    .busy             (output_busy),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data),
    .dec_last         (dec_last),
    .dec_status       (dec_status),
    .code_lock        (front_code_lock),
    .carrier_lock     (front_carrier_lock),
    .sts_code_lock    (sts_code_lock),
    .sts_carrier_lock (sts_carrier_lock)
  );

  code_estimator u_estimator (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .start       (est_start),
    .target      (est_target),
    .sym_rd_en   (est_sym_rd_en),
    .sym_rd_addr (est_sym_rd_addr),
    .sym_rd_data (est_sym_rd_data),
    .app_rd_en   (est_app_rd_en),
    .app_rd_addr (est_app_rd_addr),
    .app_rd_data (est_app_rd_data),
    .busy        (estimator_busy),
    .done        (est_done),
    .est_c       (est_c),
    .est_s       (est_s)
  );

  // ----------------------------------------------------------------------------
  // Symbol buffer macros
  // ----------------------------------------------------------------------------

  sram_symbol sym_lo_a (
    .clk      (clk_core),
    .p0_en    (sym_lo_a_p0_en),
    .p0_we    (sym_lo_a_p0_we),
    .p0_addr  (sym_lo_a_p0_addr),
    .p0_wdata (sym_lo_a_p0_wdata),
    .p0_rdata (sym_lo_a_p0_rdata),
    .p1_en    (sym_lo_a_p1_en),
    .p1_addr  (sym_lo_a_p1_addr),
    .p1_rdata (sym_lo_a_p1_rdata)
  );

  sram_symbol sym_hi_a (
    .clk      (clk_core),
    .p0_en    (sym_hi_a_p0_en),
    .p0_we    (sym_hi_a_p0_we),
    .p0_addr  (sym_hi_a_p0_addr),
    .p0_wdata (sym_hi_a_p0_wdata),
    .p0_rdata (sym_hi_a_p0_rdata),
    .p1_en    (sym_hi_a_p1_en),
    .p1_addr  (sym_hi_a_p1_addr),
    .p1_rdata (sym_hi_a_p1_rdata)
  );

  sram_symbol sym_lo_b (
    .clk      (clk_core),
    .p0_en    (sym_lo_b_p0_en),
    .p0_we    (sym_lo_b_p0_we),
    .p0_addr  (sym_lo_b_p0_addr),
    .p0_wdata (sym_lo_b_p0_wdata),
    .p0_rdata (sym_lo_b_p0_rdata),
    .p1_en    (sym_lo_b_p1_en),
    .p1_addr  (sym_lo_b_p1_addr),
    .p1_rdata (sym_lo_b_p1_rdata)
  );

  sram_symbol sym_hi_b (
    .clk      (clk_core),
    .p0_en    (sym_hi_b_p0_en),
    .p0_we    (sym_hi_b_p0_we),
    .p0_addr  (sym_hi_b_p0_addr),
    .p0_wdata (sym_hi_b_p0_wdata),
    .p0_rdata (sym_hi_b_p0_rdata),
    .p1_en    (sym_hi_b_p1_en),
    .p1_addr  (sym_hi_b_p1_addr),
    .p1_rdata (sym_hi_b_p1_rdata)
  );

  // ----------------------------------------------------------------------------
  // Extrinsic macros
  // ----------------------------------------------------------------------------

  // Port 0 of the extrinsic macros only writes, so its read data stay open.
  logic [7:0] ext_lo_p0_rdata;
  logic [7:0] ext_hi_p0_rdata;

  sram_extrinsic ext_lo (
    .clk      (clk_core),
    .p0_en    (ext_lo_p0_en),
    .p0_we    (ext_lo_p0_we),
    .p0_addr  (ext_lo_p0_addr),
    .p0_wdata (ext_lo_p0_wdata),
    .p0_rdata (ext_lo_p0_rdata),
    .p1_en    (ext_lo_p1_en),
    .p1_addr  (ext_lo_p1_addr),
    .p1_rdata (ext_lo_p1_rdata)
  );

  sram_extrinsic ext_hi (
    .clk      (clk_core),
    .p0_en    (ext_hi_p0_en),
    .p0_we    (ext_hi_p0_we),
    .p0_addr  (ext_hi_p0_addr),
    .p0_wdata (ext_hi_p0_wdata),
    .p0_rdata (ext_hi_p0_rdata),
    .p1_en    (ext_hi_p1_en),
    .p1_addr  (ext_hi_p1_addr),
    .p1_rdata (ext_hi_p1_rdata)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // The chains are stitched by the flow, which rewires these outputs.
  assign scan_out = 8'd0;

endmodule
