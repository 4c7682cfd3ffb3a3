// ----------------------------------------------------------------------------
// apb_tb.sv  APB slave, handshake and register file unit bench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module apb_tb;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 12.218;
  localparam real APB_PERIOD_NS  = 50.0;
  localparam int  APB_TIMEOUT    = 40;

  logic    clk_core       = 1'b0;
  logic    pclk           = 1'b0;
  logic    rst_n          = 1'b0;
  logic    presetn        = 1'b0;
  realtime core_period_ns = CORE_PERIOD_NS;

  always #(core_period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ----------------------------------------------------------------------------
  // Resets and handshake, as in the top level
  // ----------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  logic [11:0] paddr   = '0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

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
    .clk            (pclk),
    .rst_n          (apb_rst_n),
    .core_reset_n   (rst_n),
    .test_mode      (1'b0),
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

  apb_core_port u_apb_core (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .apb_reset_n    (presetn),
    .test_mode      (1'b0),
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
  // Register file with stand-in status
  // ----------------------------------------------------------------------------

  localparam logic [31:0] STATUS_VALUE      = 32'h0000_0B59;
  localparam logic [9:0]  EST_C_VALUE       = 10'h155;
  localparam logic [9:0]  EST_S_VALUE       = 10'h2AA;
  localparam logic [15:0] DECODED_VALUE     = 16'h1234;
  localparam logic [15:0] DROPPED_VALUE     = 16'h00AB;
  localparam logic [31:0] CARR_TRACK_VALUE  = 32'hCAFE_0001;
  localparam logic [31:0] CODE_TRACK_VALUE  = 32'h8000_1234;
  localparam logic [15:0] PROMPT_I_VALUE    = 16'h7FFF;
  localparam logic [15:0] PROMPT_Q_VALUE    = 16'h8001;
  localparam logic [10:0] INJ_ADDR_VALUE    = 11'h5A5;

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
    .code_lock      (STATUS_VALUE[0]),
    .carrier_lock   (STATUS_VALUE[1]),
    .fe_state       (STATUS_VALUE[3:2]),
    .half_a_state   (STATUS_VALUE[5:4]),
    .half_b_state   (STATUS_VALUE[7:6]),
    .decoder_busy   (STATUS_VALUE[8]),
    .output_busy    (STATUS_VALUE[9]),
    .estimator_busy (STATUS_VALUE[10]),
    .receiving      (STATUS_VALUE[11]),
    .est_c          (EST_C_VALUE),
    .est_s          (EST_S_VALUE),
    .blocks_decoded (DECODED_VALUE),
    .blocks_dropped (DROPPED_VALUE),
    .carr_track     (CARR_TRACK_VALUE),
    .code_track     (CODE_TRACK_VALUE),
    .prompt_i       (PROMPT_I_VALUE),
    .prompt_q       (PROMPT_Q_VALUE),
    .inj_addr       (INJ_ADDR_VALUE)
  );

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam int NUM_REGS = 23;

  typedef enum logic [1:0] {
    RO = 2'd0,
    RW = 2'd1,
    WO = 2'd2
  } access_t;

  typedef struct packed {
    logic [11:0] addr;
    access_t     kind;
    logic [31:0] reset;
    logic [31:0] mask;
  } register_t;

  localparam register_t MAP [NUM_REGS] = '{
    '{12'h000, RO, 32'h5443_5201,                   32'h0000_0000},
    '{12'h004, RW, 32'h0000_0C00,                   32'h0000_0F1F},
    '{12'h008, RO, STATUS_VALUE,                    32'h0000_0000},
    '{12'h00C, RW, 32'h0000_0003,                   32'h0000_00FF},
    '{12'h010, RW, 32'h0003_0005,                   32'h03FF_03FF},
    '{12'h014, RW, 32'h0001_0001,                   32'h03FF_03FF},
    '{12'h018, RW, 32'h0000_0000,                   32'hFFFF_FFFF},
    '{12'h01C, RW, 32'h8000_0000,                   32'hFFFF_FFFF},
    '{12'h020, RW, 32'h0700_0300,                   32'h0F1F_FFFF},
    '{12'h024, RW, 32'h0010_0000,                   32'hFFFF_FFFF},
    '{12'h028, RW, 32'h000B_0A0F,                   32'h001F_1F1F},
    '{12'h02C, RW, 32'h0000_0050,                   32'h0000_FFFF},
    '{12'h030, RW, 32'h0000_1E03,                   32'h0000_3F1F},
    '{12'h034, RW, 32'h1ACF_FC1D,                   32'hFFFF_FFFF},
    '{12'h038, RW, 32'h0000_0008,                   32'h0000_003F},
    '{12'h03C, RO, {6'd0, EST_S_VALUE, 6'd0, EST_C_VALUE}, 32'h0000_0000},
    '{12'h040, RO, {DROPPED_VALUE, DECODED_VALUE},  32'h0000_0000},
    '{12'h044, RO, CARR_TRACK_VALUE,                32'h0000_0000},
    '{12'h048, RO, CODE_TRACK_VALUE,                32'h0000_0000},
    '{12'h04C, RO, {PROMPT_Q_VALUE, PROMPT_I_VALUE}, 32'h0000_0000},
    '{12'h050, RO, {21'd0, INJ_ADDR_VALUE},         32'h0000_0000},
    '{12'h054, WO, 32'h0000_0000,                   32'h0000_0000},
    '{12'h058, WO, 32'h0000_0000,                   32'h0000_0000}
  };

  // ----------------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------------

  int failures      = 0;
  int tests_passed  = 0;
  int tests_failed  = 0;
  int writes_issued = 0;
  int reads_issued  = 0;
  int write_strobes = 0;
  int read_strobes  = 0;
  int acq_restarts  = 0;
  int code_restarts = 0;
  int inj_starts    = 0;
  int inj_commits   = 0;
  int inj_writes    = 0;

  always @(negedge clk_core) begin
    if (reg_write) begin
      write_strobes++;
    end
    if (reg_read) begin
      read_strobes++;
    end
    if (acq_restart) begin
      acq_restarts++;
    end
    if (code_restart) begin
      code_restarts++;
    end
    if (inj_start) begin
      inj_starts++;
    end
    if (inj_commit) begin
      inj_commits++;
    end
    if (inj_write) begin
      inj_writes++;
    end
  end

  // pready must stay low while the APB reset is asserted
  always @(negedge pclk) begin
    if (!presetn && pready) begin
      fail("pready high while presetn is asserted");
    end
  end

  // Four-phase order on the handshake wires. The acknowledge may still answer
  // a request that presetn has just withdrawn, because the core end sees the
  // request through its synchronizer, so a request counts for five cycles
  // after it falls.
  int   request_age      = 100;
  logic acknowledge_seen = 1'b0;

  always @(negedge clk_core) begin
    if (core_rst_n && acknowledge && !acknowledge_seen && request_age > 5) begin
      fail("acknowledge raised without a request");
    end
    request_age      = request ? 0 : request_age + 1;
    acknowledge_seen = acknowledge;
  end

  // A strobe lasts exactly one cycle, and two never follow each other
  int strobe_length = 0;

  always @(negedge clk_core) begin
    if (reg_write || reg_read) begin
      strobe_length++;
    end else begin
      strobe_length = 0;
    end
    if (strobe_length > 1) begin
      fail($sformatf("register strobe high for %0d cycles", strobe_length));
    end
  end

  // The SDC gives reg_wdata two cycles to the fields, so it must hold in every
  // cycle in which a write enable is high.
  logic        write_enable;
  logic [31:0] wdata_before;

  assign write_enable = u_regs.write_ctrl || u_regs.write_code_cfg || u_regs.write_code_taps
                     || u_regs.write_code_init || u_regs.write_carr_freq || u_regs.write_code_freq
                     || u_regs.write_acq_cfg || u_regs.write_acq_step || u_regs.write_loop_cfg
                     || u_regs.write_lock_cfg || u_regs.write_sym_cfg || u_regs.write_marker
                     || u_regs.write_est_cfg || u_regs.write_inj_data || u_regs.write_inj_cmd;

  always @(negedge clk_core) begin
    if (core_rst_n && write_enable && reg_wdata != wdata_before) begin
      fail($sformatf("reg_wdata changed from 0x%08x to 0x%08x with a write enable high", wdata_before, reg_wdata));
    end
    wdata_before = reg_wdata;
  end

  // ----------------------------------------------------------------------------
  // Reset isolation between the domains
  // ----------------------------------------------------------------------------

  // Every flop of the handshake, the register bus, the configuration and the
  // APB response may change only on a rising edge of its own clock or with
  // its own domain's reset. A change at any other time means that the other
  // domain's reset reached it, or its D or enable, asynchronously. The
  // dedicated capture flops are the only ones left out.
  logic    isolation_checked = 1'b0;
  realtime core_edge_ns      = -1.0;
  realtime apb_edge_ns       = -1.0;
  realtime core_reset_ns     = -1.0;
  realtime apb_reset_ns      = -1.0;
  int      core_async        = 0;
  int      apb_async         = 0;

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
  end

  always @(posedge pclk) begin
    apb_edge_ns = $realtime;
  end

  always @(negedge rst_n) begin
    core_reset_ns = $realtime;
  end

  always @(negedge presetn) begin
    apb_reset_ns = $realtime;
  end

  wire [336:0] core_flops = {
    u_apb_core.request_synced, u_apb_core.strobe, u_apb_core.access_write, acknowledge,
    response_error, response_rdata, reg_addr, reg_wdata,
    rx_en, dec_en, est_en, agc_en, inject, iter, code_degree, sym_periods,
    code_taps1, code_taps2, code_init1, code_init2, carr_freq, code_freq,
    acq_thresh, acq_bins, acq_dwell, acq_step, costas_kp, costas_ki, dll_shift,
    lock_thresh, sym_shift, marker_thresh, marker, est_target
  };

  wire [83:0]  apb_flops = {
    u_apb.state, u_apb.ready_wait, u_apb.acknowledge_synced, u_apb.core_ready,
    pready, pslverr, prdata, request, request_write, request_addr, request_wdata
  };

  always @(core_flops) begin
    realtime changed_ns;
    changed_ns = $realtime;
    #0.001;
    if (isolation_checked && changed_ns != core_edge_ns && changed_ns != core_reset_ns) begin
      core_async++;
      fail($sformatf("clk_core flop changed at %0.3f ns, off its clock and reset (edge %0.3f reset %0.3f)", changed_ns, core_edge_ns, core_reset_ns));
    end
  end

  always @(apb_flops) begin
    realtime changed_ns;
    changed_ns = $realtime;
    #0.001;
    if (isolation_checked && changed_ns != apb_edge_ns && changed_ns != apb_reset_ns) begin
      apb_async++;
      fail($sformatf("pclk flop changed at %0.3f ns, off its clock and reset", changed_ns));
    end
  end

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  function automatic void fail(input string message);
    $display("apb_tb: FAIL at %0t ns: %s", $realtime, message);
    failures++;
  endfunction

  function automatic void check_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s read 0x%08x, expected 0x%08x", what, seen, expected));
    end
  endfunction

  task automatic finish_test(input string name, input int failures_before);
    if (failures == failures_before) begin
      tests_passed++;
      $display("apb_tb: PASS %s", name);
    end else begin
      tests_failed++;
      $display("apb_tb: FAIL %s", name);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // Setup phase driven at the falling edge, access phase until pready
  task automatic apb_transfer(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        error,
    output int          cycles
  );
    if (write) begin
      writes_issued++;
    end else begin
      reads_issued++;
    end
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(negedge pclk);
    penable = 1'b1;
    cycles  = 2;
    @(negedge pclk);
    while (!pready && cycles < APB_TIMEOUT) begin
      cycles++;
      @(negedge pclk);
    end
    if (!pready) begin
      fail($sformatf("no pready within %0d cycles at 0x%03x", APB_TIMEOUT, addr));
    end
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    apb_transfer(1'b1, addr, wdata, rdata, error, cycles);
    if (error !== expect_error) begin
      fail($sformatf("write 0x%03x pslverr %b, expected %b", addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input logic expect_error);
    logic error;
    int   cycles;
    apb_transfer(1'b0, addr, 32'd0, rdata, error, cycles);
    if (error !== expect_error) begin
      fail($sformatf("read 0x%03x pslverr %b, expected %b", addr, error, expect_error));
    end
  endtask

  task automatic check_reset_values(input string when);
    logic [31:0] rdata;
    for (int i = 0; i < NUM_REGS; i++) begin
      apb_read(MAP[i].addr, rdata, 1'b0);
      check_equal($sformatf("%s, register 0x%03x", when, MAP[i].addr), rdata, MAP[i].reset);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  task automatic test_reset_values();
    int failures_at_start = failures;
    check_reset_values("after reset");
    check_equal("rx_en after reset", {31'd0, rx_en}, 32'd0);
    check_equal("iter after reset", {28'd0, iter}, 32'd12);
    check_equal("code_freq after reset", code_freq, 32'h8000_0000);
    check_equal("marker after reset", marker, 32'h1ACF_FC1D);
    check_equal("write strobes after reads", write_strobes, 0);
    check_equal("read strobes", read_strobes, NUM_REGS);
    finish_test("reset_values", failures_at_start);
  endtask

  task automatic test_read_write();
    int          failures_at_start = failures;
    logic [31:0] rdata;
    logic [31:0] pattern;
    logic [31:0] snapshot [NUM_REGS];
    int          cycles;
    logic        error;

    int          strobes_at_start = write_strobes + read_strobes;
    int          writes_at_start  = writes_issued - write_strobes;
    int          reads_at_start   = reads_issued - read_strobes;

    // Every RW register with two patterns
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < NUM_REGS; i++) begin
        if (MAP[i].kind == RW) begin
          pattern = (round == 0) ? 32'hA5C3_96E1 ^ (32'h0101_0101 * i) : ~(32'hA5C3_96E1 ^ (32'h0101_0101 * i));
          if (MAP[i].addr == 12'h004) begin
            pattern[16] = 1'b0;
          end
          apb_write(MAP[i].addr, pattern, 1'b0);
          apb_read(MAP[i].addr, rdata, 1'b0);
          check_equal($sformatf("RW register 0x%03x", MAP[i].addr), rdata, pattern & MAP[i].mask);
        end
      end
    end

    // Field outputs follow the register map
    apb_write(12'h004, 32'h0000_0715, 1'b0);
    core_cycles(2);
    check_equal("CTRL fields", 32'({rx_en, dec_en, est_en, agc_en, inject, iter}), 32'({5'b10101, 4'd7}));
    apb_write(12'h028, 32'h0013_0A05, 1'b0);
    core_cycles(2);
    check_equal("LOOP_CFG fields", 32'({costas_kp, costas_ki, dll_shift}), 32'({5'd5, 5'd10, 5'd19}));
    apb_write(12'h020, 32'h0A15_1234, 1'b0);
    core_cycles(2);
    check_equal("ACQ_CFG fields", 32'({acq_thresh, acq_bins, acq_dwell}), 32'({16'h1234, 5'h15, 4'hA}));
    apb_write(12'h030, 32'h0000_1B11, 1'b0);
    core_cycles(2);
    check_equal("SYM_CFG fields", 32'({sym_shift, marker_thresh}), 32'({5'h11, 6'h1B}));

    // Writes to read-only registers are ignored without error
    for (int i = 0; i < NUM_REGS; i++) begin
      if (MAP[i].kind != WO) begin
        apb_read(MAP[i].addr, snapshot[i], 1'b0);
      end
    end
    for (int i = 0; i < NUM_REGS; i++) begin
      if (MAP[i].kind == RO) begin
        apb_write(MAP[i].addr, 32'hFFFF_FFFF, 1'b0);
        apb_read(MAP[i].addr, rdata, 1'b0);
        check_equal($sformatf("RO register 0x%03x after write", MAP[i].addr), rdata, MAP[i].reset);
      end
    end
    for (int i = 0; i < NUM_REGS; i++) begin
      if (MAP[i].kind != WO) begin
        apb_read(MAP[i].addr, rdata, 1'b0);
        check_equal($sformatf("register 0x%03x after read-only writes", MAP[i].addr), rdata, snapshot[i]);
      end
    end

    // Write-only registers read zero
    apb_read(12'h054, rdata, 1'b0);
    check_equal("INJ_DATA", rdata, 32'd0);
    apb_read(12'h058, rdata, 1'b0);
    check_equal("INJ_CMD", rdata, 32'd0);

    // Strobes
    acq_restarts  = 0;
    code_restarts = 0;
    inj_starts    = 0;
    inj_commits   = 0;
    inj_writes    = 0;
    apb_write(12'h004, 32'h0001_0C00, 1'b0);
    apb_read(12'h004, rdata, 1'b0);
    check_equal("CTRL after ACQ_RESTART", rdata, 32'h0000_0C00);
    apb_write(12'h00C, 32'h0000_0003, 1'b0);
    apb_write(12'h010, 32'h0003_0005, 1'b0);
    apb_write(12'h014, 32'h0001_0001, 1'b0);
    apb_write(12'h018, 32'h0000_1000, 1'b0);
    apb_write(12'h058, 32'h0000_1501, 1'b0);
    check_equal("inj_exponent", {27'd0, inj_exponent}, 32'h15);
    apb_write(12'h054, 32'h0000_02C5, 1'b0);
    check_equal("inj_data", inj_data, 32'h0000_02C5);
    apb_write(12'h054, 32'h0000_0123, 1'b0);
    apb_write(12'h058, 32'h0000_0902, 1'b0);
    check_equal("inj_exponent at commit", {27'd0, inj_exponent}, 32'h09);
    apb_write(12'h058, 32'h0000_0000, 1'b0);
    check_equal("acq_restart strobes", acq_restarts, 1);
    check_equal("code_restart strobes", code_restarts, 3);
    check_equal("inj_start strobes", inj_starts, 1);
    check_equal("inj_commit strobes", inj_commits, 1);
    check_equal("inj_write strobes", inj_writes, 2);

    // One strobe of the right kind for every transfer
    core_cycles(4);
    check_equal("write strobes against writes", writes_issued - write_strobes, writes_at_start);
    check_equal("read strobes against reads", reads_issued - read_strobes, reads_at_start);
    if (write_strobes + read_strobes == strobes_at_start) begin
      fail("no strobes seen");
    end

    // Transfer length
    apb_transfer(1'b0, 12'h000, 32'd0, rdata, error, cycles);
    $display("apb_tb: read transfer takes %0d pclk cycles from the setup phase", cycles);
    finish_test("read_write", failures_at_start);
  endtask

  task automatic test_unmapped();
    int          failures_at_start = failures;
    logic [31:0] rdata;
    logic [31:0] carr_before;
    int          strobes_before;
    logic [11:0] holes [4] = '{12'h05C, 12'h100, 12'h800, 12'hFFC};

    carr_before    = carr_freq;
    strobes_before = acq_restarts + code_restarts + inj_starts + inj_commits + inj_writes;
    foreach (holes[i]) begin
      apb_read(holes[i], rdata, 1'b1);
      check_equal($sformatf("unmapped 0x%03x", holes[i]), rdata, 32'd0);
      apb_write(holes[i], 32'hFFFF_FFFF, 1'b1);
    end

    // paddr[1:0] is ignored
    apb_read(12'h003, rdata, 1'b0);
    check_equal("ID at byte offset 3", rdata, 32'h5443_5201);
    apb_write(12'h01A, 32'h0BAD_F00D, 1'b0);
    apb_read(12'h018, rdata, 1'b0);
    check_equal("CARR_FREQ written at byte offset 2", rdata, 32'h0BAD_F00D);
    apb_write(12'h018, carr_before, 1'b0);

    check_equal("strobes on unmapped access", acq_restarts + code_restarts + inj_starts + inj_commits + inj_writes, strobes_before);
    check_equal("CARR_FREQ after unmapped writes", carr_freq, carr_before);
    finish_test("unmapped", failures_at_start);
  endtask

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset_after_writes();
    int failures_at_start = failures;
    int writes_at_release;

    apb_write(12'h004, 32'h0000_031F, 1'b0);
    apb_write(12'h018, 32'h1234_5678, 1'b0);
    apb_write(12'h034, 32'hDEAD_BEEF, 1'b0);
    apb_cycles(1);
    #7.1;
    core_reset_pulse(317.0);
    writes_at_release = write_strobes;
    apb_cycles(20);
    check_equal("write strobes after core reset", write_strobes, writes_at_release);
    check_reset_values("after rst_n alone");
    finish_test("core_reset_after_odd_writes", failures_at_start);
  endtask

  // rst_n while the request crosses: the access fails and is not replayed
  task automatic test_core_reset_in_flight(input logic after_strobe, input real pulse_ns);
    int          failures_at_start = failures;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    int          writes_before;

    writes_before = write_strobes;
    fork
      apb_transfer(1'b1, 12'h018, 32'h5555_AAAA, rdata, error, cycles);
      begin
        if (after_strobe) begin
          @(posedge reg_write);
          #1.0;
        end else begin
          @(posedge request);
          #0.5;
          if (write_strobes != writes_before) begin
            fail("strobe issued before the core reset");
          end
        end
        core_reset_pulse(pulse_ns);
      end
    join
    if (error !== 1'b1) begin
      fail("access caught by rst_n completed without pslverr");
    end
    if (!after_strobe && write_strobes != writes_before) begin
      fail("access caught by rst_n before capture was executed");
    end
    writes_before = write_strobes;
    apb_cycles(20);
    check_equal("write strobes after release", write_strobes, writes_before);
    apb_read(12'h018, rdata, 1'b0);
    check_equal("CARR_FREQ after caught write", rdata, 32'h0000_0000);
    if (after_strobe) begin
      finish_test("core_reset_after_capture", failures_at_start);
    end else if (pulse_ns < APB_PERIOD_NS) begin
      finish_test("core_reset_short_pulse", failures_at_start);
    end else begin
      finish_test("core_reset_before_capture", failures_at_start);
    end
  endtask

  // Accesses while rst_n is held fail at once, the first one after it works
  task automatic test_core_reset_held();
    int          failures_at_start = failures;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    int          writes_before;

    apb_write(12'h038, 32'h0000_0021, 1'b0);
    @(negedge pclk);
    #3.0;
    rst_n = 1'b0;
    writes_before = write_strobes;
    apb_transfer(1'b1, 12'h038, 32'h0000_0033, rdata, error, cycles);
    if (error !== 1'b1) begin
      fail("write during core reset completed without pslverr");
    end
    apb_transfer(1'b0, 12'h000, 32'd0, rdata, error, cycles);
    if (error !== 1'b1) begin
      fail("read during core reset completed without pslverr");
    end
    check_equal("prdata of a rejected read", rdata, 32'd0);
    check_equal("strobes during core reset", write_strobes, writes_before);

    // Release in the middle of a pclk cycle, setup phase in that cycle
    @(posedge pclk);
    #5.0;
    rst_n = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = 12'h038;
    pwdata  = 32'h0000_002A;
    @(negedge pclk);
    penable = 1'b1;
    cycles  = 1;
    @(negedge pclk);
    while (!pready && cycles < APB_TIMEOUT) begin
      cycles++;
      @(negedge pclk);
    end
    if (!pready || pslverr) begin
      fail($sformatf("first access after rst_n: pready %b pslverr %b", pready, pslverr));
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    $display("apb_tb: first access after rst_n took %0d pclk cycles", cycles);
    apb_read(12'h038, rdata, 1'b0);
    check_equal("EST_CFG written after core reset", rdata, 32'h0000_002A);
    finish_test("core_reset_held", failures_at_start);
  endtask

  // presetn alone: the configuration stays, no strobe reaches the registers
  task automatic test_apb_reset_in_flight();
    int          failures_at_start = failures;
    logic [31:0] rdata;
    int          writes_before;
    int          reads_before;

    apb_write(12'h01C, 32'h1357_9BDF, 1'b0);
    core_cycles(4);
    writes_before = write_strobes;
    reads_before  = read_strobes;

    // A write whose request has just risen
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = 12'h01C;
    pwdata  = 32'h0000_0001;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge request);
    #0.5;
    presetn = 1'b0;

    // The bus keeps the access phase up while the slave is in reset
    apb_cycles(12);
    psel    = 1'b0;
    penable = 1'b0;
    apb_cycles(3);
    presetn = 1'b1;
    apb_cycles(20);
    check_equal("write strobes from presetn", write_strobes, writes_before);
    check_equal("read strobes from presetn", read_strobes, reads_before);
    check_equal("CODE_FREQ kept through presetn", code_freq, 32'h1357_9BDF);

    // Idle presetn pulse
    presetn = 1'b0;
    apb_cycles(5);
    presetn = 1'b1;
    apb_cycles(10);
    check_equal("strobes from idle presetn", write_strobes + read_strobes, writes_before + reads_before);
    apb_read(12'h01C, rdata, 1'b0);
    check_equal("CODE_FREQ after presetn", rdata, 32'h1357_9BDF);
    finish_test("apb_reset_in_flight", failures_at_start);
  endtask

  // An access whose setup phase falls in the first pclk cycle after presetn
  task automatic test_apb_reset_first_cycle(input logic write);
    int failures_at_start = failures;
    int cycles;
    logic [31:0] rdata;

    presetn = 1'b0;
    apb_cycles(4);
    presetn = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = 12'h034;
    pwdata  = 32'h0F0F_3C3C;
    @(negedge pclk);
    penable = 1'b1;
    cycles  = 1;
    @(negedge pclk);
    while (!pready && cycles < APB_TIMEOUT) begin
      cycles++;
      @(negedge pclk);
    end
    if (!pready || pslverr) begin
      fail($sformatf("first access after presetn: pready %b pslverr %b", pready, pslverr));
    end
    rdata = prdata;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    if (write) begin
      $display("apb_tb: first write after presetn took %0d pclk cycles", cycles);
    end else begin
      $display("apb_tb: first read after presetn took %0d pclk cycles", cycles);
    end
    if (write) begin
      apb_read(12'h034, rdata, 1'b0);
    end
    check_equal("MARKER after first access", rdata, write ? 32'h0F0F_3C3C : 32'h1ACF_FC1D);
    finish_test(write ? "apb_reset_first_write" : "apb_reset_first_read", failures_at_start);
  endtask

  // presetn in the clk_core cycle in which a write is served or strobed. The
  // register must hold exactly the old or the new word, written at most once.
  task automatic test_apb_reset_at_strobe(input logic strobe_cycle, input real offset_ns);
    int          failures_at_start = failures;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] rdata;
    int          writes_before;
    int          writes_done;

    old_word = 32'h0F1E_2D3C + $rtoi(offset_ns * 1000.0);
    new_word = ~old_word;
    apb_write(12'h018, old_word, 1'b0);
    core_cycles(4);
    writes_before = write_strobes;

    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = 12'h018;
    pwdata  = new_word;
    @(negedge pclk);
    penable = 1'b1;

    // Cycle of the serve decision or of the strobe
    if (strobe_cycle) begin
      wait (reg_write === 1'b1);
    end else begin
      wait (u_apb_core.serve === 1'b1);
    end
    #(offset_ns);
    presetn = 1'b0;

    apb_cycles(3);
    psel    = 1'b0;
    penable = 1'b0;
    apb_cycles(2);
    presetn = 1'b1;
    apb_cycles(12);

    writes_done = write_strobes - writes_before;
    if (writes_done > 1) begin
      fail($sformatf("%0d write strobes for one write cut by presetn", writes_done));
    end
    if (carr_freq !== old_word && carr_freq !== new_word) begin
      fail($sformatf("CARR_FREQ 0x%08x is neither the old 0x%08x nor the new 0x%08x", carr_freq, old_word, new_word));
    end
    check_equal("CARR_FREQ against its strobes", carr_freq, (writes_done == 1) ? new_word : old_word);
    apb_read(12'h018, rdata, 1'b0);
    check_equal("CARR_FREQ read after presetn", rdata, carr_freq);
    if (strobe_cycle) begin
      finish_test($sformatf("apb_reset_at_strobe_%0.2fns", offset_ns), failures_at_start);
    end else begin
      finish_test($sformatf("apb_reset_at_serve_%0.2fns", offset_ns), failures_at_start);
    end
  endtask

  // rst_n in the pclk cycle in which the slave starts a request or takes the
  // acknowledge. The access ends once, and nothing is written after release.
  task automatic test_core_reset_at_handshake(input logic finish_cycle, input real offset_ns, input real pulse_ns);
    int          failures_at_start = failures;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    int          writes_at_release;
    string       cycle_name;

    apb_write(12'h018, 32'h2468_ACE0, 1'b0);
    fork
      apb_transfer(1'b1, 12'h018, 32'h1357_9BDF, rdata, error, cycles);
      begin
        if (finish_cycle) begin
          wait (u_apb.finish === 1'b1);
        end else begin
          wait (u_apb.start === 1'b1);
        end
        #(offset_ns);
        core_reset_pulse(pulse_ns);
        writes_at_release = write_strobes;
      end
    join
    if (!finish_cycle && error !== 1'b1) begin
      fail("write whose request met rst_n completed without pslverr");
    end
    apb_cycles(20);
    check_equal("write strobes after the release", write_strobes, writes_at_release);
    apb_read(12'h018, rdata, 1'b0);
    check_equal("CARR_FREQ after rst_n", rdata, 32'h0000_0000);
    cycle_name = finish_cycle ? "finish" : "start";
    $display("apb_tb: rst_n %0.2f ns into the %s cycle for %0.1f ns: pslverr %b after %0d cycles",
             offset_ns, cycle_name, pulse_ns, error, cycles);
    finish_test($sformatf("core_reset_at_%s_%0.2fns_%0.0fns", cycle_name, offset_ns, pulse_ns), failures_at_start);
  endtask

  // Access with its setup phase in the pclk cycle in which presetn rises
  task automatic access_at_apb_release(
    input  real         phase_ns,
    input  logic        write,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        error,
    output int          cycles
  );
    presetn = 1'b0;
    apb_cycles(3);
    #(phase_ns);
    presetn = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = 12'h034;
    pwdata  = wdata;
    @(negedge pclk);
    penable = 1'b1;
    cycles  = 1;
    @(negedge pclk);
    while (!pready && cycles < APB_TIMEOUT) begin
      cycles++;
      @(negedge pclk);
    end
    if (!pready) begin
      fail("no pready for the first access after presetn");
    end
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // presetn alone, then a write and a read in the first pclk cycle after it,
  // at other clk_core periods and phases. Both must be served.
  task automatic test_apb_reset_alone(input real period_ns, input real phase_ns);
    int          failures_at_start = failures;
    logic [31:0] word;
    logic [31:0] rdata;
    logic        error;
    int          write_cycles;
    int          read_cycles;

    core_period_ns = period_ns;
    core_cycles(4);
    word = 32'hC0DE_0000 + $rtoi(period_ns * 10.0) + $rtoi(phase_ns * 1000.0);

    access_at_apb_release(phase_ns, 1'b1, word, rdata, error, write_cycles);
    if (error !== 1'b0) begin
      fail("first write after presetn alone refused with pslverr");
    end
    check_equal("MARKER after the first write", marker, word);
    access_at_apb_release(phase_ns, 1'b0, 32'd0, rdata, error, read_cycles);
    if (error !== 1'b0) begin
      fail("first read after presetn alone refused with pslverr");
    end
    check_equal("MARKER read first after presetn", rdata, word);
    $display("apb_tb: clk_core %0.3f ns, phase %0.1f ns: first write %0d, first read %0d pclk cycles",
             period_ns, phase_ns, write_cycles, read_cycles);
    finish_test($sformatf("apb_reset_alone_%0.1fns_phase_%0.1fns", period_ns, phase_ns), failures_at_start);
  endtask

  // A real core reset at the same periods: refused at once, never a stall
  task automatic test_core_reset_refused(input real period_ns);
    int          failures_at_start = failures;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    int          reject_cycles;
    int          writes_before;

    core_period_ns = period_ns;
    core_cycles(4);
    @(negedge pclk);
    #3.0;
    rst_n = 1'b0;
    writes_before = write_strobes;
    apb_transfer(1'b1, 12'h034, 32'h0BAD_0BAD, rdata, error, cycles);
    if (error !== 1'b1) begin
      fail("write during rst_n completed without pslverr");
    end
    apb_transfer(1'b0, 12'h000, 32'd0, rdata, error, reject_cycles);
    if (error !== 1'b1 || reject_cycles > 6) begin
      fail($sformatf("read during rst_n: pslverr %b after %0d cycles", error, reject_cycles));
    end
    check_equal("strobes during rst_n", write_strobes, writes_before);

    // Both resets, rst_n released first, access at the presetn release
    presetn = 1'b0;
    apb_cycles(2);
    rst_n = 1'b1;
    access_at_apb_release(7.0, 1'b1, 32'h0000_7E57, rdata, error, cycles);
    if (error !== 1'b0) begin
      fail("first write after both resets refused with pslverr");
    end
    check_equal("MARKER after both resets", marker, 32'h0000_7E57);
    $display("apb_tb: clk_core %0.3f ns: read refused in %0d cycles, first write after both resets %0d",
             period_ns, reject_cycles, cycles);
    finish_test($sformatf("core_reset_refused_%0.1fns", period_ns), failures_at_start);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  localparam real STROBE_OFFSETS [5]    = '{0.05, 3.0, 6.1, 9.5, 12.15};
  localparam real HANDSHAKE_OFFSETS [3] = '{0.05, 12.0, 24.9};
  localparam real CORE_PERIODS [4]      = '{12.218, 23.9, 41.3, 87.1};
  localparam real RELEASE_PHASES [3]    = '{0.0, 9.3, 21.7};

  initial begin
    #20.0;
    rst_n = 1'b1;
    #37.0;
    presetn = 1'b1;
    apb_cycles(4);
    isolation_checked = 1'b1;

    test_reset_values();
    test_read_write();
    test_unmapped();
    test_core_reset_after_writes();
    test_core_reset_in_flight(1'b0, 400.0);
    test_core_reset_in_flight(1'b1, 400.0);
    test_core_reset_in_flight(1'b0, 15.0);
    test_core_reset_held();
    test_apb_reset_first_cycle(1'b0);
    test_apb_reset_in_flight();
    test_apb_reset_first_cycle(1'b1);

    foreach (STROBE_OFFSETS[i]) begin
      test_apb_reset_at_strobe(1'b0, STROBE_OFFSETS[i]);
      test_apb_reset_at_strobe(1'b1, STROBE_OFFSETS[i]);
    end
    foreach (HANDSHAKE_OFFSETS[i]) begin
      test_core_reset_at_handshake(1'b0, HANDSHAKE_OFFSETS[i], 300.0);
      test_core_reset_at_handshake(1'b1, HANDSHAKE_OFFSETS[i], 300.0);
    end
    test_core_reset_at_handshake(1'b0, 12.0, 15.0);
    test_core_reset_at_handshake(1'b1, 12.0, 15.0);
    foreach (CORE_PERIODS[i]) begin
      foreach (RELEASE_PHASES[j]) begin
        test_apb_reset_alone(CORE_PERIODS[i], RELEASE_PHASES[j]);
      end
      test_core_reset_refused(CORE_PERIODS[i]);
    end
    core_period_ns = CORE_PERIOD_NS;

    $display("apb_tb: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "apb_tb: BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "apb_tb: BENCH FAIL, watchdog");
  end

endmodule
