// ----------------------------------------------------------------------------
// cecina_tcr_tb.sv  Self-checking top-level testbench of Cecina-TCR
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cecina_tcr_tb;

  import tcr_bench_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real         period_ns        = 12.218;
  real         pclk_period_ns   = 50.0;
  logic        clk_core         = 1'b0;
  logic        pclk             = 1'b0;
  logic        rst_n            = 1'b1;
  logic        presetn          = 1'b1;
  logic        pclk_run         = 1'b1;
  logic        apb_clock;
  logic [63:0] cycle            = 64'd0;

  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        dec_valid;
  logic        dec_ready        = 1'b1;
  logic [7:0]  dec_data;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        sts_code_lock;
  logic        sts_carrier_lock;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic [7:0]  scan_in          = 8'h00;
  logic [7:0]  scan_out;

  cecina_tcr dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data),
    .dec_last         (dec_last),
    .dec_status       (dec_status),
    .sts_code_lock    (sts_code_lock),
    .sts_carrier_lock (sts_carrier_lock),
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  tcr_transmitter transmitter (
    .clk       (clk_core),
    .cycle     (cycle),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  // In test mode the design clocks its APB side from clk_core
  assign apb_clock = test_mode ? clk_core : pclk;

  tcr_apb_master apb (
    .pclk    (apb_clock),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.218;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // pclk phase offset, and a stop at low level for test mode
  initial begin
    #7.3;
    forever begin
      #(pclk_period_ns / 2.0);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 64'd1;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name        = "";
  int          errors           = 0;
  int          max_errors       = 20;
  longint      cycle_limit      = 64'd400_000;
  logic [31:0] seed             = 32'h0000_C0DE;
  tcr_random   stimulus         = new(32'h0000_C0DE);
  tcr_random   ready_random     = new(32'h0BAD_F00D);

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR  cycle %0d  %s", cycle, message);
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("NOTE   cycle %0d  %s", cycle, message);
  endfunction

  always @(posedge clk_core) begin
    if (cycle > 64'(cycle_limit)) begin
      fail($sformatf("watchdog: run %s exceeded %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Expected output and stream checks
  // ==========================================================================

  class expected_block;
    block_bits_t bits;
    logic [15:0] status;
    logic [15:0] status_mask;
    int          end_tag;
    string       name;
  endclass

  expected_block expected [$];

  int          byte_index       = 0;
  int          blocks_done      = 0;
  longint      latency_max      = 0;
  longint      last_transfer    = 0;
  logic        held_valid       = 1'b0;
  logic        held_ready       = 1'b0;
  logic [7:0]  held_data        = 8'h00;
  logic        held_last        = 1'b0;
  logic [15:0] held_status      = 16'h0;
  logic        checking         = 1'b0;

  // Core-side state that the testbench tracks for status words
  logic [31:0] ctrl_value       = 32'h0000_0C00;
  logic [31:0] target_value     = 32'h0000_0008;
  int          decoded_count    = 0;

  function automatic int iterations_of(input logic [31:0] ctrl);
    return (ctrl[11:8] == 4'd0) ? 1 : int'(ctrl[11:8]);
  endfunction

  // Status of the next decoded block
  function automatic logic [15:0] next_status(input logic inverted, input logic injected, input logic dropped);
    logic corrected;

    corrected = ctrl_value[2] && (decoded_count > 0);
    return {4'(iterations_of(ctrl_value)), corrected, dropped, injected, inverted, 8'(decoded_count)};
  endfunction

  function automatic void expect_block(input block_bits_t bits,
                                       input logic [15:0] status,
                                       input int          end_tag,
                                       input string       name);
    expected_block entry;

    entry             = new();
    entry.bits        = bits;
    entry.status      = status;
    entry.status_mask = 16'hFFFF;
    entry.end_tag     = end_tag;
    entry.name        = name;
    expected.push_back(entry);
    decoded_count     = decoded_count + 1;
  endfunction

  function automatic void check_transfer();
    expected_block entry;
    logic [7:0]    byte_expected;
    longint        latency;

    if (expected.size() == 0) begin
      fail($sformatf("unexpected byte 0x%02h (dec_last %0b)", dec_data, dec_last));
      return;
    end
    entry         = expected[0];
    byte_expected = block_byte(entry.bits, byte_index);
    if (dec_data !== byte_expected)
      fail($sformatf("%s byte %0d is 0x%02h, expected 0x%02h", entry.name, byte_index, dec_data, byte_expected));
    if (dec_last !== (byte_index == BLOCK_BYTES - 1))
      fail($sformatf("%s byte %0d has dec_last %0b", entry.name, byte_index, dec_last));
    if (byte_index < BLOCK_BYTES - 1 && dec_last !== 1'b1) begin
      byte_index = byte_index + 1;
      return;
    end

    if ((dec_status & entry.status_mask) !== (entry.status & entry.status_mask))
      fail($sformatf("%s status 0x%04h, expected 0x%04h", entry.name, dec_status, entry.status));
    if (entry.end_tag >= 0) begin
      if (!transmitter.block_end_cycle.exists(entry.end_tag)) begin
        fail($sformatf("%s ended before its last symbol was sent", entry.name));
      end else begin
        latency = longint'(cycle) - transmitter.block_end_cycle[entry.end_tag];
        if (latency > latency_max)
          latency_max = latency;
        note($sformatf("%s done, status 0x%04h, %0d cycles after its last sample", entry.name, dec_status, latency));
      end
    end else begin
      note($sformatf("%s done, status 0x%04h", entry.name, dec_status));
    end
    void'(expected.pop_front());
    byte_index    = 0;
    blocks_done   = blocks_done + 1;
    last_transfer = longint'(cycle);
  endfunction

  // Stream checks in every cycle
  always @(posedge clk_core) begin
    if (checking && rst_n === 1'b1) begin
      if (held_valid && !held_ready) begin
        if (dec_valid !== 1'b1)
          fail("dec_valid fell while dec_ready was low");
        else if (dec_data !== held_data || dec_last !== held_last || dec_status !== held_status)
          fail($sformatf("output changed under back-pressure: 0x%02h/%0b/0x%04h was 0x%02h/%0b/0x%04h",
                         dec_data, dec_last, dec_status, held_data, held_last, held_status));
      end
      if (!(dec_valid === 1'b1 && dec_last === 1'b1) && dec_status !== 16'h0)
        fail($sformatf("dec_status 0x%04h outside the last beat", dec_status));
      if (dec_valid !== 1'b1 && dec_last !== 1'b0)
        fail("dec_last high while dec_valid is low");
      if (dec_valid === 1'b1 && dec_ready === 1'b1)
        check_transfer();
    end
    held_valid  <= (dec_valid === 1'b1);
    held_ready  <= (dec_ready === 1'b1);
    held_data   <= dec_data;
    held_last   <= dec_last;
    held_status <= dec_status;
  end

  // ==========================================================================
  // Reset and lock checks
  // ==========================================================================

  int          core_reset_cycles = 0;
  logic        receiver_used     = 1'b0;
  logic        hold_code_lock    = 1'b0;
  int          apb_reset_cycles  = 0;

  // The core reset is asserted asynchronously, so the outputs are checked
  // from the first edge after it.
  always @(posedge clk_core) begin
    if (rst_n === 1'b0)
      core_reset_cycles <= core_reset_cycles + 1;
    else
      core_reset_cycles <= 0;
    if (checking && rst_n === 1'b0 && core_reset_cycles >= 1) begin
      if (dec_valid !== 1'b0 || dec_last !== 1'b0 || dec_status !== 16'h0)
        fail("decoded stream active during core reset");
      if (sts_code_lock !== 1'b0 || sts_carrier_lock !== 1'b0)
        fail("lock flag set during core reset");
    end
    if (checking && rst_n === 1'b1 && !receiver_used && (sts_code_lock !== 1'b0 || sts_carrier_lock !== 1'b0))
      fail("lock flag set before reception was enabled");
    if (checking && hold_code_lock && sts_code_lock !== 1'b1)
      fail("code lock lost during a block");
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0)
      apb_reset_cycles <= apb_reset_cycles + 1;
    else
      apb_reset_cycles <= 0;
    if (checking && presetn === 1'b0 && apb_reset_cycles >= 1 && pready !== 1'b0)
      fail("pready high while presetn is asserted");
  end

  // The APB outputs come from registers on the rising edge of pclk, so
  // they are compared from 1 ns after one rising edge to 1 ns before the
  // next. Only the assertion of presetn may change them in between.
  logic [33:0] apb_response     = 34'h0;
  logic        apb_reset_seen   = 1'b0;

  always @(negedge presetn or test_mode)
    apb_reset_seen = 1'b1;

  always @(posedge pclk) begin
    #1.0;
    apb_response   = {pready, pslverr, prdata};
    apb_reset_seen = (presetn !== 1'b1) || (test_mode !== 1'b0);
    #(pclk_period_ns - 2.0);
    if (checking && !apb_reset_seen && {pready, pslverr, prdata} !== apb_response)
      fail($sformatf("APB outputs changed between rising edges of pclk: pready %0b pslverr %0b prdata 0x%08h, were %0b %0b 0x%08h",
                     pready, pslverr, prdata, apb_response[33], apb_response[32], apb_response[31:0]));
  end

  // ==========================================================================
  // Back-pressure
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode       = READY_HIGH;
  int          ready_percent    = 50;
  int          last_stall       = 0;
  int          stall_left       = 0;
  int          stall_byte       = -1;
  longint      stall_until      = 0;
  logic        stalled_last     = 1'b0;
  logic        hold_last_beat   = 1'b0;

  // Ready pattern
  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH:   dec_ready = 1'b1;
      READY_LOW:    dec_ready = 1'b0;
      default:      dec_ready = (ready_random.below(100) < ready_percent);
    endcase
    if (dec_valid === 1'b1 && dec_last === 1'b1 && last_stall > 0 && !stalled_last) begin
      stall_left   = last_stall;
      stalled_last = 1'b1;
    end
    if (dec_valid !== 1'b1 || dec_last !== 1'b1)
      stalled_last = 1'b0;
    if (stall_left > 0) begin
      dec_ready  = 1'b0;
      stall_left = stall_left - 1;
    end
    if (hold_last_beat && dec_valid === 1'b1 && dec_last === 1'b1)
      dec_ready = 1'b0;
    if (stall_byte >= 0 && byte_index == stall_byte && longint'(cycle) < stall_until)
      dec_ready = 1'b0;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic apb_access(input  logic        write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] read_data,
                            output logic        error);
    logic timed_out;

    apb.transfer(write, address, data, read_data, error, timed_out);
    if (timed_out)
      fail($sformatf("APB %s at 0x%03h got no pready", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;

    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h gave pslverr", data, address));
    if (address == REG_CTRL)
      ctrl_value = data & 32'h0000_0F1F;
    if (address == REG_EST_CFG)
      target_value = data & 32'h0000_003F;
    if (address == REG_CTRL && data[0])
      receiver_used = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h gave pslverr", address));
  endtask

  task automatic reg_expect(input logic [11:0] address,
                            input logic [31:0] value,
                            input logic [31:0] mask,
                            input string       what);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, value, mask));
  endtask

  task automatic reg_expect_error(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;

    apb_access(write, address, data, read_data, error);
    if (error !== 1'b1)
      fail($sformatf("%s at 0x%03h completed without pslverr", write ? "write" : "read", address));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    reg_write(REG_CTRL, value);
  endtask

  task automatic wait_status(input logic [31:0] mask,
                             input logic [31:0] value,
                             input int          attempts,
                             input string       what);
    logic [31:0] data;

    for (int n = 0; n < attempts; n++) begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == (value & mask))
        return;
    end
    fail($sformatf("STATUS never reached 0x%08h under mask 0x%08h (%s), last 0x%08h", value, mask, what, data));
  endtask

  // ==========================================================================
  // Injection
  // ==========================================================================

  logic [31:0] inject_image [];
  logic [31:0] case_image   [0:2047];

  // Words of a noise-free block with random magnitudes and residuals. The
  // magnitudes stay large so that any correction the estimator makes keeps
  // the decoded bits equal to the data.
  function automatic void make_clean_words(input block_bits_t data);
    block_bits_t parity;
    block_bits_t parity_interleaved;
    logic [11:0] tail;
    logic [5:0]  llr [3];
    logic [3:0]  residual [3];
    logic        bits [3];

    turbo_encode(data, parity, parity_interleaved, tail);
    inject_image = new[INJECT_WORDS];
    for (int k = 0; k < BLOCK_BITS; k++) begin
      bits[0] = data[k];
      bits[1] = parity[k];
      bits[2] = parity_interleaved[k];
      for (int n = 0; n < 3; n++) begin
        llr[n]      = 6'(bits[n] ? -stimulus.range(12, 28) : stimulus.range(12, 28));
        residual[n] = 4'(stimulus.range(-7, 7));
      end
      inject_image[k] = {2'b00, residual[2], residual[1], residual[0], llr[2], llr[1], llr[0]};
    end
    for (int n = 0; n < TAIL_SYMBOLS; n++) begin
      llr[0]      = 6'(tail[n] ? -stimulus.range(12, 28) : stimulus.range(12, 28));
      residual[0] = 4'(stimulus.range(-7, 7));
      inject_image[BLOCK_BITS + n] = {22'h0, residual[0], llr[0]};
    end
  endfunction

  task automatic inject_start();
    reg_write(REG_INJ_CMD, INJ_START);
  endtask

  task automatic inject_data(input int first, input int count);
    logic [31:0] words [];
    int          burst_errors;
    logic        timed_out;

    words = new[count];
    for (int n = 0; n < count; n++)
      words[n] = inject_image[first + n];
    apb.write_burst(REG_INJ_DATA, words, burst_errors, timed_out);
    if (timed_out)
      fail("INJ_DATA burst got no pready");
    if (burst_errors != 0)
      fail($sformatf("%0d INJ_DATA writes gave pslverr", burst_errors));
  endtask

  task automatic inject_commit(input int exponent);
    reg_write(REG_INJ_CMD, INJ_COMMIT | (32'(exponent) << 8));
  endtask

  // Whole block
  task automatic inject_block(input int exponent);
    inject_start();
    reg_expect(REG_INJ_ADDR, 32'h0, 32'hFFFF_FFFF, "INJ_ADDR after START");
    inject_data(0, INJECT_WORDS);
    reg_expect(REG_INJ_ADDR, 32'(INJECT_WORDS), 32'hFFFF_FFFF, "INJ_ADDR after a block");
    inject_commit(exponent);
  endtask

  task automatic inject_clean_block(input string name, input int exponent);
    block_bits_t data;

    data = stimulus.block();
    make_clean_words(data);
    inject_block(exponent);
    expect_block(data, next_status(1'b0, 1'b1, 1'b0), -1, name);
  endtask

  // Case files
  localparam int CASE_EXPONENT   = 'h40C;
  localparam int CASE_ITER       = 'h40D;
  localparam int CASE_TARGET     = 'h40E;
  localparam int CASE_CORRECTION = 'h40F;
  localparam int CASE_STATUS     = 'h410;
  localparam int CASE_ESTIMATE   = 'h411;
  localparam int CASE_BYTES      = 'h412;
  localparam int CASE_SENT       = 'h492;

  string       case_folder      = "tests/cases";

  task automatic load_case(input string name, output logic valid);
    for (int n = 0; n < 2048; n++)
      case_image[n] = 32'hBAD0_BAD0;
    $readmemh({case_folder, "/", name, ".hex"}, case_image);
    valid = 1'b1;
    for (int n = 0; n < CASE_BYTES + BLOCK_BYTES; n++)
      if (case_image[n] === 32'hBAD0_BAD0)
        valid = 1'b0;
    if (case_image[CASE_ITER] > 32'd15 || case_image[CASE_EXPONENT] > 32'd31)
      valid = 1'b0;
    if (!valid) begin
      fail($sformatf("case file %s/%s.hex is missing or malformed", case_folder, name));
      return;
    end
    inject_image = new[INJECT_WORDS];
    for (int n = 0; n < INJECT_WORDS; n++)
      inject_image[n] = case_image[n];
  endtask

  // Bytes of the case file from word address base on, as block bits
  function automatic block_bits_t case_bits(input int base = CASE_BYTES);
    block_bits_t bits;

    for (int index = 0; index < BLOCK_BYTES; index++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        bits[8 * index + bit_index] = case_image[base + index][7 - bit_index];
    return bits;
  endfunction

  // Bits sent, where the case file carries them
  function automatic logic case_has_sent();
    for (int index = 0; index < BLOCK_BYTES; index++)
      if (case_image[CASE_SENT + index] === 32'hBAD0_BAD0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Waiting for blocks
  task automatic wait_blocks(input int count, input longint timeout, input string what);
    longint start;

    start = longint'(cycle);
    while (blocks_done < count) begin
      @(posedge clk_core);
      if (longint'(cycle) - start > timeout) begin
        fail($sformatf("%s: %0d of %0d blocks after %0d cycles", what, blocks_done, count, timeout));
        return;
      end
    end
  endtask

  // Free half (state 0)
  task automatic wait_free_half(input string what);
    logic [31:0] status;

    for (int n = 0; n < 200; n++) begin
      reg_read(REG_STATUS, status);
      if (status[5:4] == 2'b00 || status[7:6] == 2'b00)
        return;
    end
    fail($sformatf("%s: no free half, STATUS 0x%08h", what, status));
  endtask

  task automatic wait_idle(input string what);
    wait_cycles(64);
    wait_status(32'h0000_0700, 32'h0, 400, what);
  endtask

  // ==========================================================================
  // Reception
  // ==========================================================================

  int          next_tag         = 0;
  logic [31:0] marker_value     = 32'h1ACF_FC1D;
  logic        expect_inverted  = 1'b0;

  task automatic reset_all();
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_cycles(8);
    checking = 1'b1;
    @(negedge clk_core);
    #1.3;
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(4);
  endtask

  // Lock and polarity
  int          carrier_low_cycles = 0;
  logic        verbose            = 1'b0;

  task automatic show_front_end();
    logic [31:0] status;
    logic [31:0] prompt;
    logic [31:0] carrier;
    logic [31:0] code;

    reg_read(REG_STATUS, status);
    reg_read(REG_PROMPT, prompt);
    reg_read(REG_CARR_TRACK, carrier);
    reg_read(REG_CODE_TRACK, code);
    note($sformatf("STATUS 0x%08h PROMPT I %0d Q %0d CARR_TRACK 0x%08h CODE_TRACK 0x%08h", status,
                   $signed(prompt[15:0]), $signed(prompt[31:16]), carrier, code));
  endtask

  always @(posedge clk_core)
    if (sts_carrier_lock !== 1'b1)
      carrier_low_cycles <= carrier_low_cycles + 1;

  task automatic wait_lock(input longint timeout, output logic inverted);
    longint      start;
    logic [31:0] prompt;
    logic [31:0] status;
    int          carrier_drops;

    start    = longint'(cycle);
    inverted = 1'b0;
    while (sts_code_lock !== 1'b1 || sts_carrier_lock !== 1'b1) begin
      @(posedge clk_core);
      if (verbose && (longint'(cycle) - start) % 4000 == 0)
        show_front_end();
      if (longint'(cycle) - start > timeout) begin
        fail($sformatf("no lock within %0d cycles (code %0b carrier %0b)", timeout, sts_code_lock, sts_carrier_lock));
        finish_run();
      end
    end
    note($sformatf("locked after %0d cycles", longint'(cycle) - start));

    // polarity from idle symbols (bit 0)
    wait_cycles(32 * ((1 << transmitter.degree) - 1) * transmitter.sample_interval);
    carrier_drops = carrier_low_cycles;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show code lock", status));
    if (status[1] !== 1'b1 && carrier_low_cycles == carrier_drops && sts_carrier_lock === 1'b1)
      fail($sformatf("STATUS 0x%08h does not show the carrier lock that the port shows", status));
    reg_read(REG_PROMPT, prompt);
    inverted = prompt[15];
    if (prompt[15:0] == 16'h0)
      fail("PROMPT in-phase value is zero after lock");
    note($sformatf("PROMPT 0x%08h, carrier locked %s", prompt, inverted ? "inverted" : "upright"));
  endtask

  task automatic send_block(input string name, input logic inverted);
    block_bits_t data;

    data = stimulus.block();
    transmitter.send_block(next_tag, data, marker_value);
    expect_block(data, next_status(inverted, 1'b0, 1'b0), next_tag, name);
    next_tag = next_tag + 1;
  endtask

  // Code lock through the blocks
  task automatic hold_lock_until_sent();
    hold_code_lock = 1'b1;
    while (transmitter.queued() > 0)
      @(posedge clk_core);
    wait_cycles(4 * 56);
    hold_code_lock = 1'b0;
  endtask

  task automatic check_estimate_plausible(input string what);
    logic [31:0] result;
    int          c_value;
    int          s_value;

    reg_read(REG_EST_RESULT, result);
    c_value = int'($signed(result[9:0]));
    s_value = int'($signed(result[25:16]));
    note($sformatf("%s: EST_RESULT C %0d S %0d", what, c_value, s_value));
    if (c_value < 6 * int'(target_value) || s_value > c_value / 4 || -s_value > c_value / 4)
      fail($sformatf("%s: estimate C %0d S %0d does not match an upright, phase-locked block", what, c_value, s_value));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Run helpers
  // --------------------------------------------------------------------------

  // Frequency and phase words
  function automatic logic [31:0] frequency_word(input real hertz);
    return 32'(longint'(hertz / 20.46e6 * 4294967296.0));
  endfunction

  function automatic logic [31:0] phase_word(input real degrees);
    return 32'(longint'(degrees / 360.0 * 4294967296.0));
  endfunction

  task automatic check_registers(input string       what,
                                 input int          override_index,
                                 input logic [31:0] override_value,
                                 input logic        include_front_end);
    logic [31:0] value;

    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (!include_front_end && (index == 2 || index == 17 || index == 18 || index == 19))
        continue;
      value = (index == override_index) ? override_value : register_reset(index);
      reg_expect(12'(4 * index), value, 32'hFFFF_FFFF, {what, " ", register_name(index)});
    end
  endtask

  // Testbench state at core reset
  function automatic void core_reset_asserted();
    expected.delete();
    byte_index     = 0;
    decoded_count  = 0;
    ctrl_value     = 32'h0000_0C00;
    target_value   = 32'h0000_0008;
    receiver_used  = 1'b0;
    hold_code_lock = 1'b0;
  endfunction

  task automatic start_transmitter(input real amplitude, input real sigma, input logic [31:0] carrier,
                                   input real degrees, input int interval, input int jitter);
    transmitter.amplitude       = amplitude;
    transmitter.noise_sigma     = sigma;
    transmitter.carrier_freq    = carrier;
    transmitter.carrier_phase   = phase_word(degrees);
    transmitter.sample_interval = interval;
    transmitter.interval_jitter = jitter;
    transmitter.start(stimulus.range(0, 13));
  endtask

  task automatic wait_symbols(input longint count);
    longint target;

    target = transmitter.symbols_sent + count;
    while (transmitter.symbols_sent < target)
      @(posedge clk_core);
  endtask

  // Tracking words, read once the loops have settled over a block. The words
  // carry the loops' proportional terms, so the mean of 16 readings is
  // compared with the carrier and the code rate.
  task automatic check_tracking(input logic [31:0] carrier);
    logic [31:0] track;
    longint      carrier_sum;
    longint      code_sum;
    longint      spread_low;
    longint      spread_high;

    carrier_sum = 0;
    code_sum    = 0;
    spread_low  = 64'sh7FFF_FFFF;
    spread_high = -64'sh7FFF_FFFF;
    for (int n = 0; n < 16; n++) begin
      reg_read(REG_CARR_TRACK, track);
      carrier_sum = carrier_sum + longint'($signed(track - carrier));
      if (longint'($signed(track - carrier)) < spread_low)
        spread_low = longint'($signed(track - carrier));
      if (longint'($signed(track - carrier)) > spread_high)
        spread_high = longint'($signed(track - carrier));
      reg_read(REG_CODE_TRACK, track);
      code_sum = code_sum + longint'($signed(track - 32'h8000_0000));
      wait_cycles(100);
    end
    note($sformatf("CARR_TRACK %0d from the carrier on average (%0d to %0d), CODE_TRACK %0d from 0x80000000",
                   carrier_sum / 16, spread_low, spread_high, code_sum / 16));
    if (carrier_sum / 16 > 64'sh0010_0000 || carrier_sum / 16 < -64'sh0010_0000)
      fail($sformatf("CARR_TRACK is on average %0d from the carrier 0x%08h", carrier_sum / 16, carrier));
    if (code_sum / 16 > 64'sh0100_0000 || code_sum / 16 < -64'sh0100_0000)
      fail($sformatf("CODE_TRACK is on average %0d from 0x80000000", code_sum / 16));
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] unique_value [REGISTER_COUNT];
    logic [11:0] unmapped [10];
    logic [31:0] patterns [4];
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    logic        timed_out;

    cycle_limit = 150_000;
    unmapped    = '{12'h05C, 12'h060, 12'h064, 12'h080, 12'h084, 12'h0C4, 12'h104, 12'h404, 12'h804, 12'hFFC};
    patterns    = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

    // reset values
    check_registers("reset value", -1, 32'h0, 1'b1);

    // read-only and write-only registers
    for (int index = 0; index < 21; index++) begin
      if (register_writable(index) != 32'h0)
        continue;
      reg_write(12'(4 * index), 32'hFFFF_FFFF);
      reg_expect(12'(4 * index), register_reset(index), 32'hFFFF_FFFF, {"after a write, read-only ", register_name(index)});
    end
    reg_expect(REG_INJ_DATA, 32'h0, 32'hFFFF_FFFF, "INJ_DATA");
    reg_expect(REG_INJ_CMD, 32'h0, 32'hFFFF_FFFF, "INJ_CMD");

    // writable bits both ways
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (register_writable(index) == 32'h0)
        continue;
      foreach (patterns[n]) begin
        reg_write(12'(4 * index), patterns[n]);
        reg_expect(12'(4 * index), patterns[n] & register_writable(index), 32'hFFFF_FFFF, {"pattern ", register_name(index)});
      end
      reg_write(12'(4 * index), register_reset(index));
    end

    // aliasing
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      unique_value[index] = (32'h9E37_79B9 * 32'(index + 1)) & register_writable(index);
      if (index == 1)
        unique_value[index] = unique_value[index] & ~CTRL_RX_EN;
      if (register_writable(index) != 32'h0)
        reg_write(12'(4 * index), unique_value[index]);
    end
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (index == 2 || index == 17 || index == 18 || index == 19)
        continue;
      value = (register_writable(index) != 32'h0) ? unique_value[index] : register_reset(index);
      reg_expect(12'(4 * index), value, 32'hFFFF_FFFF, {"own value ", register_name(index)});
    end

    // byte address bits
    reg_expect(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x001");
    reg_expect(12'h002, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x002");
    reg_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x003");
    reg_write(12'h037, 32'hC0FF_EE11);
    reg_expect(REG_MARKER, 32'hC0FF_EE11, 32'hFFFF_FFFF, "MARKER written at 0x037");
    unique_value[13] = 32'hC0FF_EE11;

    // unmapped addresses
    foreach (unmapped[n]) begin
      reg_expect_error(1'b0, unmapped[n], 32'h0);
      reg_expect_error(1'b1, unmapped[n], 32'hFFFF_FFFF);
    end
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (index == 2 || index == 17 || index == 18 || index == 19)
        continue;
      value = (register_writable(index) != 32'h0) ? unique_value[index] : register_reset(index);
      reg_expect(12'(4 * index), value, 32'hFFFF_FFFF, {"after unmapped writes, ", register_name(index)});
    end

    // access phase without setup phase
    apb.transfer_without_setup(1'b0, REG_ID, 32'h0, data, error, timed_out);
    if (timed_out || error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("read without setup phase: data 0x%08h pslverr %0b timeout %0b", data, error, timed_out));
    apb.transfer_without_setup(1'b1, REG_EST_CFG, 32'h0000_002A, data, error, timed_out);
    if (timed_out || error !== 1'b0)
      fail("write without setup phase failed");
    reg_expect(REG_EST_CFG, 32'h0000_002A, 32'hFFFF_FFFF, "EST_CFG written without setup phase");

    // INJ_ADDR follows START and INJ_DATA
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (register_writable(index) != 32'h0)
        reg_write(12'(4 * index), register_reset(index));
    write_ctrl(CTRL_INJECT);
    inject_start();
    reg_expect(REG_INJ_ADDR, 32'h0, 32'hFFFF_FFFF, "INJ_ADDR after START");
    make_clean_words(stimulus.block());
    inject_data(0, 5);
    reg_expect(REG_INJ_ADDR, 32'h5, 32'hFFFF_FFFF, "INJ_ADDR after five words");
    inject_data(5, 1);
    reg_expect(REG_INJ_ADDR, 32'h6, 32'hFFFF_FFFF, "INJ_ADDR after six words");
    write_ctrl(32'h0000_0C00);
    write_ctrl(CTRL_INJECT | 32'h0000_0C00);
    inject_start();
    reg_expect(REG_INJ_ADDR, 32'h0, 32'hFFFF_FFFF, "INJ_ADDR after a new START");
    write_ctrl(32'h0000_0C00);
    reg_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after abandoned blocks");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_07F0, "STATUS after abandoned blocks");

    run_test_mode();
  endtask

  // --------------------------------------------------------------------------
  // test mode, within registers
  // --------------------------------------------------------------------------

  // With test_mode high the APB side runs on clk_core and both resets skip
  // their synchronizers. pclk is stopped, so an access only completes through
  // the clock multiplexer. After a release the handshake still waits for the
  // two-stage synchronizers of the reset captures, but for no reset
  // synchronizer, so a write set up right after the release may take at most
  // two cycles more than one after a quiet handshake.
  task automatic test_mode_release(input logic core, input int plain_wait, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    logic        timed_out;

    reg_write(REG_MARKER, 32'h0F1E_2D3C);
    @(negedge clk_core);
    if (core) begin
      rst_n = 1'b0;
      core_reset_asserted();
    end else begin
      presetn = 1'b0;
    end
    wait_cycles(3);
    @(posedge clk_core);
    #1.0;
    if (core)
      rst_n = 1'b1;
    else
      presetn = 1'b1;
    apb.transfer(1'b1, REG_EST_CFG, value, data, error, timed_out);
    if (timed_out || error !== 1'b0)
      fail($sformatf("test mode: write after %s rose: pslverr %0b timeout %0b", core ? "rst_n" : "presetn", error, timed_out));
    else if (apb.last_wait > plain_wait + 2)
      fail($sformatf("test mode: write after %s rose took %0d access cycles, a plain write %0d", core ? "rst_n" : "presetn",
                     apb.last_wait, plain_wait));
    reg_expect(REG_EST_CFG, value, 32'hFFFF_FFFF, "test mode: EST_CFG after the release");
    reg_expect(REG_MARKER, core ? register_reset(13) : 32'h0F1E_2D3C, 32'hFFFF_FFFF, "test mode: MARKER after the release");
  endtask

  // In test mode rst_n reaches the core without a synchronizer, so a pulse
  // shorter than a clk_core cycle resets it without a clock edge. A pulse
  // placed on each cycle of a write must leave the register at its reset
  // value, because a write before the pulse is undone by it and a cut write
  // is never executed after the release.
  task automatic test_mode_short_resets();
    logic [31:0] data;
    logic        error;
    logic        timed_out;

    for (int edges = 1; edges <= 8; edges++) begin
      reg_write(REG_MARKER, 32'h0F1E_2D3C);
      fork
        apb.transfer(1'b1, REG_MARKER, 32'h5A5A_0000 + 32'(edges), data, error, timed_out);
        begin
          wait (apb.access === 1'b1);
          repeat (edges) @(posedge clk_core);
          #2.0;
          rst_n = 1'b0;
          core_reset_asserted();
          #4.0;
          rst_n = 1'b1;
        end
      join
      if (timed_out)
        fail($sformatf("test mode: write cut by a short rst_n pulse after %0d edges got no pready", edges));
      wait_cycles(4);
      reg_read(REG_MARKER, data);
      if (data !== register_reset(13))
        fail($sformatf("test mode: MARKER reads 0x%08h after a short rst_n pulse %0d edges into a write (pslverr %0b)",
                       data, edges, error));
    end
  endtask

  task automatic run_test_mode();
    int plain_wait;

    @(negedge pclk);
    pclk_run = 1'b0;
    wait_cycles(4);
    @(negedge clk_core);
    test_mode = 1'b1;
    wait_cycles(4);

    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");

    // The reference write follows a quiet handshake, as the writes after a
    // reset do.
    wait_cycles(16);
    reg_write(REG_EST_CFG, 32'h0000_0015);
    plain_wait = apb.last_wait;
    note($sformatf("test mode: a write takes %0d access cycles of clk_core", plain_wait));
    reg_expect(REG_EST_CFG, 32'h0000_0015, 32'hFFFF_FFFF, "EST_CFG written in test mode");
    reg_expect_error(1'b0, 12'h05C, 32'h0);

    test_mode_release(1'b1, plain_wait, 32'h0000_0016);
    test_mode_release(1'b0, plain_wait, 32'h0000_0017);
    test_mode_short_resets();

    // Both clocks are low at the switch, so the multiplexer makes no pulse
    @(negedge clk_core);
    test_mode = 1'b0;
    pclk_run  = 1'b1;
    repeat (4) @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after test mode");
    reg_write(REG_EST_CFG, register_reset(14));
    reg_write(REG_MARKER, register_reset(13));
  endtask

  // --------------------------------------------------------------------------
  // control
  // --------------------------------------------------------------------------

  task automatic run_control();
    block_bits_t data;
    block_bits_t second;
    logic [31:0] status;

    cycle_limit = 200_000;

    // decoder disabled
    write_ctrl(CTRL_INJECT);
    data = stimulus.block();
    make_clean_words(data);
    inject_block(4);
    wait_cycles(3000);
    reg_read(REG_STATUS, status);
    if (status[10:8] !== 3'b000 || ((status[5:4] == 2'b00) == (status[7:6] == 2'b00)))
      fail($sformatf("STATUS 0x%08h does not show one full half and an idle decoder", status));

    // both halves full, decoded in the order they filled
    second = stimulus.block();
    make_clean_words(second);
    inject_block(4);
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[10:4] !== 7'b000_1010)
      fail($sformatf("STATUS 0x%08h does not show both halves full and an idle decoder", status));

    // ITER of 0 runs one iteration
    write_ctrl(CTRL_INJECT | CTRL_DEC_EN);
    expect_block(data, next_status(1'b0, 1'b1, 1'b0), -1, "block 0, one iteration");
    expect_block(second, next_status(1'b0, 1'b1, 1'b0), -1, "block 0, second half");
    wait_blocks(2, 30_000, "block 0 and the second half");
    wait_idle("block 0");

    // INJECT cleared in a block
    write_ctrl(CTRL_INJECT | CTRL_DEC_EN | 32'h0000_0300);
    inject_start();
    make_clean_words(stimulus.block());
    inject_data(0, 100);
    reg_expect(REG_INJ_ADDR, 32'd100, 32'hFFFF_FFFF, "INJ_ADDR after 100 words");
    write_ctrl(CTRL_DEC_EN | 32'h0000_0300);
    wait_status(32'h0000_07F0, 32'h0, 20, "both halves free after the abandoned block");
    write_ctrl(CTRL_INJECT | CTRL_DEC_EN | 32'h0000_0300);

    // both halves filled
    inject_clean_block("block 1", 4);
    inject_clean_block("block 2", 4);
    wait_blocks(4, 40_000, "blocks 1 and 2");
    wait_idle("block 2");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0004, 32'hFFFF_FFFF, "BLOCK_COUNT after four blocks");

    // EST_EN after blocks decoded without it
    write_ctrl(CTRL_INJECT | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0200);
    inject_clean_block("block 3, corrected", 4);
    wait_blocks(5, 20_000, "block 3");
    wait_idle("block 3");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0005, 32'hFFFF_FFFF, "BLOCK_COUNT after five blocks");
  endtask

  // --------------------------------------------------------------------------
  // inject and dr2
  // --------------------------------------------------------------------------

  // Short core reset
  task automatic core_reset_pulse();
    @(negedge clk_core);
    rst_n = 1'b0;
    core_reset_asserted();
    wait_cycles(6);
    @(negedge clk_core);
    #3.7;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // The estimate of a block is read after its estimator ends and before
  // the estimator of the next block can end.
  task automatic check_estimate(input int block, input int baseline, input logic [31:0] estimate, input string name);
    wait_blocks(baseline + block + 1, 40_000, name);
    wait_cycles(64);
    wait_status(32'h0000_0400, 32'h0, 200, {name, " estimator done"});
    reg_expect(REG_EST_RESULT, estimate, 32'h03FF_03FF, {name, " EST_RESULT"});
  endtask

  // Case chain after reset
  // With check_sent set, every block's bytes are expected to be the bits
  // sent, and the reference model's bytes in the case must agree with them.
  task automatic run_chain(input string name, input int count, input logic check_sent = 1'b0);
    logic [31:0] estimates [$];
    string       names [$];
    logic        valid;
    int          baseline;
    int          checked;

    if (decoded_count != 0)
      core_reset_pulse();
    baseline = blocks_done;
    checked  = 0;
    write_ctrl(CTRL_INJECT | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0C00);

    for (int block = 0; block < count; block++) begin
      names.push_back($sformatf("%s_%0d", name, block));

      // free half
      if (block >= 2) begin
        check_estimate(checked, baseline, estimates[checked], names[checked]);
        checked = checked + 1;
        wait_free_half(names[block]);
      end

      load_case(names[block], valid);
      if (!valid)
        return;
      inject_start();
      inject_data(0, INJECT_WORDS);
      reg_expect(REG_INJ_ADDR, 32'(INJECT_WORDS), 32'hFFFF_FFFF, {names[block], " INJ_ADDR"});

      // ITER and TARGET are written only now, because the block before must
      // already have started decoding and its estimator must have started.
      if (block == 0 || case_image[CASE_TARGET] != target_value)
        reg_write(REG_EST_CFG, case_image[CASE_TARGET]);
      write_ctrl((ctrl_value & ~32'h0000_0F00) | (32'(case_image[CASE_ITER][3:0]) << 8));
      inject_commit(int'(case_image[CASE_EXPONENT][4:0]));
      if (check_sent) begin
        if (!case_has_sent())
          fail($sformatf("%s: the case file carries no bits sent", names[block]));
        else if (case_bits() !== case_bits(CASE_SENT))
          fail($sformatf("%s: the reference model's bytes differ from the bits sent", names[block]));
        expect_block(case_bits(CASE_SENT), next_status(1'b0, 1'b1, 1'b0), -1, {names[block], " against the bits sent"});
      end else begin
        expect_block(case_bits(), next_status(1'b0, 1'b1, 1'b0), -1, names[block]);
      end
      if (expected[expected.size() - 1].status[15:8] !== case_image[CASE_STATUS][7:0])
        fail($sformatf("%s: status bits 0x%02h in the case, 0x%02h in this run", names[block],
                       case_image[CASE_STATUS][7:0], expected[expected.size() - 1].status[15:8]));
      estimates.push_back(case_image[CASE_ESTIMATE]);
    end

    while (checked < count) begin
      check_estimate(checked, baseline, estimates[checked], names[checked]);
      checked = checked + 1;
    end
  endtask

  task automatic run_inject();
    cycle_limit = 360_000;
    run_chain("clean", 1);
    run_chain("noisy", 1);
    run_chain("interleaved", 2);
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0002, 32'hFFFF_FFFF, "BLOCK_COUNT");

    // negative C, D = 0 and exponent steps beyond ten
    run_chain("estimator", 4);
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0004, 32'hFFFF_FFFF, "BLOCK_COUNT after the estimator chain");
  endtask

  task automatic run_dr2();
    cycle_limit = 460_000;
    run_chain("estimate_step", 2);
    run_chain("saturation", 3);
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0003, 32'hFFFF_FFFF, "BLOCK_COUNT");

    // Exponent one and two steps above the estimated block: C is doubled for
    // each step, to 511 at most, and every block decodes to the bits sent.
    run_chain("exponent_rise", 8, 1'b1);
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0008, 32'hFFFF_FFFF, "BLOCK_COUNT after the exponent steps");
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    logic [31:0] status;
    longint      start;

    cycle_limit = 200_000;
    write_ctrl(CTRL_INJECT | CTRL_DEC_EN | 32'h0000_0200);

    // stall on the first byte
    ready_mode = READY_LOW;
    inject_clean_block("block 0", 4);
    start = longint'(cycle);
    while (dec_valid !== 1'b1) begin
      @(posedge clk_core);
      if (longint'(cycle) - start > 10_000) begin
        fail("block 0 never presented a byte");
        break;
      end
    end
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    if (status[9] !== 1'b1 || status[8] !== 1'b0)
      fail($sformatf("STATUS 0x%08h does not show a busy output and an idle decoder", status));

    // second block waits, third is dropped
    inject_clean_block("block 1", 4);
    wait_cycles(2000);
    reg_read(REG_STATUS, status);
    if (status[5:4] == 2'b00 || status[7:6] == 2'b00 || status[8] !== 1'b0)
      fail($sformatf("STATUS 0x%08h does not show both halves taken and the decoder waiting", status));
    inject_start();
    reg_expect(REG_BLOCK_COUNT, 32'h0001_0000, 32'hFFFF_0000, "dropped count");
    expected[1].status[10] = 1'b1;

    // random ready, stall on last beats
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    last_stall    = 60;
    wait_blocks(2, 60_000, "blocks 0 and 1");

    // block after the drop, held on its last beat
    ready_percent  = 85;
    hold_last_beat = 1'b1;
    write_ctrl(CTRL_INJECT | CTRL_DEC_EN | 32'h0000_0100);
    inject_clean_block("block 2", 4);
    start = longint'(cycle);
    while (!(dec_valid === 1'b1 && dec_last === 1'b1)) begin
      @(posedge clk_core);
      if (longint'(cycle) - start > 20_000) begin
        fail("block 2 never reached its last beat");
        break;
      end
    end
    wait_cycles(100);
    if (dec_valid !== 1'b1 || dec_last !== 1'b1 || byte_index != BLOCK_BYTES - 1)
      fail($sformatf("block 2 left its last beat (dec_valid %0b dec_last %0b, byte %0d)", dec_valid, dec_last, byte_index));
    else if (dec_data !== block_byte(expected[0].bits, BLOCK_BYTES - 1) || dec_status !== expected[0].status)
      fail($sformatf("block 2 last beat 0x%02h status 0x%04h, expected 0x%02h status 0x%04h", dec_data, dec_status,
                     block_byte(expected[0].bits, BLOCK_BYTES - 1), expected[0].status));
    reg_expect(REG_BLOCK_COUNT, 32'h0001_0003, 32'hFFFF_FFFF, "BLOCK_COUNT");

    // rst_n during the stall, block 2 never completes
    core_reset_pulse();
    hold_last_beat = 1'b0;
    ready_mode     = READY_HIGH;
    wait_cycles(200);
    reg_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after rst_n");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_07F0, "STATUS after rst_n");

    run_long_stall();
  endtask

  // --------------------------------------------------------------------------
  // long stall, within backpressure
  // --------------------------------------------------------------------------

  // Expected C of a phase-locked block received at amplitude A. At SHIFT 3
  // x is about 0.4238 A - 0.5, and C is about 256 T / x.
  function automatic int received_c(input real amplitude);
    return int'(256.0 * real'(target_value) / (0.4238 * amplitude - 0.5));
  endfunction

  task automatic check_estimate_near(input real amplitude, input string what);
    logic [31:0] result;
    int          c_value;
    int          s_value;
    int          expected_c;

    reg_read(REG_EST_RESULT, result);
    c_value    = int'($signed(result[9:0]));
    s_value    = int'($signed(result[25:16]));
    expected_c = received_c(amplitude);
    note($sformatf("%s: EST_RESULT C %0d S %0d, about %0d expected", what, c_value, s_value, expected_c));
    if (5 * c_value < 4 * expected_c || 5 * c_value > 6 * expected_c || 4 * s_value > c_value || -4 * s_value > c_value)
      fail($sformatf("%s: EST_RESULT C %0d S %0d is not the estimate of a block at amplitude %0.0f", what, c_value,
                     s_value, amplitude));
  endtask

  // Block n comes at a sample per cycle and block n + 1 at the nominal rate,
  // so n + 1 is stored 174,496 cycles after n. dec_ready is low from byte 40
  // of block n until 200,000 cycles after n's last sample. The blocks differ
  // in amplitude so that EST_RESULT shows which of them was estimated.
  task automatic run_long_stall();
    logic        inverted;
    logic [31:0] status;
    longint      block_end;
    int          first_tag;
    int          baseline;

    cycle_limit = 460_000;
    baseline    = blocks_done;
    start_transmitter(40.0, 16.0, 32'h0, 25.0, 1, 0);
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0C00);
    wait_lock(20_000, inverted);

    first_tag   = next_tag;
    stall_byte  = 40;
    stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
    send_block("stalled block", inverted);
    send_block("block behind the stall", inverted);
    fork
      hold_lock_until_sent();
    join_none
    while (!transmitter.block_end_cycle.exists(first_tag))
      @(posedge clk_core);
    block_end                   = transmitter.block_end_cycle[first_tag];
    transmitter.amplitude       = 64.0;
    transmitter.sample_interval = 4;
    stall_until                 = block_end + 200_000;

    // block n + 1 complete, block n still on byte 40
    while (longint'(cycle) < block_end + 180_000)
      @(posedge clk_core);
    reg_read(REG_STATUS, status);
    note($sformatf("STATUS 0x%08h during the stall", status));
    if (dec_valid !== 1'b1 || byte_index != 40 || blocks_done != baseline)
      fail($sformatf("stalled block is not waiting on byte 40 (dec_valid %0b, byte %0d)", dec_valid, byte_index));
    if (status[10:8] !== 3'b010 || !({status[7:6], status[5:4]} == 4'b1011 || {status[7:6], status[5:4]} == 4'b1110))
      fail($sformatf("STATUS 0x%08h during the stall does not show block n held, n + 1 full and the decoder idle", status));

    // block n completes, then its estimate before n + 1 is estimated
    wait_blocks(baseline + 1, 40_000, "stalled block");
    wait_status(32'h0000_0100, 32'h0000_0100, 600, "decode of the block behind the stall");
    check_estimate_near(40.0, "stalled block");
    wait_blocks(baseline + 2, 40_000, "block behind the stall");
    wait_idle("block behind the stall");
    check_estimate_near(64.0, "block behind the stall");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0002, 32'hFFFF_FFFF, "BLOCK_COUNT after the stall");
    stall_byte = -1;
    transmitter.stop();
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    logic inverted;

    cycle_limit = 460_000;

    // Acquisition runs at a sample per cycle to save time. The blocks come
    // at the nominal rate, which the latency figure and the power activity need.
    start_transmitter(40.0, 20.0, frequency_word(5.0e3), 25.0, 1, 0);
    reg_write(REG_CARR_FREQ, frequency_word(5.0e3));
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | CTRL_AGC_EN | 32'h0000_0C00);
    wait_lock(20_000, inverted);
    if (inverted)
      fail("carrier locked inverted although it arrives at 25 degrees");
    transmitter.sample_interval = 4;

    send_block("workload block 0", inverted);
    send_block("workload block 1", inverted);
    hold_lock_until_sent();
    check_tracking(frequency_word(5.0e3));
    wait_blocks(2, 40_000, "workload");
    wait_idle("workload");
    check_estimate_plausible("workload");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0002, 32'hFFFF_FFFF, "BLOCK_COUNT");

    $display("FIGURE decode_latency_cycles %0d", latency_max);
    if (latency_max > 14_000)
      fail($sformatf("decode latency %0d cycles exceeds 14,000", latency_max));
  endtask

  // --------------------------------------------------------------------------
  // acquisition
  // --------------------------------------------------------------------------

  // Code lock is timed from the first sample after RX_EN rises. It needs
  // DWELL + 1 scanned dumps in the search, as many in the verification and
  // 8 prompt energies, with one dump per code period. A clean signal passes
  // at most three dwells (two of bin 0 and one verification, or one and
  // two), each after a slew and an unscanned dump. The upper bound assumes
  // a period of 20 cycles or more, so that no dump goes unscanned.
  task automatic timed_acquisition(input int offset, input int dwell, output longint waited);
    longint period;
    longint least;
    longint most;
    longint start;

    period = 14 * longint'(transmitter.sample_interval);
    least  = (2 * longint'(dwell) + 9) * period;
    most   = (3 * longint'(dwell) + 19) * period;

    transmitter.stop();
    write_ctrl(ctrl_value & ~CTRL_RX_EN);
    wait_cycles(2);
    if (sts_code_lock !== 1'b0)
      fail("code lock still set after RX_EN was cleared");
    write_ctrl(ctrl_value | CTRL_RX_EN);

    transmitter.start(offset);
    start = longint'(cycle);
    while (sts_code_lock !== 1'b1 && longint'(cycle) - start <= most)
      @(posedge clk_core);
    waited = longint'(cycle) - start;
    note($sformatf("code phase %0d locked after %0d cycles (%0d to %0d allowed)", offset, waited, least, most));
    if (sts_code_lock !== 1'b1)
      fail($sformatf("code phase %0d: no code lock within %0d cycles", offset, most));
    else if (waited < least)
      fail($sformatf("code phase %0d: code lock after %0d cycles, before the %0d that the dwells and the lock count need",
                     offset, waited, least));
  endtask

  task automatic run_acquisition();
    logic        inverted;
    logic [31:0] carrier;
    longint      waited;
    int          first_dwell;

    cycle_limit = 300_000;
    carrier     = frequency_word(-17.0e3);

    // DEGREE 2, taken as 3, for the whole run
    reg_write(REG_CODE_CFG, 32'h0000_0002);

    // NCO phase 0x0500_0000 (table step 1) from a single sample
    reg_write(REG_CARR_FREQ, 32'h0500_0000);
    write_ctrl(CTRL_RX_EN | 32'h0000_0C00);
    transmitter.start_samples(1);
    wait_cycles(20);
    reg_write(REG_CARR_FREQ, 32'h0);

    // Chips of (100, 18) and (-100, -18) mix to (25, 0) and (-25, 0) at
    // that phase. Every prompt dump is then (350, 0), the Costas error stays
    // 0 and the NCO stays where it is.
    transmitter.amplitude       = $sqrt(100.0 * 100.0 + 18.0 * 18.0);
    transmitter.noise_sigma     = 0.0;
    transmitter.carrier_freq    = 32'h0;
    transmitter.carrier_phase   = phase_word($atan2(18.0, 100.0) * 180.0 / 3.141592653589793);
    transmitter.sample_interval = 2;
    transmitter.interval_jitter = 0;
    transmitter.start(5);
    wait_lock(20_000, inverted);
    if (inverted)
      fail("carrier locked inverted on the clean signal");
    reg_expect(REG_PROMPT, 32'h0000_015E, 32'hFFFF_FFFF, "PROMPT of the clean signal");
    reg_expect(REG_CARR_TRACK, 32'h0000_0000, 32'hFFFF_FFFF, "CARR_TRACK of the clean signal");
    reg_expect(REG_CODE_TRACK, 32'h8000_0000, 32'hFFFF_FFFF, "CODE_TRACK of the clean signal");

    // Lock time at every code phase, with the energy in the Q sums. The
    // first dwell covers NUM_CORR = 8 of the 14 half-chip phases, so exactly
    // 8 phases lock without a second dwell, which would add DWELL + 2
    // periods. The Costas gains are at their minimum, so the NCO keeps the
    // phase of the clean signal while the carrier is turned by 90 degrees.
    transmitter.amplitude     = 40.0;
    transmitter.noise_sigma   = 8.0;
    transmitter.carrier_phase = transmitter.carrier_phase + phase_word(90.0);
    first_dwell               = 0;
    reg_write(REG_LOOP_CFG, 32'h000B_0000);
    for (int offset = 0; offset < 14; offset++) begin
      timed_acquisition(offset, 7, waited);
      if (waited < (3 * 7 + 11) * 14 * longint'(transmitter.sample_interval))
        first_dwell = first_dwell + 1;
    end
    if (first_dwell != 8)
      fail($sformatf("%0d of 14 code phases locked in the first dwell, not 8", first_dwell));
    reg_write(REG_LOOP_CFG, register_reset(10));
    transmitter.stop();
    write_ctrl(32'h0000_0C00);

    // other start states and marker
    transmitter.init_first       = 10'h003;
    transmitter.init_second      = 10'h006;
    transmitter.marker           = 32'h0B8E_D3A5;
    transmitter.marker_threshold = 28;
    marker_value                 = 32'h0B8E_D3A5;
    reg_write(REG_CODE_INIT, 32'h0006_0003);
    reg_write(REG_MARKER, 32'h0B8E_D3A5);
    reg_write(REG_SYM_CFG, 32'h0000_1C03);
    reg_write(REG_ACQ_CFG, 32'h0704_0300);
    start_transmitter(40.0, 24.0, carrier, real'(stimulus.range(0, 359)), 1, 0);
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | CTRL_AGC_EN | 32'h0000_0600);
    wait_lock(20_000, inverted);

    // The code runs 122 ppm fast through the block, so the receiver must
    // advance its code by whole samples several times. An advance needs a
    // cycle without a sample, which the jitter leaves.
    transmitter.code_freq       = 32'h8004_0000;
    transmitter.interval_jitter = 1;
    send_block("block after acquisition", inverted);
    hold_lock_until_sent();

    check_tracking(carrier);
    transmitter.code_freq       = 32'h8000_0000;
    transmitter.interval_jitter = 0;

    wait_blocks(1, 40_000, "acquisition");
    wait_idle("acquisition");
    check_estimate_plausible("acquisition");

    carrier_phase_step();
    binned_acquisition();
    costas_arithmetic();
    saturated_prompt();
  endtask

  // A 95 degree carrier step takes the Costas loop longer than eight periods
  // to pull in, so carrier lock falls and returns while code lock holds.
  task automatic carrier_phase_step();
    longint period;
    longint start;
    longint fallen;

    period = 14 * longint'(transmitter.sample_interval);
    if (sts_carrier_lock !== 1'b1)
      fail("no carrier lock before the phase step");
    hold_code_lock = 1'b1;
    transmitter.carrier_phase = transmitter.carrier_phase + phase_word(95.0);
    start = longint'(cycle);
    while (sts_carrier_lock === 1'b1 && longint'(cycle) - start < 60 * period)
      @(posedge clk_core);
    fallen = longint'(cycle) - start;
    if (sts_carrier_lock === 1'b1)
      fail("carrier lock held through a 95 degree phase step");
    else if (fallen < 7 * period)
      fail($sformatf("carrier lock fell %0d cycles after the phase step, before eight failed periods", fallen));
    while (sts_carrier_lock !== 1'b1 && longint'(cycle) - start < 400 * period)
      @(posedge clk_core);
    if (sts_carrier_lock !== 1'b1)
      fail("carrier lock did not return after the phase step");
    else
      note($sformatf("carrier lock fell %0d and returned %0d cycles after a 95 degree step", fallen,
                     longint'(cycle) - start));
    hold_code_lock = 1'b0;
  endtask

  // ACQ_STEP of 1/16 cycle per sample leaves a neighbouring bin about 14%
  // of the period's energy, far below THRESH. Noise alone first takes the
  // search through bins 0, +1 and -1 and back to 0, then the signal one bin
  // below zero is found.
  task automatic binned_acquisition();
    logic        inverted;
    logic [31:0] carrier;

    carrier = 32'hF000_0000;
    transmitter.stop();
    write_ctrl(ctrl_value & ~CTRL_RX_EN);
    reg_write(REG_ACQ_STEP, 32'h1000_0000);
    reg_write(REG_ACQ_CFG, 32'h0701_0300);
    start_transmitter(0.0, 8.0, carrier, 40.0, 1, 0);
    write_ctrl(ctrl_value | CTRL_RX_EN);
    wait_cycles(4000);
    if (sts_code_lock !== 1'b0)
      fail("code lock on noise alone");
    transmitter.amplitude = 40.0;
    wait_lock(20_000, inverted);
    check_tracking(carrier);
  endtask

  // Costas loop arithmetic while tracking. At KP 3 and KI 1 the low bytes of
  // both products are in use, which the reset gains leave at zero. The
  // carrier offset must step by e(n) (2^KI + 2^KP) - e(n-1) 2^KP from one
  // dump to the next. A sample every 48 cycles leaves 672 cycles per period
  // for the reads of one dump, and a dump counts only when PROMPT reads the
  // same before and after CARR_TRACK.
  function automatic int costas_error(input logic [31:0] prompt);
    return int'($signed(prompt[15] ? ~prompt[31:16] : prompt[31:16]));
  endfunction

  task automatic costas_arithmetic();
    logic [31:0] prompt;
    logic [31:0] confirm;
    logic [31:0] track;
    logic [31:0] previous_prompt;
    logic [31:0] previous_track;
    logic [31:0] step_expected;
    longint      start;

    hold_code_lock              = 1'b1;
    transmitter.sample_interval = 48;
    reg_write(REG_LOOP_CFG, 32'h000B_0103);
    wait_cycles(3 * 14 * 48);
    reg_read(REG_PROMPT, previous_prompt);

    for (int dump = 0; dump < 10; dump++) begin
      start = longint'(cycle);
      do begin
        reg_read(REG_PROMPT, prompt);
        if (longint'(cycle) - start > 2 * 14 * 48) begin
          fail("PROMPT unchanged for two periods at KP 3 and KI 1");
          hold_code_lock = 1'b0;
          return;
        end
      end while (prompt == previous_prompt);
      reg_read(REG_CARR_TRACK, track);
      reg_read(REG_PROMPT, confirm);
      if (confirm !== prompt) begin
        fail("PROMPT changed while CARR_TRACK was read");
        hold_code_lock = 1'b0;
        return;
      end

      step_expected = 32'(10 * costas_error(prompt) - 8 * costas_error(previous_prompt));
      if (dump > 0 && track - previous_track !== step_expected)
        fail($sformatf("CARR_TRACK stepped by %0d at PROMPT 0x%08h after 0x%08h, expected %0d",
                       $signed(track - previous_track), prompt, previous_prompt, $signed(step_expected)));
      previous_prompt = prompt;
      previous_track  = track;
    end

    note($sformatf("Costas loop at KP 3 and KI 1 checked over 9 dumps, CARR_TRACK 0x%08h", track));
    reg_write(REG_LOOP_CFG, register_reset(10));
    transmitter.sample_interval = 1;
    hold_code_lock              = 1'b0;
  endtask

  // A 1,023-chip code from reset without noise. Chips of (127, 8) mix to
  // (31, 0) at NCO phase 0, where reset leaves it, so the Costas error stays
  // 0 and the prompt sum of 2,046 samples exceeds the 16 bits of PROMPT.
  // The transmitter's code starts four samples behind the receiver's, which
  // puts the peak on a correlator of the first dwell.
  task automatic saturated_prompt();
    longint period;
    longint start;

    period = 2046;
    transmitter.stop();
    core_reset_pulse();
    transmitter.degree              = 10;
    transmitter.taps_first          = 10'h009;
    transmitter.taps_second         = 10'h34D;
    transmitter.init_first          = 10'h001;
    transmitter.init_second         = 10'h001;
    transmitter.amplitude           = $sqrt(127.0 * 127.0 + 8.0 * 8.0);
    transmitter.noise_sigma         = 0.0;
    transmitter.carrier_freq        = 32'h0;
    transmitter.carrier_accumulator = 32'h0;
    transmitter.carrier_phase       = phase_word($atan2(8.0, 127.0) * 180.0 / 3.141592653589793);
    transmitter.code_freq           = 32'h8000_0000;
    transmitter.sample_interval     = 1;
    transmitter.interval_jitter     = 0;
    reg_write(REG_CODE_CFG, 32'h0000_000A);
    reg_write(REG_CODE_TAPS, 32'h034D_0009);
    reg_write(REG_ACQ_CFG, 32'h0000_012C);
    reg_write(REG_LOOP_CFG, 32'h000B_0000);
    write_ctrl(CTRL_RX_EN | 32'h0000_0C00);
    transmitter.start(2 * 1023 - 4);

    start = longint'(cycle);
    while (sts_code_lock !== 1'b1 || sts_carrier_lock !== 1'b1) begin
      @(posedge clk_core);
      if (longint'(cycle) - start > 24 * period) begin
        fail("1,023-chip code: no lock within 24 periods");
        return;
      end
    end
    note($sformatf("1,023-chip code locked after %0d cycles", longint'(cycle) - start));
    wait_cycles(2 * period);
    reg_expect(REG_PROMPT, 32'h0000_7FFF, 32'hFFFF_FFFF, "PROMPT of a prompt sum above 32,767");
    reg_expect(REG_CARR_TRACK, 32'h0000_0000, 32'hFFFF_FFFF, "CARR_TRACK with the Costas error at 0");

    // The dump across the inversion starts the Costas loop, so only the
    // in-phase half is compared after it.
    transmitter.carrier_phase = transmitter.carrier_phase + phase_word(180.0);
    for (int n = 0; n < 3; n++) begin
      wait_cycles(period);
      show_front_end();
    end
    reg_expect(REG_PROMPT, 32'h0000_8000, 32'h0000_FFFF, "PROMPT of a prompt sum below -32,768");
    transmitter.stop();
    write_ctrl(32'h0000_0C00);
  endtask

  // --------------------------------------------------------------------------
  // ambiguity
  // --------------------------------------------------------------------------

  task automatic run_ambiguity();
    logic        inverted;
    logic [31:0] masks [4];
    logic [31:0] result;

    cycle_limit = 200_000;

    // Exponent 9 from SHIFT. A received block, which injection keeps from
    // being stored, lowers it to 8, because no symbol reaches 16.
    reg_write(REG_SYM_CFG, 32'h0000_1E09);
    start_transmitter(176.0, 4.0, 32'h0, 225.0, 1, 0);
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | CTRL_AGC_EN | CTRL_INJECT | 32'h0000_0600);
    wait_lock(20_000, inverted);
    if (!inverted)
      fail("carrier locked upright although it arrives at 225 degrees");
    transmitter.send_block(next_tag, stimulus.block(), marker_value);
    next_tag = next_tag + 1;
    hold_lock_until_sent();
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | CTRL_AGC_EN | 32'h0000_0600);

    // Inverted markers with 29 of 32 signs disagreeing stay below
    // MARKER_THRESH 30. The three agreeing signs sit at either end of
    // each half of the marker.
    masks = '{32'h0000_0007, 32'h0001_0003, 32'h8000_0003, 32'h8001_8000};
    foreach (masks[n]) begin
      transmitter.send_idle(40);
      transmitter.send_pattern(marker_value ^ masks[n]);
    end
    transmitter.send_idle(40);

    send_block("inverted block", 1'b1);
    hold_lock_until_sent();
    wait_blocks(1, 40_000, "ambiguity");
    wait_idle("ambiguity");
    check_estimate_plausible("ambiguity");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "BLOCK_COUNT, ignored block neither decoded nor dropped");

    // At exponent 8 no stored symbol exceeds 3 in magnitude, so C saturates.
    // At a lower exponent the symbols grow and C falls below 511.
    reg_read(REG_EST_RESULT, result);
    if (result[9:0] !== 10'd511)
      fail($sformatf("EST_RESULT C %0d after a block stored at exponent 8, expected 511", $signed(result[9:0])));
  endtask

  // --------------------------------------------------------------------------
  // symbols
  // --------------------------------------------------------------------------

  // Idle patterns, sent from bit 3
  localparam logic [3:0] IDLE_ZERO      = 4'b0000;
  localparam logic [3:0] IDLE_ALTERNATE = 4'b1010;
  localparam logic [3:0] IDLE_PAIRS     = 4'b1001;
  localparam logic [3:0] MIDDLE_NONE    = 4'b0000;
  localparam logic [3:0] MIDDLE_ONE     = 4'b1000;

  // Lock at the nominal sample rate, then put the transmitter's symbol
  // boundaries offset periods after the receiver's first dump while
  // tracking, and send the idle pattern through the boundary search of 64
  // symbols. Code lock rises with the eighth dump while tracking, about
  // 20 cycles after the first sample of the period that the ninth dump
  // closes is sent, and sample_interval 4 keeps that estimate well inside
  // one period.
  task automatic lock_with_symbol_offset(input int offset, input logic [3:0] idle, input logic [3:0] middle,
                                         output logic inverted);
    longint      start;
    longint      first_dump;
    int          periods;
    logic [31:0] prompt;

    periods                     = transmitter.symbol_periods;
    inverted                    = 1'b0;
    transmitter.sample_interval = 4;
    start                       = longint'(cycle);
    while (sts_code_lock !== 1'b1) begin
      @(posedge clk_core);
      if (longint'(cycle) - start > 60_000) begin
        fail($sformatf("%0d periods per symbol: no code lock within 60,000 cycles", periods));
        return;
      end
    end
    first_dump = transmitter.period_near(longint'(cycle) - 20) - 8;
    transmitter.align_symbols(first_dump + longint'(offset));
    transmitter.set_idle(idle, middle);
    transmitter.sample_interval = 1;
    note($sformatf("code lock after %0d cycles, symbols offset %0d of %0d periods from period %0d", longint'(cycle) - start,
                   offset, periods, first_dump));

    while (transmitter.periods_sent < first_dump + 66 * longint'(periods))
      @(posedge clk_core);
    transmitter.set_idle(IDLE_ZERO, MIDDLE_NONE);
    wait_symbols(3);
    if (sts_code_lock !== 1'b1 || sts_carrier_lock !== 1'b1)
      fail($sformatf("%0d periods per symbol: lock lost during the boundary search", periods));
    reg_read(REG_PROMPT, prompt);
    inverted = prompt[15];
  endtask

  // Marker at M periods per symbol of the 7-chip code. The signal is clean
  // and MARKER_THRESH 32 needs every marker sign. A full block would take
  // 698,000 cycles at M = 16, so the block is abandoned by ACQ_RESTART after
  // its marker.
  task automatic marker_at_periods(input int periods, input int offset, input logic [3:0] idle, input logic [3:0] middle);
    logic        inverted;
    logic [31:0] status;
    logic [31:0] count;

    transmitter.stop();
    write_ctrl(ctrl_value & ~CTRL_RX_EN);
    reg_read(REG_BLOCK_COUNT, count);
    transmitter.degree         = 3;
    transmitter.taps_first     = 10'h005;
    transmitter.taps_second    = 10'h003;
    transmitter.symbol_periods = periods;
    reg_write(REG_CODE_CFG, {24'h0, 4'(periods - 1), 4'h3});
    reg_write(REG_CODE_TAPS, 32'h0003_0005);
    reg_write(REG_CARR_FREQ, 32'h0);
    reg_write(REG_SYM_CFG, 32'h0000_2007);
    start_transmitter(40.0, 8.0, 32'h0, 25.0, 4, 0);
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | 32'h0000_0400);
    lock_with_symbol_offset(offset, idle, middle, inverted);

    transmitter.send_block(next_tag, stimulus.block(), marker_value);
    next_tag = next_tag + 1;
    wait_symbols(32 + 2);
    reg_read(REG_STATUS, status);
    if (status[STATUS_RECEIVING] !== 1'b1)
      fail($sformatf("%0d periods per symbol, symbols offset %0d periods: marker missed (STATUS 0x%08h)", periods, offset,
                     status));
    else
      note($sformatf("%0d periods per symbol, symbols offset %0d periods: marker found", periods, offset));

    reg_write(REG_CTRL, ctrl_value | CTRL_ACQ_RESTART);
    transmitter.flush();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0FF0, "STATUS after ACQ_RESTART abandoned the block");
    reg_expect(REG_BLOCK_COUNT, count, 32'hFFFF_FFFF, "BLOCK_COUNT after ACQ_RESTART abandoned the block");
  endtask

  task automatic run_symbols();
    logic        inverted;
    logic [31:0] status;

    cycle_limit = 360_000;

    // 15-chip code, M = 2, symbols one period from the receiver's start
    transmitter.degree         = 4;
    transmitter.taps_first     = 10'h003;
    transmitter.taps_second    = 10'h009;
    transmitter.symbol_periods = 2;
    reg_write(REG_CODE_CFG, 32'h0000_0014);
    reg_write(REG_CODE_TAPS, 32'h0009_0003);
    start_transmitter(48.0, 20.0, frequency_word(2.0e3), 30.0, 4, 0);
    reg_write(REG_CARR_FREQ, frequency_word(2.0e3));
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | CTRL_AGC_EN | 32'h0000_0400);
    lock_with_symbol_offset(1, IDLE_ALTERNATE, MIDDLE_NONE, inverted);

    send_block("block at two periods per symbol", inverted);
    wait_symbols(32 + 64);
    reg_read(REG_STATUS, status);
    if (status[STATUS_RECEIVING] !== 1'b1) begin
      fail($sformatf("2 periods per symbol, symbols offset 1 period: marker missed (STATUS 0x%08h)", status));
      transmitter.flush();
      void'(expected.pop_back());
      decoded_count = decoded_count - 1;
    end else begin
      hold_lock_until_sent();
      check_tracking(frequency_word(2.0e3));
      wait_blocks(1, 30_000, "symbols");
      wait_idle("symbols");
      check_estimate_plausible("symbols");
    end

    // 7-chip code, M = 16, half a symbol, another offset and none
    marker_at_periods(16, 8, IDLE_ALTERNATE, MIDDLE_NONE);
    marker_at_periods(16, 5, IDLE_ALTERNATE, MIDDLE_NONE);
    marker_at_periods(16, 0, IDLE_ALTERNATE, MIDDLE_NONE);

    // Symbols 9 periods off. Idle pairs give offset 9 about the 32 sign
    // changes of random data, and the middle period of one idle symbol in
    // four is inverted, which gives offsets 1 and 2 about 16 each. Offset 1
    // is half a symbol off, so the marker is found only when the offset with
    // the most changes wins.
    marker_at_periods(16, 9, IDLE_PAIRS, MIDDLE_ONE);
  endtask

  // --------------------------------------------------------------------------
  // restart
  // --------------------------------------------------------------------------

  task automatic wait_lock_drop(input int timeout, input string what);
    int waited;

    waited = 0;
    while (sts_code_lock !== 1'b0) begin
      @(posedge clk_core);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("code lock still set %0d cycles after %s", timeout, what));
        return;
      end
    end
    note($sformatf("code lock fell %0d cycles after %s", waited, what));
  endtask

  task automatic run_restart();
    logic        inverted;
    logic [31:0] status;
    block_bits_t data;

    cycle_limit = 200_000;
    start_transmitter(40.0, 20.0, 32'h0, 25.0, 1, 0);
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0300);
    wait_lock(20_000, inverted);

    // ACQ_RESTART
    reg_write(REG_CTRL, ctrl_value | CTRL_ACQ_RESTART);
    wait_lock_drop(2_000, "ACQ_RESTART");
    reg_expect(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL after ACQ_RESTART");
    wait_lock(20_000, inverted);

    // RX_EN cleared in a block
    data = stimulus.block();
    transmitter.send_block(next_tag, data, marker_value);
    next_tag = next_tag + 1;
    wait_symbols(32 + 600);
    reg_read(REG_STATUS, status);
    if (status[STATUS_RECEIVING] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show a block being received", status));
    write_ctrl(CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0300);
    transmitter.flush();
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0FF0, "STATUS after RX_EN cleared in a block");
    reg_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after an abandoned block");

    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0300);
    wait_lock(20_000, inverted);

    // The code runs 122 ppm slow through the block, so the receiver must
    // retard its code by whole samples.
    transmitter.code_freq = 32'h7FFC_0000;
    send_block("block after RX_EN", inverted);
    hold_lock_until_sent();
    transmitter.code_freq = 32'h8000_0000;
    wait_blocks(1, 20_000, "block after RX_EN");

    // loss of signal
    transmitter.amplitude = 0.0;
    wait_lock_drop(3_000, "loss of signal");
    transmitter.amplitude = 40.0;
    wait_lock(20_000, inverted);

    // new code while receiving
    transmitter.init_first  = 10'h005;
    transmitter.init_second = 10'h002;
    reg_write(REG_CODE_INIT, 32'h0002_0005);
    wait_lock_drop(2_000, "CODE_INIT");
    wait_lock(20_000, inverted);
    send_block("block with a new code", inverted);
    hold_lock_until_sent();
    wait_blocks(2, 20_000, "block with a new code");
    wait_idle("block with a new code");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0002, 32'hFFFF_FFFF, "BLOCK_COUNT");
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  // rst_n during an access phase
  task automatic core_reset_in_flight(input real delay_ns);
    logic [31:0] data;
    logic        error;
    logic        timed_out;

    fork
      apb.transfer(1'b1, REG_CODE_FREQ, 32'h7FFF_0000, data, error, timed_out);
      begin
        wait (apb.access === 1'b1);
        @(posedge pclk);
        #(delay_ns);
        rst_n = 1'b0;
        core_reset_asserted();
        transmitter.flush();
      end
    join
    // A write whose acknowledge reaches the slave within three pclk edges
    // after rst_n falls completes normally. Before half a pclk period the
    // request cannot have crossed to the core and back.
    if (timed_out)
      fail("write caught by rst_n got no pready");
    else if (error !== 1'b1 && (delay_ns < 25.0 || apb.last_wait > 5))
      fail($sformatf("write caught by rst_n %0.1f ns into its access phase completed without pslverr after %0d cycles",
                     delay_ns, apb.last_wait));
    else if (apb.last_wait > 7)
      fail($sformatf("write caught by rst_n %0.1f ns into its access phase took %0d access cycles", delay_ns, apb.last_wait));
    else
      note($sformatf("write caught by rst_n %0.1f ns into its access phase: pslverr %0b after %0d access cycles", delay_ns,
                     error, apb.last_wait));
  endtask

  // Release with writes from the first pclk cycle
  task automatic core_release_with_access(output int success);
    logic [31:0] data;
    logic        error;

    @(negedge clk_core);
    #2.9;
    rst_n   = 1'b1;
    success = 0;
    for (int attempt = 1; attempt <= 6; attempt++) begin
      apb_access(1'b1, REG_EST_CFG, 32'(8'h20 + attempt), data, error);
      if (error === 1'b0) begin
        success = attempt;
        break;
      end
    end
    if (success == 0)
      fail("no write succeeded in six attempts after rst_n rose");
    else if (success != 1)
      fail($sformatf("first write after rst_n rose, set up after the release, succeeded only at attempt %0d", success));
    else
      note($sformatf("first write after rst_n rose succeeded in %0d access cycles", apb.last_wait));
  endtask

  // presetn pulsed while rst_n stays low. The first access after the slave
  // leaves reset finds the core in reset and must be refused, not held.
  task automatic apb_reset_in_core_reset();
    logic [31:0] data;
    logic        error;
    logic        timed_out;

    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #6.0;
    presetn = 1'b1;
    apb.transfer(1'b1, REG_EST_CFG, 32'h0000_0033, data, error, timed_out);
    if (timed_out)
      fail("write after presetn with rst_n low got no pready");
    else if (error !== 1'b1)
      fail("write after presetn with rst_n low completed without pslverr");
    else if (apb.last_wait > 10)
      fail($sformatf("write after presetn with rst_n low took %0d access cycles", apb.last_wait));
    else
      note($sformatf("write after presetn with rst_n low refused in %0d access cycles", apb.last_wait));
  endtask

  task automatic run_reset_core();
    logic        inverted;
    int          longest;
    int          success;
    int          baseline;
    logic [31:0] data;
    logic        error;

    cycle_limit = 300_000;
    start_transmitter(40.0, 20.0, 32'h0, 25.0, 2, 1);

    // injected block, front end acquiring
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | CTRL_INJECT | 32'h0000_0400);
    inject_clean_block("injected block", 4);
    wait_blocks(1, 20_000, "injected block");
    wait_idle("injected block");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "BLOCK_COUNT before reset");

    // second block decoding, three writes
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | CTRL_INJECT | 32'h0000_0C00);
    inject_clean_block("injected block lost in reset", 4);
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0C00);
    reg_write(REG_EST_CFG, 32'h0000_002A);
    reg_write(REG_ACQ_STEP, 32'h0012_3456);

    // received block in progress
    wait_lock(30_000, inverted);
    send_block("received block lost in reset", inverted);
    wait_symbols(32 + 150);

    // rst_n with a write in flight
    reg_read(REG_STATUS, data);
    if (data[STATUS_RECEIVING] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show a block being received before the reset", data));
    note($sformatf("STATUS 0x%08h before rst_n", data));
    core_reset_in_flight(2.0);
    reg_expect_error(1'b0, REG_ID, 32'h0);
    if (apb.last_wait > 8)
      fail($sformatf("read during core reset took %0d access cycles", apb.last_wait));
    reg_expect_error(1'b1, REG_CTRL, 32'h0000_0F03);
    apb_reset_in_core_reset();
    wait_cycles(60);

    // release and first accesses
    core_release_with_access(success);
    check_registers("after core reset", 14, 32'(8'h20 + success), 1'b1);
    wait_cycles(100);
    reg_expect(REG_EST_CFG, 32'(8'h20 + success), 32'hFFFF_FFFF, "EST_CFG stays as written");

    // rst_n after the write is served
    core_reset_in_flight(45.0);
    wait_cycles(30);
    @(negedge clk_core);
    #4.1;
    rst_n = 1'b1;
    wait_cycles(40);
    check_registers("after the second core reset", -1, 32'h0, 1'b1);

    // both resets, rst_n released first
    @(negedge pclk);
    presetn = 1'b0;
    rst_n   = 1'b0;
    core_reset_asserted();
    wait_cycles(20);
    @(negedge clk_core);
    #1.9;
    rst_n = 1'b1;
    wait_cycles(20);
    longest = 0;
    presetn_release_write(17.0, 1'b1, 32'h0000_0035, longest);
    reg_write(REG_EST_CFG, register_reset(14));

    // reception again
    baseline = blocks_done;
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0400);
    wait_lock(30_000, inverted);
    send_block("received block after reset", inverted);
    hold_lock_until_sent();
    wait_blocks(baseline + 1, 40_000, "block after reset");
    wait_idle("block after reset");
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "BLOCK_COUNT after reset");
  endtask

  // --------------------------------------------------------------------------
  // reset_apb
  // --------------------------------------------------------------------------

  // presetn pulse
  task automatic apb_reset_pulse(input logic in_flight, input logic with_setup);
    logic [31:0] value_before;
    logic [31:0] data;
    logic [31:0] value_after;
    logic        error;
    logic        timed_out;
    int          ready_count;

    reg_read(REG_EST_CFG, value_before);
    if (in_flight) begin
      fork
        apb.transfer(1'b1, REG_EST_CFG, 32'h0000_002B, data, error, timed_out);
        begin
          wait (apb.access === 1'b1);
          @(posedge pclk);
          #2.0;
          presetn           = 1'b0;
          apb.abort_request = 1'b1;
        end
      join
    end else begin
      @(negedge pclk);
      #3.0;
      presetn = 1'b0;
    end

    apb.hold_access(1'b1, REG_EST_CFG, 32'h0000_003C, 6, ready_count);
    if (ready_count != 0)
      fail("an access was served while presetn was asserted");
    repeat (3) @(posedge pclk);

    @(posedge pclk);
    fork
      begin
        if (with_setup)
          apb.transfer(1'b0, REG_ID, 32'h0, data, error, timed_out);
        else
          apb.transfer_without_setup(1'b0, REG_ID, 32'h0, data, error, timed_out);
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (timed_out)
      fail("access in the first pclk cycle after presetn rose got no pready");
    else if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("access in the first pclk cycle after presetn rose: data 0x%08h pslverr %0b", data, error));
    else
      note($sformatf("access at presetn release done in %0d access cycles", apb.last_wait));

    reg_read(REG_EST_CFG, value_after);
    if (value_after !== value_before && !(in_flight && value_after === 32'h0000_002B))
      fail($sformatf("EST_CFG 0x%08h after presetn, was 0x%08h", value_after, value_before));
    wait_cycles(200);
    reg_expect(REG_EST_CFG, value_after, 32'hFFFF_FFFF, "EST_CFG some time after presetn");
    if (value_after !== value_before)
      reg_write(REG_EST_CFG, value_before);
  endtask

  // Configuration registers as last read
  logic [31:0] config_image [REGISTER_COUNT];

  task automatic read_config();
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (register_writable(index) != 32'h0)
        reg_read(12'(4 * index), config_image[index]);
  endtask

  task automatic check_config(input string what);
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (register_writable(index) != 32'h0)
        reg_expect(12'(4 * index), config_image[index], 32'hFFFF_FFFF, {what, ", ", register_name(index)});
  endtask

  // presetn falls delay_ns after the first access edge of a write, around
  // the cycle in which the core strobes the register. The register must
  // then hold exactly its old or its new value, and the others none changed.
  task automatic apb_reset_in_write(input int index, input logic [31:0] flip, input real delay_ns, inout int executed);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic        error;
    logic        timed_out;

    old_value = config_image[index];
    new_value = old_value ^ flip;
    fork
      apb.transfer(1'b1, 12'(4 * index), new_value, data, error, timed_out);
      begin
        wait (apb.access === 1'b1);
        @(posedge pclk);
        #(delay_ns);
        presetn           = 1'b0;
        apb.abort_request = 1'b1;
      end
    join
    apb.abort_request = 1'b0;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);

    reg_read(12'(4 * index), data);
    if (data === new_value)
      executed = executed + 1;
    else if (data !== old_value)
      fail($sformatf("%s reads 0x%08h after presetn %0.1f ns into the write of 0x%08h, was 0x%08h",
                     register_name(index), data, delay_ns, new_value, old_value));
    config_image[index] = data;
    check_config($sformatf("presetn %0.1f ns into a write of %s", delay_ns, register_name(index)));
  endtask

  // Live registers whose flipped bits reception and decoding can take
  task automatic apb_reset_write_sweep(input int phases);
    int          indices [6];
    logic [31:0] flips [6];
    logic [31:0] originals [REGISTER_COUNT];
    int          executed;

    indices = '{1, 6, 8, 9, 13, 14};
    flips   = '{32'h0000_0F00, 32'h0000_FFFF, 32'h0F1F_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_003F};
    read_config();
    originals = config_image;
    executed  = 0;
    for (int phase = 0; phase < phases; phase++)
      apb_reset_in_write(indices[phase % 6], flips[phase % 6], 1.0 + 2.9 * real'(phase), executed);
    note($sformatf("%0d of %0d writes cut by presetn took effect", executed, phases));

    foreach (indices[n])
      if (config_image[indices[n]] !== originals[indices[n]])
        reg_write(12'(4 * indices[n]), originals[indices[n]]);
  endtask

  // A write in the first pclk cycle after presetn rises, released release_ns
  // after a rising edge of pclk. It must be served and read back.
  task automatic presetn_release_write(input real release_ns, input logic with_setup, input logic [31:0] value,
                                       inout int longest);
    logic [31:0] data;
    logic        error;
    logic        timed_out;

    @(posedge pclk);
    #(release_ns);
    presetn = 1'b1;
    if (with_setup)
      apb.transfer(1'b1, REG_EST_CFG, value, data, error, timed_out);
    else
      apb.transfer_without_setup(1'b1, REG_EST_CFG, value, data, error, timed_out);
    if (timed_out)
      fail($sformatf("write %0.1f ns after presetn rose got no pready", release_ns));
    else if (error !== 1'b0)
      fail($sformatf("write %0.1f ns after presetn rose%s ended with pslverr", release_ns,
                     with_setup ? "" : ", without setup phase,"));
    else if (apb.last_wait > (with_setup ? 9 : 10))
      fail($sformatf("write %0.1f ns after presetn rose took %0d access cycles", release_ns, apb.last_wait));
    if (apb.last_wait > longest)
      longest = apb.last_wait;
    reg_expect(REG_EST_CFG, value, 32'hFFFF_FFFF, $sformatf("EST_CFG written %0.1f ns after presetn rose", release_ns));
  endtask

  task automatic apb_first_write_sweep();
    real releases [8];
    int  longest;

    releases = '{0.5, 6.1, 12.7, 19.3, 24.4, 26.2, 33.9, 48.8};
    longest  = 0;
    for (int n = 0; n < 16; n++) begin
      @(negedge pclk);
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      presetn_release_write(releases[n % 8], n < 8, 32'(6'h21 + n), longest);
    end
    note($sformatf("first writes after presetn served in at most %0d access cycles", longest));
  endtask

  task automatic run_reset_apb();
    logic        inverted;
    logic [31:0] carrier;
    logic [31:0] status;

    cycle_limit = 200_000;
    carrier     = frequency_word(3.0e3);
    start_transmitter(40.0, 20.0, carrier, 25.0, 2, 1);

    // harmless non-reset configuration
    reg_write(REG_CARR_FREQ, carrier);
    reg_write(REG_EST_CFG, 32'h0000_0012);
    reg_write(REG_ACQ_STEP, 32'h0011_0000);
    write_ctrl(CTRL_RX_EN | CTRL_DEC_EN | CTRL_EST_EN | 32'h0000_0400);
    wait_lock(30_000, inverted);

    // presetn while receiving, then decoding
    send_block("block across presetn", inverted);
    fork
      hold_lock_until_sent();
    join_none
    wait_symbols(32 + 1200);
    reg_read(REG_STATUS, status);
    if (status[STATUS_RECEIVING] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show a block being received", status));
    apb_reset_write_sweep(30);
    reg_read(REG_STATUS, status);
    if (status[STATUS_RECEIVING] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show the block still received after the presetn sweep", status));
    apb_reset_pulse(1'b1, 1'b1);
    while (transmitter.queued() > 0)
      @(posedge clk_core);
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    if (status[STATUS_DECODER_BUSY] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show the decoder busy", status));
    apb_reset_pulse(1'b0, 1'b0);
    apb_first_write_sweep();
    reg_write(REG_EST_CFG, 32'h0000_0012);
    wait_blocks(1, 40_000, "block across presetn");
    wait_idle("block across presetn");

    // configuration unchanged
    reg_expect(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL after presetn");
    reg_expect(REG_CARR_FREQ, carrier, 32'hFFFF_FFFF, "CARR_FREQ after presetn");
    reg_expect(REG_EST_CFG, 32'h0000_0012, 32'hFFFF_FFFF, "EST_CFG after presetn");
    reg_expect(REG_ACQ_STEP, 32'h0011_0000, 32'hFFFF_FFFF, "ACQ_STEP after presetn");
    for (int index = 3; index < 15; index++)
      if (index != 6 && index != 9 && index != 14)
        reg_expect(12'(4 * index), register_reset(index), 32'hFFFF_FFFF, {"after presetn ", register_name(index)});
    reg_expect(REG_BLOCK_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "BLOCK_COUNT after presetn");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("cases=%s", case_folder));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%h", seed)) begin
      stimulus = new(seed);
      transmitter.seed(seed ^ 32'h5A5A_1234);
    end

    // Runs that inject blocks over APB run pclk at 40 MHz, which halves the
    // time of an injected block. The handshake allows pclk up to twice
    // clk_core, and the other runs keep the 20 MHz access timing.
    if (test_name == "control" || test_name == "inject" || test_name == "dr2" || test_name == "backpressure")
      pclk_period_ns = 25.0;

    reset_all();
    $display("NOTE   run %s, clk_core period %0.3f ns, pclk period %0.1f ns", test_name, period_ns, pclk_period_ns);
    case (test_name)
      "registers":    run_registers();
      "control":      run_control();
      "inject":       run_inject();
      "dr2":          run_dr2();
      "backpressure": run_backpressure();
      "workload":     run_workload();
      "acquisition":  run_acquisition();
      "ambiguity":    run_ambiguity();
      "symbols":      run_symbols();
      "restart":      run_restart();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (expected.size() != 0)
      fail($sformatf("%0d expected blocks never came out", expected.size()));
    if (transmitter.false_markers != 0)
      fail($sformatf("stimulus held %0d false marker windows", transmitter.false_markers));
    finish_run();
  end

endmodule
