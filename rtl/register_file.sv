// ----------------------------------------------------------------------------
// register_file.sv  Configuration and status registers
// ----------------------------------------------------------------------------

module register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        rx_en,
  output logic        dec_en,
  output logic        est_en,
  output logic        agc_en,
  output logic        inject,
  output logic [3:0]  iter,
  output logic [3:0]  code_degree,
  output logic [3:0]  sym_periods,
  output logic [9:0]  code_taps1,
  output logic [9:0]  code_taps2,
  output logic [9:0]  code_init1,
  output logic [9:0]  code_init2,
  output logic [31:0] carr_freq,
  output logic [31:0] code_freq,
  output logic [15:0] acq_thresh,
  output logic [4:0]  acq_bins,
  output logic [3:0]  acq_dwell,
  output logic [31:0] acq_step,
  output logic [4:0]  costas_kp,
  output logic [4:0]  costas_ki,
  output logic [4:0]  dll_shift,
  output logic [15:0] lock_thresh,
  output logic [4:0]  sym_shift,
  output logic [5:0]  marker_thresh,
  output logic [31:0] marker,
  output logic [5:0]  est_target,

  output logic        acq_restart,
  output logic        code_restart,
  output logic        inj_start,
  output logic        inj_commit,
  output logic [4:0]  inj_exponent,
  output logic        inj_write,
  output logic [31:0] inj_data,

  input  logic        code_lock,
  input  logic        carrier_lock,
  input  logic [1:0]  fe_state,
  input  logic [1:0]  half_a_state,
  input  logic [1:0]  half_b_state,
  input  logic        decoder_busy,
  input  logic        output_busy,
  input  logic        estimator_busy,
  input  logic        receiving,
  input  logic [9:0]  est_c,
  input  logic [9:0]  est_s,
  input  logic [15:0] blocks_decoded,
  input  logic [15:0] blocks_dropped,
  input  logic [31:0] carr_track,
  input  logic [31:0] code_track,
  input  logic [15:0] prompt_i,
  input  logic [15:0] prompt_q,
  input  logic [10:0] inj_addr
);

  // ----------------------------------------------------------------------------
  // Word addresses
  // ----------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_CODE_CFG    = 10'h003;
  localparam logic [9:0] ADDR_CODE_TAPS   = 10'h004;
  localparam logic [9:0] ADDR_CODE_INIT   = 10'h005;
  localparam logic [9:0] ADDR_CARR_FREQ   = 10'h006;
  localparam logic [9:0] ADDR_CODE_FREQ   = 10'h007;
  localparam logic [9:0] ADDR_ACQ_CFG     = 10'h008;
  localparam logic [9:0] ADDR_ACQ_STEP    = 10'h009;
  localparam logic [9:0] ADDR_LOOP_CFG    = 10'h00A;
  localparam logic [9:0] ADDR_LOCK_CFG    = 10'h00B;
  localparam logic [9:0] ADDR_SYM_CFG     = 10'h00C;
  localparam logic [9:0] ADDR_MARKER      = 10'h00D;
  localparam logic [9:0] ADDR_EST_CFG     = 10'h00E;
  localparam logic [9:0] ADDR_EST_RESULT  = 10'h00F;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h010;
  localparam logic [9:0] ADDR_CARR_TRACK  = 10'h011;
  localparam logic [9:0] ADDR_CODE_TRACK  = 10'h012;
  localparam logic [9:0] ADDR_PROMPT      = 10'h013;
  localparam logic [9:0] ADDR_INJ_ADDR    = 10'h014;
  localparam logic [9:0] ADDR_INJ_DATA    = 10'h015;
  localparam logic [9:0] ADDR_INJ_CMD     = 10'h016;

  // ----------------------------------------------------------------------------
  // Reset values
  // ----------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE        = 32'h5443_5201;
  localparam logic [31:0] RESET_CTRL      = 32'h0000_0C00;
  localparam logic [31:0] RESET_CODE_CFG  = 32'h0000_0003;
  localparam logic [31:0] RESET_CODE_TAPS = 32'h0003_0005;
  localparam logic [31:0] RESET_CODE_INIT = 32'h0001_0001;
  localparam logic [31:0] RESET_CARR_FREQ = 32'h0000_0000;
  localparam logic [31:0] RESET_CODE_FREQ = 32'h8000_0000;
  localparam logic [31:0] RESET_ACQ_CFG   = 32'h0700_0300;
  localparam logic [31:0] RESET_ACQ_STEP  = 32'h0010_0000;
  localparam logic [31:0] RESET_LOOP_CFG  = 32'h000B_0A0F;
  localparam logic [31:0] RESET_LOCK_CFG  = 32'h0000_0050;
  localparam logic [31:0] RESET_SYM_CFG   = 32'h0000_1E03;
  localparam logic [31:0] RESET_MARKER    = 32'h1ACF_FC1D;
  localparam logic [31:0] RESET_EST_CFG   = 32'h0000_0008;

  logic write_ctrl;
  logic write_code_cfg;
  logic write_code_taps;
  logic write_code_init;
  logic write_carr_freq;
  logic write_code_freq;
  logic write_acq_cfg;
  logic write_acq_step;
  logic write_loop_cfg;
  logic write_lock_cfg;
  logic write_sym_cfg;
  logic write_marker;
  logic write_est_cfg;
  logic write_inj_data;
  logic write_inj_cmd;
  logic write_ctrl_shadow;
  logic write_code_cfg_shadow;
  logic write_code_taps_shadow;
  logic write_code_init_shadow;
  logic write_carr_freq_shadow;
  logic write_code_freq_shadow;
  logic write_acq_cfg_shadow;
  logic write_acq_step_shadow;
  logic write_loop_cfg_shadow;
  logic write_lock_cfg_shadow;
  logic write_sym_cfg_shadow;
  logic write_marker_shadow;
  logic write_est_cfg_shadow;
  logic mapped;

  // ----------------------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------------------

  // The decoded write enables are registered. Configuration words stand
  // beside their loads, up to 4 mm from the APB port, and with the decode in
  // the same cycle the path from reg_addr through the decode to carr_freq
  // missed setup by 3.56 ns at the slow corner. A write now takes effect one
  // cycle after the strobe. reg_wdata is still held then: the port serves a
  // new access only when neither strobe nor acknowledge is high, and
  // acknowledge rises on the cycle after the strobe.
  //
  // The read-back shadows take their own copy of each enable. With a shared
  // enable, ABC shares the AND of enable and data and maps a field's hold
  // multiplexer as nand2, inv and o21ai, whose inverter stays here when the
  // flow moves the field to its loads. The block is kept, because Yosys
  // merges equal flops.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ctrl      <= 1'b0;
      write_code_cfg  <= 1'b0;
      write_code_taps <= 1'b0;
      write_code_init <= 1'b0;
      write_carr_freq <= 1'b0;
      write_code_freq <= 1'b0;
      write_acq_cfg   <= 1'b0;
      write_acq_step  <= 1'b0;
      write_loop_cfg  <= 1'b0;
      write_lock_cfg  <= 1'b0;
      write_sym_cfg   <= 1'b0;
      write_marker    <= 1'b0;
      write_est_cfg   <= 1'b0;
      write_inj_data  <= 1'b0;
      write_inj_cmd   <= 1'b0;
      write_ctrl_shadow      <= 1'b0;
      write_code_cfg_shadow  <= 1'b0;
      write_code_taps_shadow <= 1'b0;
      write_code_init_shadow <= 1'b0;
      write_carr_freq_shadow <= 1'b0;
      write_code_freq_shadow <= 1'b0;
      write_acq_cfg_shadow   <= 1'b0;
      write_acq_step_shadow  <= 1'b0;
      write_loop_cfg_shadow  <= 1'b0;
      write_lock_cfg_shadow  <= 1'b0;
      write_sym_cfg_shadow   <= 1'b0;
      write_marker_shadow    <= 1'b0;
      write_est_cfg_shadow   <= 1'b0;
    end else begin
      write_ctrl      <= reg_write && (reg_addr == ADDR_CTRL);
      write_code_cfg  <= reg_write && (reg_addr == ADDR_CODE_CFG);
      write_code_taps <= reg_write && (reg_addr == ADDR_CODE_TAPS);
      write_code_init <= reg_write && (reg_addr == ADDR_CODE_INIT);
      write_carr_freq <= reg_write && (reg_addr == ADDR_CARR_FREQ);
      write_code_freq <= reg_write && (reg_addr == ADDR_CODE_FREQ);
      write_acq_cfg   <= reg_write && (reg_addr == ADDR_ACQ_CFG);
      write_acq_step  <= reg_write && (reg_addr == ADDR_ACQ_STEP);
      write_loop_cfg  <= reg_write && (reg_addr == ADDR_LOOP_CFG);
      write_lock_cfg  <= reg_write && (reg_addr == ADDR_LOCK_CFG);
      write_sym_cfg   <= reg_write && (reg_addr == ADDR_SYM_CFG);
      write_marker    <= reg_write && (reg_addr == ADDR_MARKER);
      write_est_cfg   <= reg_write && (reg_addr == ADDR_EST_CFG);
      write_inj_data  <= reg_write && (reg_addr == ADDR_INJ_DATA);
      write_inj_cmd   <= reg_write && (reg_addr == ADDR_INJ_CMD);
      write_ctrl_shadow      <= reg_write && (reg_addr == ADDR_CTRL);
      write_code_cfg_shadow  <= reg_write && (reg_addr == ADDR_CODE_CFG);
      write_code_taps_shadow <= reg_write && (reg_addr == ADDR_CODE_TAPS);
      write_code_init_shadow <= reg_write && (reg_addr == ADDR_CODE_INIT);
      write_carr_freq_shadow <= reg_write && (reg_addr == ADDR_CARR_FREQ);
      write_code_freq_shadow <= reg_write && (reg_addr == ADDR_CODE_FREQ);
      write_acq_cfg_shadow   <= reg_write && (reg_addr == ADDR_ACQ_CFG);
      write_acq_step_shadow  <= reg_write && (reg_addr == ADDR_ACQ_STEP);
      write_loop_cfg_shadow  <= reg_write && (reg_addr == ADDR_LOOP_CFG);
      write_lock_cfg_shadow  <= reg_write && (reg_addr == ADDR_LOCK_CFG);
      write_sym_cfg_shadow   <= reg_write && (reg_addr == ADDR_SYM_CFG);
      write_marker_shadow    <= reg_write && (reg_addr == ADDR_MARKER);
      write_est_cfg_shadow   <= reg_write && (reg_addr == ADDR_EST_CFG);
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en  <= RESET_CTRL[0];
      dec_en <= RESET_CTRL[1];
      est_en <= RESET_CTRL[2];
      agc_en <= RESET_CTRL[3];
      inject <= RESET_CTRL[4];
      iter   <= RESET_CTRL[11:8];
    end else if (write_ctrl) begin
      rx_en  <= reg_wdata[0];
      dec_en <= reg_wdata[1];
      est_en <= reg_wdata[2];
      agc_en <= reg_wdata[3];
      inject <= reg_wdata[4];
      iter   <= reg_wdata[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_degree <= RESET_CODE_CFG[3:0];
      sym_periods <= RESET_CODE_CFG[7:4];
    end else if (write_code_cfg) begin
      code_degree <= reg_wdata[3:0];
      sym_periods <= reg_wdata[7:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_taps1 <= RESET_CODE_TAPS[9:0];
      code_taps2 <= RESET_CODE_TAPS[25:16];
    end else if (write_code_taps) begin
      code_taps1 <= reg_wdata[9:0];
      code_taps2 <= reg_wdata[25:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_init1 <= RESET_CODE_INIT[9:0];
      code_init2 <= RESET_CODE_INIT[25:16];
    end else if (write_code_init) begin
      code_init1 <= reg_wdata[9:0];
      code_init2 <= reg_wdata[25:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq <= RESET_CARR_FREQ;
    end else if (write_carr_freq) begin
      carr_freq <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_freq <= RESET_CODE_FREQ;
    end else if (write_code_freq) begin
      code_freq <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_thresh <= RESET_ACQ_CFG[15:0];
      acq_bins   <= RESET_ACQ_CFG[20:16];
      acq_dwell  <= RESET_ACQ_CFG[27:24];
    end else if (write_acq_cfg) begin
      acq_thresh <= reg_wdata[15:0];
      acq_bins   <= reg_wdata[20:16];
      acq_dwell  <= reg_wdata[27:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_step <= RESET_ACQ_STEP;
    end else if (write_acq_step) begin
      acq_step <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      costas_kp <= RESET_LOOP_CFG[4:0];
      costas_ki <= RESET_LOOP_CFG[12:8];
      dll_shift <= RESET_LOOP_CFG[20:16];
    end else if (write_loop_cfg) begin
      costas_kp <= reg_wdata[4:0];
      costas_ki <= reg_wdata[12:8];
      dll_shift <= reg_wdata[20:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_thresh <= RESET_LOCK_CFG[15:0];
    end else if (write_lock_cfg) begin
      lock_thresh <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_shift     <= RESET_SYM_CFG[4:0];
      marker_thresh <= RESET_SYM_CFG[13:8];
    end else if (write_sym_cfg) begin
      sym_shift     <= reg_wdata[4:0];
      marker_thresh <= reg_wdata[13:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= RESET_MARKER;
    end else if (write_marker) begin
      marker <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_target <= RESET_EST_CFG[5:0];
    end else if (write_est_cfg) begin
      est_target <= reg_wdata[5:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Read-back shadows
  // ----------------------------------------------------------------------------

  logic        rx_en_shadow;
  logic        dec_en_shadow;
  logic        est_en_shadow;
  logic        agc_en_shadow;
  logic        inject_shadow;
  logic [3:0]  iter_shadow;
  logic [3:0]  code_degree_shadow;
  logic [3:0]  sym_periods_shadow;
  logic [9:0]  code_taps1_shadow;
  logic [9:0]  code_taps2_shadow;
  logic [9:0]  code_init1_shadow;
  logic [9:0]  code_init2_shadow;
  logic [31:0] carr_freq_shadow;
  logic [31:0] code_freq_shadow;
  logic [15:0] acq_thresh_shadow;
  logic [4:0]  acq_bins_shadow;
  logic [3:0]  acq_dwell_shadow;
  logic [31:0] acq_step_shadow;
  logic [4:0]  costas_kp_shadow;
  logic [4:0]  costas_ki_shadow;
  logic [4:0]  dll_shift_shadow;
  logic [15:0] lock_thresh_shadow;
  logic [4:0]  sym_shift_shadow;
  logic [5:0]  marker_thresh_shadow;
  logic [31:0] marker_shadow;
  logic [5:0]  est_target_shadow;

  // Every field has a shadow, written with it, that only the read multiplexer
  // loads. The flow moves a field beside its loads and leaves its shadow here,
  // so no read-back wire crosses the die. The shadows are kept, so that no
  // optimization folds them into their fields.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en_shadow  <= RESET_CTRL[0];
      dec_en_shadow <= RESET_CTRL[1];
      est_en_shadow <= RESET_CTRL[2];
      agc_en_shadow <= RESET_CTRL[3];
      inject_shadow <= RESET_CTRL[4];
      iter_shadow   <= RESET_CTRL[11:8];
    end else if (write_ctrl_shadow) begin
      rx_en_shadow  <= reg_wdata[0];
      dec_en_shadow <= reg_wdata[1];
      est_en_shadow <= reg_wdata[2];
      agc_en_shadow <= reg_wdata[3];
      inject_shadow <= reg_wdata[4];
      iter_shadow   <= reg_wdata[11:8];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_degree_shadow <= RESET_CODE_CFG[3:0];
      sym_periods_shadow <= RESET_CODE_CFG[7:4];
    end else if (write_code_cfg_shadow) begin
      code_degree_shadow <= reg_wdata[3:0];
      sym_periods_shadow <= reg_wdata[7:4];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_taps1_shadow <= RESET_CODE_TAPS[9:0];
      code_taps2_shadow <= RESET_CODE_TAPS[25:16];
    end else if (write_code_taps_shadow) begin
      code_taps1_shadow <= reg_wdata[9:0];
      code_taps2_shadow <= reg_wdata[25:16];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_init1_shadow <= RESET_CODE_INIT[9:0];
      code_init2_shadow <= RESET_CODE_INIT[25:16];
    end else if (write_code_init_shadow) begin
      code_init1_shadow <= reg_wdata[9:0];
      code_init2_shadow <= reg_wdata[25:16];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq_shadow <= RESET_CARR_FREQ;
    end else if (write_carr_freq_shadow) begin
      carr_freq_shadow <= reg_wdata;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_freq_shadow <= RESET_CODE_FREQ;
    end else if (write_code_freq_shadow) begin
      code_freq_shadow <= reg_wdata;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_thresh_shadow <= RESET_ACQ_CFG[15:0];
      acq_bins_shadow   <= RESET_ACQ_CFG[20:16];
      acq_dwell_shadow  <= RESET_ACQ_CFG[27:24];
    end else if (write_acq_cfg_shadow) begin
      acq_thresh_shadow <= reg_wdata[15:0];
      acq_bins_shadow   <= reg_wdata[20:16];
      acq_dwell_shadow  <= reg_wdata[27:24];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_step_shadow <= RESET_ACQ_STEP;
    end else if (write_acq_step_shadow) begin
      acq_step_shadow <= reg_wdata;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      costas_kp_shadow <= RESET_LOOP_CFG[4:0];
      costas_ki_shadow <= RESET_LOOP_CFG[12:8];
      dll_shift_shadow <= RESET_LOOP_CFG[20:16];
    end else if (write_loop_cfg_shadow) begin
      costas_kp_shadow <= reg_wdata[4:0];
      costas_ki_shadow <= reg_wdata[12:8];
      dll_shift_shadow <= reg_wdata[20:16];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_thresh_shadow <= RESET_LOCK_CFG[15:0];
    end else if (write_lock_cfg_shadow) begin
      lock_thresh_shadow <= reg_wdata[15:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_shift_shadow     <= RESET_SYM_CFG[4:0];
      marker_thresh_shadow <= RESET_SYM_CFG[13:8];
    end else if (write_sym_cfg_shadow) begin
      sym_shift_shadow     <= reg_wdata[4:0];
      marker_thresh_shadow <= reg_wdata[13:8];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_shadow <= RESET_MARKER;
    end else if (write_marker_shadow) begin
      marker_shadow <= reg_wdata;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_target_shadow <= RESET_EST_CFG[5:0];
    end else if (write_est_cfg_shadow) begin
      est_target_shadow <= reg_wdata[5:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Command strobes
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_restart  <= 1'b0;
      code_restart <= 1'b0;
      inj_start    <= 1'b0;
      inj_commit   <= 1'b0;
      inj_write    <= 1'b0;
    end else begin
      acq_restart  <= write_ctrl && reg_wdata[16];
      code_restart <= write_code_cfg || write_code_taps || write_code_init;
      inj_start    <= write_inj_cmd && reg_wdata[0];
      inj_commit   <= write_inj_cmd && reg_wdata[1];
      inj_write    <= write_inj_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_exponent <= 5'd0;
    end else if (write_inj_cmd) begin
      inj_exponent <= reg_wdata[12:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_data <= 32'd0;
    end else if (write_inj_data) begin
      inj_data <= reg_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Read-back words
  // ----------------------------------------------------------------------------

  logic [31:0] ctrl_word;
  logic [31:0] status_word;
  logic [31:0] code_cfg_word;
  logic [31:0] code_taps_word;
  logic [31:0] code_init_word;
  logic [31:0] acq_cfg_word;
  logic [31:0] loop_cfg_word;
  logic [31:0] lock_cfg_word;
  logic [31:0] sym_cfg_word;
  logic [31:0] est_cfg_word;
  logic [31:0] est_result_word;
  logic [31:0] block_count_word;
  logic [31:0] prompt_word;
  logic [31:0] inj_addr_word;

  assign ctrl_word        = {20'd0, iter_shadow, 3'd0, inject_shadow, agc_en_shadow, est_en_shadow,
                             dec_en_shadow, rx_en_shadow};
  assign status_word      = {20'd0, receiving, estimator_busy, output_busy, decoder_busy,
                             half_b_state, half_a_state, fe_state, carrier_lock, code_lock};
  assign code_cfg_word    = {24'd0, sym_periods_shadow, code_degree_shadow};
  assign code_taps_word   = {6'd0, code_taps2_shadow, 6'd0, code_taps1_shadow};
  assign code_init_word   = {6'd0, code_init2_shadow, 6'd0, code_init1_shadow};
  assign acq_cfg_word     = {4'd0, acq_dwell_shadow, 3'd0, acq_bins_shadow, acq_thresh_shadow};
  assign loop_cfg_word    = {11'd0, dll_shift_shadow, 3'd0, costas_ki_shadow, 3'd0, costas_kp_shadow};
  assign lock_cfg_word    = {16'd0, lock_thresh_shadow};
  assign sym_cfg_word     = {18'd0, marker_thresh_shadow, 3'd0, sym_shift_shadow};
  assign est_cfg_word     = {26'd0, est_target_shadow};
  assign est_result_word  = {6'd0, est_s, 6'd0, est_c};
  assign block_count_word = {blocks_dropped, blocks_decoded};
  assign prompt_word      = {prompt_q, prompt_i};
  assign inj_addr_word    = {21'd0, inj_addr};

  // ----------------------------------------------------------------------------
  // Status capture
  // ----------------------------------------------------------------------------

  logic [31:0] status_read;
  logic [31:0] est_result_read;
  logic [31:0] block_count_read;
  logic [31:0] carr_track_read;
  logic [31:0] code_track_read;
  logic [31:0] prompt_read;
  logic [31:0] inj_addr_read;

  // Status from the other units is registered here, ahead of the read
  // multiplexer, so that its long wires end on these flops. Multiplexed in the
  // same cycle, the read-back from the decoder missed setup by 1.16 ns at the
  // slow corner. The copies load in every cycle and the core port loads a
  // read's address on the same edge, so a read returns the status of the cycle
  // before its strobe. A configuration word is read from its shadows in the
  // strobe cycle itself, which returns the same value. A shadow takes a write
  // at the end of the cycle after the strobe, and in that cycle the acknowledge
  // is high, so no read is served.
  always_ff @(posedge clk) begin
    status_read      <= status_word;
    est_result_read  <= est_result_word;
    block_count_read <= block_count_word;
    carr_track_read  <= carr_track;
    code_track_read  <= code_track;
    prompt_read      <= prompt_word;
    inj_addr_read    <= inj_addr_word;
  end

  // ----------------------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------------------

  always_comb begin
    reg_rdata = 32'd0;
    mapped    = 1'b1;
    case (reg_addr)
      ADDR_ID:                     reg_rdata = ID_VALUE;
      ADDR_CTRL:                   reg_rdata = ctrl_word;
      ADDR_STATUS:                 reg_rdata = status_read;
      ADDR_CODE_CFG:               reg_rdata = code_cfg_word;
      ADDR_CODE_TAPS:              reg_rdata = code_taps_word;
      ADDR_CODE_INIT:              reg_rdata = code_init_word;
      ADDR_CARR_FREQ:              reg_rdata = carr_freq_shadow;
      ADDR_CODE_FREQ:              reg_rdata = code_freq_shadow;
      ADDR_ACQ_CFG:                reg_rdata = acq_cfg_word;
      ADDR_ACQ_STEP:               reg_rdata = acq_step_shadow;
      ADDR_LOOP_CFG:               reg_rdata = loop_cfg_word;
      ADDR_LOCK_CFG:               reg_rdata = lock_cfg_word;
      ADDR_SYM_CFG:                reg_rdata = sym_cfg_word;
      ADDR_MARKER:                 reg_rdata = marker_shadow;
      ADDR_EST_CFG:                reg_rdata = est_cfg_word;
      ADDR_EST_RESULT:             reg_rdata = est_result_read;
      ADDR_BLOCK_COUNT:            reg_rdata = block_count_read;
      ADDR_CARR_TRACK:             reg_rdata = carr_track_read;
      ADDR_CODE_TRACK:             reg_rdata = code_track_read;
      ADDR_PROMPT:                 reg_rdata = prompt_read;
      ADDR_INJ_ADDR:               reg_rdata = inj_addr_read;
      ADDR_INJ_DATA, ADDR_INJ_CMD: reg_rdata = 32'd0;
      default:                     mapped    = 1'b0;
    endcase
  end

  assign reg_error = (reg_write || reg_read) && !mapped;

endmodule
