// ----------------------------------------------------------------------------
// receiver_front_end.sv  Receiver chain from samples to symbol words
// ----------------------------------------------------------------------------

module receiver_front_end #(
  parameter int NUM_CORR = 16
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  input  logic        rx_en,
  input  logic        agc_en,
  input  logic        inject,
  input  logic [3:0]  code_degree,
  input  logic [3:0]  sym_periods,
  input  logic [9:0]  code_taps1,
  input  logic [9:0]  code_taps2,
  input  logic [9:0]  code_init1,
  input  logic [9:0]  code_init2,
  input  logic [31:0] carr_freq,
  input  logic [31:0] code_freq,
  input  logic [15:0] acq_thresh,
  input  logic [4:0]  acq_bins,
  input  logic [3:0]  acq_dwell,
  input  logic [31:0] acq_step,
  input  logic [4:0]  costas_kp,
  input  logic [4:0]  costas_ki,
  input  logic [4:0]  dll_shift,
  input  logic [15:0] lock_thresh,
  input  logic [4:0]  sym_shift,
  input  logic [5:0]  marker_thresh,
  input  logic [31:0] marker,
  input  logic        acq_restart,
  input  logic        code_restart,

  output logic        blk_start,
  output logic        wr_valid,
  output logic [10:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        blk_done,
  output logic        blk_inverted,
  output logic [4:0]  blk_exponent,
  output logic        blk_abort,

  output logic        code_lock,
  output logic        carrier_lock,
  output logic [1:0]  fe_state,
  output logic        receiving,
  output logic [31:0] carr_track,
  output logic [31:0] code_track,
  output logic [15:0] prompt_i,
  output logic [15:0] prompt_q,
  output logic        sts_code_lock,
  output logic        sts_carrier_lock
);

  logic                sample_valid;
  logic [7:0]          sample_i;
  logic [7:0]          sample_q;
  logic                mix_valid;
  logic [6:0]          mix_i;
  logic [6:0]          mix_q;

  logic                generator_restart;
  logic [NUM_CORR-1:0] taps;
  logic                epoch;
  logic                slewing;
  logic                slew_start;
  logic [10:0]         slew_length;
  logic                code_advance;

  logic                dump_enable;
  logic                scan_shift;
  logic                dump_start;
  logic                bank_ready;
  logic [17:0]         early_i;
  logic [17:0]         early_q;
  logic [17:0]         dump_prompt_i;
  logic [17:0]         dump_prompt_q;
  logic [17:0]         late_i;
  logic [17:0]         late_q;

  logic                track_dump;
  logic                tracking;

  logic                sym_valid;
  logic [5:0]          sym_x;
  logic [3:0]          sym_r;
  logic                sym_tail;
  logic                sym_last;
  logic                frame_start;
  logic                frame_abort;
  logic                frame_inverted;
  logic [4:0]          frame_exponent;

  // ----------------------------------------------------------------------------
  // Samples and carrier
  // ----------------------------------------------------------------------------

  sample_input u_sample (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .rx_en        (rx_en),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  carrier_nco u_nco (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .freq_word    (carr_track),
    .mix_valid    (mix_valid),
    .mix_i        (mix_i),
    .mix_q        (mix_q)
  );

  // ----------------------------------------------------------------------------
  // Code and correlators
  // ----------------------------------------------------------------------------

  assign generator_restart = code_restart || !rx_en;

  code_generator #(
    .NUM_CORR (NUM_CORR)
  ) u_code (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .restart      (generator_restart),
    .sample_valid (mix_valid),
    .code_degree  (code_degree),
    .code_taps1   (code_taps1),
    .code_taps2   (code_taps2),
    .code_init1   (code_init1),
    .code_init2   (code_init2),
    .freq_word    (code_track),
    .slew_start   (slew_start),
    .slew_length  (slew_length),
    .code_advance (code_advance),
    .slewing      (slewing),
    .taps         (taps),
    .epoch        (epoch)
  );

  correlator_bank #(
    .NUM_CORR (NUM_CORR)
  ) u_bank (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .mix_valid   (mix_valid),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .taps        (taps),
    .epoch       (epoch),
    .dump_enable (dump_enable),
    .shift       (scan_shift),
    .dump_start  (dump_start),
    .bank_ready  (bank_ready),
    .early_i     (early_i),
    .early_q     (early_q),
    .prompt_i    (dump_prompt_i),
    .prompt_q    (dump_prompt_q),
    .late_i      (late_i),
    .late_q      (late_q)
  );

  // ----------------------------------------------------------------------------
  // Loops
  // ----------------------------------------------------------------------------

  acquisition_tracking #(
    .NUM_CORR (NUM_CORR)
  ) u_track (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .rx_en        (rx_en),
    .acq_restart  (acq_restart),
    .code_restart (code_restart),
    .code_degree  (code_degree),
    .carr_freq    (carr_freq),
    .code_freq    (code_freq),
    .acq_thresh   (acq_thresh),
    .acq_bins     (acq_bins),
    .acq_dwell    (acq_dwell),
    .acq_step     (acq_step),
    .costas_kp    (costas_kp),
    .costas_ki    (costas_ki),
    .dll_shift    (dll_shift),
    .lock_thresh  (lock_thresh),
    .dump_start   (dump_start),
    .bank_ready   (bank_ready),
    .early_i      (early_i),
    .early_q      (early_q),
    .prompt_i     (dump_prompt_i),
    .prompt_q     (dump_prompt_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .dump_enable  (dump_enable),
    .scan_shift   (scan_shift),
    .slewing      (slewing),
    .slew_start   (slew_start),
    .slew_length  (slew_length),
    .code_advance (code_advance),
    .track_dump   (track_dump),
    .tracking     (tracking),
    .fe_state     (fe_state),
    .code_lock    (code_lock),
    .carrier_lock (carrier_lock),
    .carr_track   (carr_track),
    .code_track   (code_track),
    .prompt_out_i (prompt_i),
    .prompt_out_q (prompt_q)
  );

  // ----------------------------------------------------------------------------
  // Symbols and block words
  // ----------------------------------------------------------------------------

  symbol_accumulator u_symbols (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .rx_en         (rx_en),
    .inject        (inject),
    .agc_en        (agc_en),
    .tracking      (tracking),
    .track_dump    (track_dump),
    .prompt_i      (dump_prompt_i),
    .prompt_q      (dump_prompt_q),
    .sym_periods   (sym_periods),
    .sym_shift     (sym_shift),
    .marker        (marker),
    .marker_thresh (marker_thresh),
    .sym_valid     (sym_valid),
    .sym_x         (sym_x),
    .sym_r         (sym_r),
    .sym_tail      (sym_tail),
    .sym_last      (sym_last),
    .blk_start     (frame_start),
    .blk_abort     (frame_abort),
    .blk_inverted  (frame_inverted),
    .blk_exponent  (frame_exponent)
  );

  symbol_writer u_writer (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .sym_valid      (sym_valid),
    .sym_x          (sym_x),
    .sym_r          (sym_r),
    .sym_tail       (sym_tail),
    .sym_last       (sym_last),
    .frame_start    (frame_start),
    .frame_abort    (frame_abort),
    .frame_inverted (frame_inverted),
    .frame_exponent (frame_exponent),
    .blk_start      (blk_start),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .blk_done       (blk_done),
    .blk_inverted   (blk_inverted),
    .blk_exponent   (blk_exponent),
    .blk_abort      (blk_abort),
    .receiving      (receiving)
  );

  // ----------------------------------------------------------------------------
  // Status ports
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sts_code_lock    <= 1'b0;
      sts_carrier_lock <= 1'b0;
    end else begin
      sts_code_lock    <= code_lock;
      sts_carrier_lock <= carrier_lock;
    end
  end

endmodule
