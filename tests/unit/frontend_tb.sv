// ----------------------------------------------------------------------------
// frontend_tb.sv  Receiver front-end unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module frontend_tb #(
  parameter int NUM_CORR = 16
);

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam real         PERIOD_NS        = 12.218;
  localparam real         SAMPLE_RATE      = 20.46e6;
  localparam real         PI               = 3.14159265358979;
  localparam int          CODE_LENGTH      = 7;
  localparam int          SAMPLES_PER_CHIP = 2;
  localparam int          PERIOD_SAMPLES   = CODE_LENGTH * SAMPLES_PER_CHIP;
  localparam int          MARKER_SYMBOLS   = 32;
  localparam int          DATA_SYMBOLS     = 3072;
  localparam int          BLOCK_SYMBOLS    = 3084;
  localparam int          FRAME_SYMBOLS    = MARKER_SYMBOLS + BLOCK_SYMBOLS;
  localparam int          MAX_PREAMBLE     = 300;
  localparam int          TRAILER_SYMBOLS  = 40;
  localparam int          MAX_BLOCKS       = 2;
  localparam int          MAX_SYMBOLS      = MAX_PREAMBLE + MAX_BLOCKS * FRAME_SYMBOLS + TRAILER_SYMBOLS;
  localparam int          STEPS            = 1024;
  localparam int          TAIL_WORDS       = 12;
  localparam logic [31:0] MARKER           = 32'h1ACF_FC1D;

  localparam int VALID_EVERY_FOURTH = 0;
  localparam int VALID_JITTER       = 1;
  localparam int VALID_BURST        = 2;

  localparam int IMPAIR_NONE      = 0;
  localparam int IMPAIR_PHASE     = 1;
  localparam int IMPAIR_AMPLITUDE = 2;
  localparam int IMPAIR_DROPOUT   = 3;

  // ----------------------------------------------------------------------------
  // DUT
  // ----------------------------------------------------------------------------

  logic        clk_core;
  logic        rst_n         = 1'b0;
  logic        smp_valid     = 1'b0;
  logic [7:0]  smp_i         = '0;
  logic [7:0]  smp_q         = '0;

  // Proposed register reset values
  logic        rx_en         = 1'b0;
  logic        agc_en        = 1'b0;
  logic        inject        = 1'b0;
  logic [3:0]  code_degree   = 4'd3;
  logic [3:0]  sym_periods   = 4'd0;
  logic [9:0]  code_taps1    = 10'h005;
  logic [9:0]  code_taps2    = 10'h003;
  logic [9:0]  code_init1    = 10'h001;
  logic [9:0]  code_init2    = 10'h001;
  logic [31:0] carr_freq     = 32'h0000_0000;
  logic [31:0] code_freq     = 32'h8000_0000;
  logic [15:0] acq_thresh    = 16'h0300;
  logic [4:0]  acq_bins      = 5'd0;
  logic [3:0]  acq_dwell     = 4'd7;
  logic [31:0] acq_step      = 32'h0010_0000;
  logic [4:0]  costas_kp     = 5'd15;
  logic [4:0]  costas_ki     = 5'd10;
  logic [4:0]  dll_shift     = 5'd11;
  logic [15:0] lock_thresh   = 16'h0050;
  logic [4:0]  sym_shift     = 5'd3;
  logic [5:0]  marker_thresh = 6'd30;
  logic [31:0] marker        = MARKER;
  logic        acq_restart   = 1'b0;
  logic        code_restart  = 1'b0;

  logic        blk_start;
  logic        wr_valid;
  logic [10:0] wr_addr;
  logic [31:0] wr_data;
  logic        blk_done;
  logic        blk_inverted;
  logic [4:0]  blk_exponent;
  logic        blk_abort;
  logic        code_lock;
  logic        carrier_lock;
  logic [1:0]  fe_state;
  logic        receiving;
  logic [31:0] carr_track;
  logic [31:0] code_track;
  logic [15:0] prompt_i;
  logic [15:0] prompt_q;
  logic        sts_code_lock;
  logic        sts_carrier_lock;

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  receiver_front_end #(
    .NUM_CORR (NUM_CORR)
  ) dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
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
    .sts_code_lock    (sts_code_lock),
    .sts_carrier_lock (sts_carrier_lock)
  );

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  string run_name;
  real   frequency_hz;
  real   phase_degrees;
  real   amplitude;
  real   sigma;
  int    code_delay;
  real   code_ppm;
  bit    band_limited;
  int    valid_mode;
  int    periods_per_symbol;
  int    symbol_offset;
  int    preamble_symbols;
  bit    exact_words;
  int    block_count;
  int    impairment;
  int    impairment_symbol;
  int    impairment_length;
  int    restart_symbol;
  int    latest_first_block;
  int    expect_aborts;
  bit    allow_lock_loss;
  int    expect_inverted;
  int    expect_exponent [MAX_BLOCKS];
  int    magnitude_low;
  int    magnitude_high;
  int    magnitude_spread;
  int    residual_limit;

  int    failures;
  int    sixteen_offsets [4] = '{0, 5, 8, 13};
  int    run_failures;
  int    errors_logged;

  // ----------------------------------------------------------------------------
  // Reference code and transmitted symbols
  // ----------------------------------------------------------------------------

  int code_chip [CODE_LENGTH];
  int symbol_value [MAX_SYMBOLS];
  int symbol_total;
  bit block_bits [MAX_BLOCKS][BLOCK_SYMBOLS];

  // Fibonacci registers of degree 3, taps 0x5 and 0x3, both started at 1
  task automatic build_code();
    logic [2:0] register1;
    logic [2:0] register2;
    register1 = 3'b001;
    register2 = 3'b001;
    for (int chip = 0; chip < CODE_LENGTH; chip++) begin
      code_chip[chip] = (register1[0] ^ register2[0]) ? -1 : 1;
      register1 = {^(register1 & 3'b101), register1[2:1]};
      register2 = {^(register2 & 3'b011), register2[2:1]};
    end
  endtask

  task automatic build_symbols();
    int position;
    position = 0;
    for (int index = 0; index < preamble_symbols; index++) begin
      symbol_value[position] = ($urandom % 2 == 0) ? 1 : -1;
      position++;
    end
    for (int block = 0; block < block_count; block++) begin
      for (int index = 0; index < MARKER_SYMBOLS; index++) begin
        symbol_value[position] = MARKER[31 - index] ? -1 : 1;
        position++;
      end
      for (int index = 0; index < BLOCK_SYMBOLS; index++) begin
        block_bits[block][index] = 1'($urandom % 2);
        symbol_value[position]   = block_bits[block][index] ? -1 : 1;
        position++;
      end
    end
    for (int index = 0; index < TRAILER_SYMBOLS; index++) begin
      symbol_value[position] = ($urandom % 2 == 0) ? 1 : -1;
      position++;
    end
    symbol_total = position;
  endtask

  function automatic int block_first_symbol(input int block);
    return preamble_symbols + block * FRAME_SYMBOLS + MARKER_SYMBOLS;
  endfunction

  // ----------------------------------------------------------------------------
  // Transmitter
  // ----------------------------------------------------------------------------

  function automatic real gaussian();
    real uniform1;
    real uniform2;
    uniform1 = (real'($urandom) + 1.0) / 4294967297.0;
    uniform2 = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(uniform1)) * $cos(2.0 * PI * uniform2);
  endfunction

  function automatic logic [7:0] quantize(input real value);
    int rounded;
    if (value >= 0.0) begin
      rounded = int'($floor(value + 0.5));
    end else begin
      rounded = -int'($floor(-value + 0.5));
    end
    if (rounded > 127) begin
      rounded = 127;
    end else if (rounded < -128) begin
      rounded = -128;
    end
    return 8'(rounded);
  endfunction

  // Gaps in cycles between samples: one in four on average in every mode,
  // bursts of 16 back-to-back samples in the burst mode
  function automatic int next_gap(input int sample);
    if (valid_mode == VALID_JITTER) begin
      return 1 + int'($urandom % 7);
    end else if (valid_mode == VALID_BURST) begin
      return (sample % 16 == 15) ? 49 : 1;
    end
    return 4;
  endfunction

  // The symbols start symbol_offset code periods before the code does, so
  // the first symbol is cut short.
  function automatic int symbol_at(input real position);
    return int'($floor((position + real'(symbol_offset * PERIOD_SAMPLES)) / real'(PERIOD_SAMPLES * periods_per_symbol)));
  endfunction

  function automatic real chip_level(input real position);
    int symbol;
    int chip;
    symbol = symbol_at(position);
    chip   = int'($floor(position / real'(SAMPLES_PER_CHIP))) % CODE_LENGTH;
    return real'(symbol_value[symbol] * code_chip[chip]);
  endfunction

  // A band-limited sample averages the chip waveform over the sample
  // interval that follows it, so that a fractional code delay shows in the
  // samples while a whole delay gives the plain chips.
  task automatic transmit();
    int  sample_count;
    real position;
    real boundary;
    real share;
    int  symbol;
    int  gap;
    real level;
    real carrier;
    real sample_i;
    real sample_q;
    bit  restarted;
    restarted    = 1'b0;
    sample_count = int'(real'((symbol_total * periods_per_symbol - symbol_offset) * PERIOD_SAMPLES - code_delay)
                        / (1.0 + code_ppm * 1.0e-6));
    @(negedge clk_core);
    for (int sample = 0; sample < sample_count; sample++) begin
      position = real'(sample) * (1.0 + code_ppm * 1.0e-6) + real'(code_delay);
      symbol   = symbol_at(position);
      level    = amplitude * chip_level(position);
      boundary     = real'(SAMPLES_PER_CHIP) * $floor((position + 1.0) / real'(SAMPLES_PER_CHIP));
      if (band_limited && boundary > position) begin
        share = boundary - position;
        level = amplitude * (share * chip_level(position) + (1.0 - share) * chip_level(boundary));
      end
      carrier  = 2.0 * PI * frequency_hz * real'(sample) / SAMPLE_RATE + phase_degrees * PI / 180.0;
      if (impairment == IMPAIR_PHASE && symbol >= impairment_symbol) begin
        carrier = carrier + 20.0 * PI / 180.0;
      end
      if (impairment == IMPAIR_AMPLITUDE && symbol >= impairment_symbol) begin
        level = 2.0 * level;
      end
      if (impairment == IMPAIR_DROPOUT && symbol >= impairment_symbol
          && symbol < impairment_symbol + impairment_length) begin
        level = 0.0;
      end
      sample_i = level * $cos(carrier) + sigma * gaussian();
      sample_q = level * $sin(carrier) + sigma * gaussian();

      smp_valid = 1'b1;
      smp_i     = quantize(sample_i);
      smp_q     = quantize(sample_q);
      gap       = next_gap(sample);
      if (symbol == restart_symbol && !restarted) begin
        code_restart = 1'b1;
        restarted    = 1'b1;
      end
      @(negedge clk_core);
      code_restart = 1'b0;
      if (gap > 1) begin
        smp_valid = 1'b0;
        repeat (gap - 1) @(negedge clk_core);
      end
    end
    smp_valid = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Block capture
  // ----------------------------------------------------------------------------

  logic [31:0] captured [STEPS + TAIL_WORDS];
  int          capture_next;
  bit          capturing;
  int          blocks_seen;
  int          first_block;
  int          next_block;
  int          aborts_seen;
  int          starts_seen;
  longint      cycle;
  logic        code_lock_previous;
  logic        carrier_lock_previous;
  longint      lock_cycle;
  longint      start_cycle;
  bit          lock_dropped;

  initial begin
    cycle = 0;
  end

  always @(posedge clk_core) begin
    cycle                 <= cycle + 1;
    code_lock_previous    <= code_lock;
    carrier_lock_previous <= carrier_lock;
  end

  task automatic report_error(input string message);
    run_failures++;
    if (errors_logged < 20) begin
      $display("ERROR %s: %s", run_name, message);
      errors_logged++;
    end
  endtask

  // Symbol j of a block: x, z and z' of step j / 3, then the tail words
  function automatic void unpack_symbol(input int index, output int llr, output int residual);
    logic [31:0] word;
    int          field;
    if (index < DATA_SYMBOLS) begin
      word     = captured[index / 3];
      field    = index % 3;
      llr      = int'($signed(word[6 * field +: 6]));
      residual = int'($signed(word[18 + 4 * field +: 4]));
    end else begin
      word     = captured[STEPS + index - DATA_SYMBOLS];
      llr      = int'($signed(word[5:0]));
      residual = int'($signed(word[9:6]));
    end
  endfunction

  function automatic int sign_errors_against(input int block);
    int llr;
    int residual;
    int errors;
    errors = 0;
    for (int index = 0; index < BLOCK_SYMBOLS; index++) begin
      unpack_symbol(index, llr, residual);
      if ((llr < 0) != block_bits[block][index]) begin
        errors++;
      end
    end
    return errors;
  endfunction

  task automatic report_segment(input string label, input int first, input int count, input int block);
    int  llr;
    int  residual;
    int  errors;
    int  saturated;
    real magnitude_sum;
    real residual_sum;
    errors        = 0;
    saturated     = 0;
    magnitude_sum = 0.0;
    residual_sum  = 0.0;
    for (int index = first; index < first + count; index++) begin
      unpack_symbol(index, llr, residual);
      if ((llr < 0) != block_bits[block][index]) begin
        errors++;
      end
      if (llr == 31 || llr == -31) begin
        saturated++;
      end
      magnitude_sum = magnitude_sum + real'(llr < 0 ? -llr : llr);
      residual_sum  = residual_sum + real'(residual < 0 ? -residual : residual);
    end
    $display("    %s: %0d symbols, sign errors %0d, mean |x| %.2f, saturated %0d, mean |r| %.2f",
             label, count, errors, magnitude_sum / count, saturated, residual_sum / count);
  endtask

  // Without noise and with the carrier next to zero phase of the NCO table,
  // every sample despreads to +-10, so SI is exactly +-140 M. The Costas loop
  // dithers the NCO between the two table entries either side of zero phase,
  // which leaves SQ a few counts from zero, so r is only held to +-1.
  function automatic int clean_llr(input bit value);
    int sum;
    int shifted;
    sum     = (value ? -140 : 140) * periods_per_symbol;
    shifted = sum >>> sym_shift;
    if (shifted > 31) begin
      return 31;
    end else if (shifted < -31) begin
      return -31;
    end
    return shifted;
  endfunction

  task automatic check_clean_words(input int block);
    int llr;
    int residual;
    int expected;
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < BLOCK_SYMBOLS; index++) begin
      unpack_symbol(index, llr, residual);
      expected = clean_llr(block_bits[block][index]);
      if (llr != expected || residual > 1 || residual < -1) begin
        if (mismatches < 4) begin
          report_error($sformatf("block %0d symbol %0d: x %0d r %0d, expected x %0d and |r| at most 1",
                                 block, index, llr, residual, expected));
        end
        mismatches++;
      end
    end
    $display("    clean words: %0d of %0d symbols differ from x = %0d or %0d", mismatches, BLOCK_SYMBOLS,
             clean_llr(1'b0), clean_llr(1'b1));
    if (mismatches != 0) begin
      report_error($sformatf("block %0d has %0d symbols unlike the clean reference", block, mismatches));
    end
  endtask

  task automatic check_block();
    int  block;
    int  errors;
    int  best_errors;
    int  llr;
    int  residual;
    int  magnitude;
    int  magnitude_min;
    int  magnitude_max;
    int  residual_max;
    int  saturated;
    real magnitude_sum;
    real residual_sum;
    real magnitude_mean;
    int  step_offset;

    // The stored block is matched against every block not yet seen.
    block       = -1;
    best_errors = BLOCK_SYMBOLS + 1;
    for (int candidate = next_block; candidate < block_count; candidate++) begin
      errors = sign_errors_against(candidate);
      if (errors < best_errors) begin
        best_errors = errors;
        block       = candidate;
      end
    end
    if (block < 0) begin
      report_error("block stored after the last transmitted block");
      return;
    end
    if (blocks_seen == 0) begin
      first_block = block;
    end else if (block != next_block) begin
      report_error($sformatf("block %0d stored, expected block %0d", block, next_block));
    end
    next_block = block + 1;

    if (capture_next != STEPS + TAIL_WORDS) begin
      report_error($sformatf("block %0d has %0d words", block, capture_next));
    end
    for (int step = 0; step < STEPS; step++) begin
      if (captured[step][31:30] != 2'b00) begin
        report_error($sformatf("step word %0d has bits 31:30 set", step));
      end
    end
    for (int tail = 0; tail < TAIL_WORDS; tail++) begin
      if (captured[STEPS + tail][31:10] != '0) begin
        report_error($sformatf("tail word %0d has bits 31:10 set", tail));
      end
    end

    saturated     = 0;
    magnitude_sum = 0.0;
    residual_sum  = 0.0;
    residual_max  = 0;
    magnitude_min = 99;
    magnitude_max = 0;
    for (int index = 0; index < BLOCK_SYMBOLS; index++) begin
      unpack_symbol(index, llr, residual);
      magnitude = llr < 0 ? -llr : llr;
      if (magnitude == 31) begin
        saturated++;
      end
      magnitude_sum = magnitude_sum + real'(magnitude);
      residual_sum  = residual_sum + real'(residual < 0 ? -residual : residual);
      residual_max  = (residual < 0 ? -residual : residual) > residual_max ? (residual < 0 ? -residual : residual) : residual_max;
      magnitude_min = magnitude < magnitude_min ? magnitude : magnitude_min;
      magnitude_max = magnitude > magnitude_max ? magnitude : magnitude_max;
    end
    magnitude_mean = magnitude_sum / BLOCK_SYMBOLS;

    $display("  block %0d: inverted %0d exponent %0d sign errors %0d mean |x| %.2f range %0d..%0d saturated %0d mean |r| %.2f max |r| %0d",
             block, blk_inverted, blk_exponent, best_errors, magnitude_mean, magnitude_min, magnitude_max,
             saturated, residual_sum / BLOCK_SYMBOLS, residual_max);

    step_offset = impairment_symbol - block_first_symbol(block);
    if ((impairment == IMPAIR_PHASE || impairment == IMPAIR_AMPLITUDE) && step_offset > 64 && step_offset < BLOCK_SYMBOLS) begin
      report_segment("before the step    ", 0, step_offset, block);
      report_segment("first 32 after it  ", step_offset, 32, block);
      report_segment("rest after the step", step_offset + 32, BLOCK_SYMBOLS - step_offset - 32, block);
    end

    if (best_errors != 0) begin
      report_error($sformatf("block %0d has %0d sign errors", block, best_errors));
    end
    if (exact_words) begin
      check_clean_words(block);
    end
    if (int'(blk_exponent) != expect_exponent[block]) begin
      report_error($sformatf("block %0d exponent %0d, expected %0d", block, blk_exponent, expect_exponent[block]));
    end
    if (expect_inverted >= 0 && int'(blk_inverted) != expect_inverted) begin
      report_error($sformatf("block %0d inversion %0d, expected %0d", block, blk_inverted, expect_inverted));
    end
    if (!(impairment == IMPAIR_AMPLITUDE && step_offset > 0 && step_offset < BLOCK_SYMBOLS)) begin
      if (magnitude_mean < real'(magnitude_low) || magnitude_mean > real'(magnitude_high)) begin
        report_error($sformatf("block %0d mean |x| %.2f outside %0d..%0d", block, magnitude_mean,
                               magnitude_low, magnitude_high));
      end
    end
    if (magnitude_spread >= 0 && magnitude_max - magnitude_min > magnitude_spread) begin
      report_error($sformatf("block %0d |x| spread %0d..%0d", block, magnitude_min, magnitude_max));
    end
    if (residual_limit >= 0 && residual_max > residual_limit) begin
      report_error($sformatf("block %0d max |r| %0d above %0d", block, residual_max, residual_limit));
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (blk_start) begin
        starts_seen++;
        if (capturing) begin
          report_error("block start inside a block");
        end
        capturing    = 1'b1;
        capture_next = 0;
        if (start_cycle < 0) begin
          start_cycle = cycle;
        end
      end
      if (wr_valid && !receiving) begin
        report_error("word written while no block is received");
      end
      if (wr_valid) begin
        if (!capturing) begin
          report_error("word outside a block");
        end else if (int'(wr_addr) != capture_next || capture_next >= STEPS + TAIL_WORDS) begin
          report_error($sformatf("word address %0d, expected %0d", wr_addr, capture_next));
        end else begin
          captured[capture_next] = wr_data;
          capture_next++;
        end
      end
      if (blk_done) begin
        if (!capturing) begin
          report_error("block done outside a block");
        end else begin
          check_block();
          blocks_seen++;
        end
        capturing = 1'b0;
      end
      if (blk_abort) begin
        aborts_seen++;
        capturing = 1'b0;
      end
      if (code_lock && lock_cycle < 0) begin
        lock_cycle = cycle;
      end
      if (lock_cycle >= 0 && !code_lock && fe_state != 2'd0) begin
        lock_dropped = 1'b1;
      end
      if (sts_code_lock !== code_lock_previous || sts_carrier_lock !== carrier_lock_previous) begin
        report_error("status ports differ from the registered lock flags");
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Run sequence
  // ----------------------------------------------------------------------------

  task automatic reset_dut();
    rx_en = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_core);
  endtask

  task automatic finish_run();
    if (run_failures == 0) begin
      $display("  PASS %s", run_name);
    end else begin
      $display("  FAIL %s (%0d errors)", run_name, run_failures);
    end
    failures = failures + run_failures;
  endtask

  task automatic run_reception();
    longint rx_cycle;
    longint period_cycles;
    run_failures  = 0;
    errors_logged = 0;
    blocks_seen   = 0;
    first_block   = -1;
    next_block    = 0;
    aborts_seen   = 0;
    starts_seen   = 0;
    capturing     = 1'b0;
    lock_cycle    = -1;
    start_cycle   = -1;
    lock_dropped  = 1'b0;
    sym_periods   = 4'(periods_per_symbol - 1);

    $display("RUN %s: %.0f Hz, %.1f degrees, amplitude %.0f, sigma %.0f, code delay %0d samples, code rate %.0f ppm, valid mode %0d, M %0d, symbol offset %0d",
             run_name, frequency_hz, phase_degrees, amplitude, sigma, code_delay, code_ppm, valid_mode, periods_per_symbol,
             symbol_offset);
    build_symbols();
    reset_dut();
    rx_en    = 1'b1;
    rx_cycle = cycle;
    transmit();
    repeat (200) @(negedge clk_core);

    if (blocks_seen == 0) begin
      report_error("no block stored");
    end else begin
      if (first_block > latest_first_block) begin
        report_error($sformatf("first stored block is %0d", first_block));
      end
      if (next_block != block_count) begin
        report_error($sformatf("last stored block is %0d of %0d", next_block - 1, block_count));
      end
    end
    if (starts_seen != blocks_seen + aborts_seen) begin
      report_error($sformatf("%0d block starts for %0d blocks and %0d aborts", starts_seen, blocks_seen, aborts_seen));
    end
    if (aborts_seen != expect_aborts) begin
      report_error($sformatf("%0d blocks aborted, expected %0d", aborts_seen, expect_aborts));
    end

    period_cycles = 4 * PERIOD_SAMPLES;
    if (lock_cycle < 0) begin
      report_error("code lock never declared");
    end else begin
      $display("  code lock after %0d cycles (%0d code periods), first block start after %0d cycles",
               lock_cycle - rx_cycle, (lock_cycle - rx_cycle) / period_cycles, start_cycle - rx_cycle);
      if (lock_cycle - rx_cycle > 300 * period_cycles) begin
        report_error("acquisition took more than 300 code periods");
      end
    end
    if (lock_dropped && !allow_lock_loss) begin
      report_error("code lock dropped after it was declared");
    end
    if (!lock_dropped && allow_lock_loss) begin
      report_error("code lock held through the loss of signal");
    end
    if (!code_lock || !carrier_lock) begin
      report_error("code and carrier lock not both held at the end");
    end
    check_tracking_words();
    finish_run();
  endtask

  // The loops must end near the transmitted offsets, and the prompt must be
  // mostly in phase.
  task automatic check_tracking_words();
    longint expected_carrier;
    longint carrier_error;
    longint code_error;
    int     prompt_in_phase;
    int     prompt_quadrature;
    expected_carrier  = longint'(frequency_hz / SAMPLE_RATE * 4294967296.0);
    carrier_error     = longint'($signed(carr_track)) - expected_carrier;
    code_error        = longint'(code_track) - 64'h8000_0000;
    prompt_in_phase   = int'($signed(prompt_i));
    prompt_quadrature = int'($signed(prompt_q));
    prompt_in_phase   = prompt_in_phase < 0 ? -prompt_in_phase : prompt_in_phase;
    prompt_quadrature = prompt_quadrature < 0 ? -prompt_quadrature : prompt_quadrature;
    if (carrier_error > 2000000 || carrier_error < -2000000) begin
      report_error($sformatf("carrier word 0x%08x, expected about 0x%08x", carr_track, 32'(expected_carrier)));
    end
    if (code_error > 1048576 || code_error < -1048576) begin
      report_error($sformatf("code word 0x%08x far from the nominal rate", code_track));
    end
    if (impairment != IMPAIR_AMPLITUDE && (prompt_in_phase < 60 || prompt_in_phase > 250)) begin
      report_error($sformatf("prompt I %0d outside 60..250", prompt_in_phase));
    end
  endtask

  task automatic set_defaults();
    frequency_hz       = 0.0;
    phase_degrees      = 0.0;
    amplitude          = 40.0;
    sigma              = 25.0;
    code_delay         = 0;
    code_ppm           = 0.0;
    band_limited       = 1'b0;
    valid_mode         = VALID_EVERY_FOURTH;
    periods_per_symbol = 1;
    symbol_offset      = 0;
    preamble_symbols   = MAX_PREAMBLE;
    exact_words        = 1'b0;
    block_count        = 2;
    impairment         = IMPAIR_NONE;
    impairment_symbol  = 0;
    impairment_length  = 0;
    restart_symbol     = -1;
    latest_first_block = 0;
    expect_aborts      = 0;
    allow_lock_loss    = 1'b0;
    expect_inverted    = -1;
    expect_exponent    = '{3, 3};
    magnitude_low      = 10;
    magnitude_high     = 26;
    magnitude_spread   = -1;
    residual_limit     = -1;
    agc_en             = 1'b0;
    acq_bins           = 5'd0;
    sym_shift          = 5'd3;
    marker_thresh      = 6'd30;
  endtask

  // ----------------------------------------------------------------------------
  // Search on noise
  // ----------------------------------------------------------------------------

  // With no signal the search must step through bins 0, +1, -1, +2, -2 and
  // never lock.
  task automatic run_search_noise();
    int  bins_seen [5];
    int  bin;
    bit  stray_lock;
    run_name      = "search_noise";
    run_failures  = 0;
    errors_logged = 0;
    stray_lock    = 1'b0;
    bins_seen     = '{0, 0, 0, 0, 0};
    sigma         = 30.0;
    acq_bins      = 5'd2;
    $display("RUN %s: noise only, sigma %.0f, two bins each side", run_name, sigma);
    reset_dut();
    rx_en = 1'b1;
    for (int tick = 0; tick < 64000; tick++) begin
      @(negedge clk_core);
      smp_valid = tick % 4 == 0;
      smp_i     = quantize(sigma * gaussian());
      smp_q     = quantize(sigma * gaussian());
      if (code_lock) begin
        stray_lock = 1'b1;
      end
      if (fe_state == 2'd1) begin
        bin = -1;
        for (int index = 0; index < 5; index++) begin
          if (carr_track == 32'((index + 1) / 2) * acq_step * ((index % 2 == 0) ? 1 : -1)) begin
            bin = index;
          end
        end
        if (bin < 0) begin
          report_error($sformatf("carrier word 0x%08x is not a search bin", carr_track));
        end else begin
          bins_seen[bin]++;
        end
      end
    end
    smp_valid = 1'b0;
    $display("  cycles in bins 0, +1, -1, +2, -2: %0d %0d %0d %0d %0d",
             bins_seen[0], bins_seen[1], bins_seen[2], bins_seen[3], bins_seen[4]);
    for (int index = 0; index < 5; index++) begin
      if (bins_seen[index] == 0) begin
        report_error($sformatf("bin %0d never searched", index));
      end
    end
    if (stray_lock) begin
      report_error("code lock declared on noise");
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  initial begin
    failures = 0;
    build_code();

    set_defaults();
    run_name      = "offset_plus";
    frequency_hz  = 20000.0;
    phase_degrees = 30.0;
    code_delay    = 5;
    run_reception();

    set_defaults();
    run_name      = "offset_minus_jitter";
    frequency_hz  = -20000.0;
    phase_degrees = 250.0;
    sigma         = 30.0;
    code_delay    = 11;
    valid_mode    = VALID_JITTER;
    run_reception();

    set_defaults();
    run_name      = "burst_valid";
    frequency_hz  = 7000.0;
    phase_degrees = 120.0;
    code_delay    = 2;
    valid_mode    = VALID_BURST;
    run_reception();

    // The code drifts by about 1.8 samples during the run, so the DLL has to
    // move the code across two sample boundaries.
    set_defaults();
    run_name      = "code_drift";
    frequency_hz  = 20000.0;
    phase_degrees = 80.0;
    code_delay    = 7;
    code_ppm      = 20.0;
    run_reception();

    set_defaults();
    run_name        = "upright";
    phase_degrees   = 10.0;
    code_delay      = 8;
    expect_inverted = 0;
    run_reception();

    set_defaults();
    run_name        = "inverted";
    phase_degrees   = 190.0;
    code_delay      = 13;
    expect_inverted = 1;
    run_reception();

    set_defaults();
    run_name         = "noise_free";
    frequency_hz     = 3000.0;
    phase_degrees    = 75.0;
    sigma            = 0.0;
    code_delay       = 4;
    magnitude_spread = 3;
    residual_limit   = 2;
    run_reception();

    set_defaults();
    run_name          = "phase_step";
    frequency_hz      = 12000.0;
    phase_degrees     = 300.0;
    code_delay        = 9;
    impairment        = IMPAIR_PHASE;
    impairment_symbol = block_first_symbol(0) + 1500;
    run_reception();

    set_defaults();
    run_name          = "amplitude_step";
    frequency_hz      = -9000.0;
    phase_degrees     = 45.0;
    code_delay        = 1;
    impairment        = IMPAIR_AMPLITUDE;
    impairment_symbol = block_first_symbol(0) + 1500;
    expect_exponent   = '{3, 4};
    agc_en            = 1'b1;
    run_reception();

    // A write to the code registers in the middle of block 0 restarts the
    // code and the search, which abandons the block.
    set_defaults();
    run_name           = "code_restart";
    frequency_hz       = -17000.0;
    phase_degrees      = 330.0;
    code_delay         = 12;
    restart_symbol     = block_first_symbol(0) + 700;
    latest_first_block = 1;
    expect_aborts      = 1;
    allow_lock_loss    = 1'b1;
    run_reception();

    set_defaults();
    run_name           = "dropout";
    frequency_hz       = 15000.0;
    phase_degrees      = 200.0;
    code_delay         = 6;
    impairment         = IMPAIR_DROPOUT;
    impairment_symbol  = block_first_symbol(0) + 1000;
    impairment_length  = 300;
    latest_first_block = 1;
    expect_aborts      = 1;
    allow_lock_loss    = 1'b1;
    run_reception();

    // Delays of 3 and 17 samples give the same code phase one code period
    // apart, so the two runs start tracking at opposite symbol phases. The
    // boundary search must put both on the right phase before block 0.
    for (int delay = 3; delay <= 17; delay += 14) begin
      set_defaults();
      run_name           = $sformatf("two_periods_delay%0d", delay);
      frequency_hz       = -4000.0;
      phase_degrees      = 140.0;
      code_delay         = delay;
      periods_per_symbol = 2;
      sym_shift          = 5'd4;
      expect_exponent    = '{4, 4};
      run_reception();
    end

    // Sixteen periods per symbol, with the transmitter's symbols starting at
    // several offsets from its code. The receiver's first tracked dump lands
    // at an arbitrary period of a symbol, and every stored LLR must still
    // equal the clean value. At 120 symbols the preamble covers acquisition,
    // the boundary search and the marker.
    foreach (sixteen_offsets[entry]) begin
      set_defaults();
      run_name           = $sformatf("sixteen_periods_offset%0d", sixteen_offsets[entry]);
      periods_per_symbol = 16;
      symbol_offset      = sixteen_offsets[entry];
      preamble_symbols   = 120;
      block_count        = 1;
      sigma              = 0.0;
      phase_degrees      = 2.8624;
      code_delay         = 6;
      sym_shift          = 5'd7;
      expect_exponent    = '{7, 7};
      expect_inverted    = 0;
      exact_words        = 1'b1;
      run_reception();
    end

    set_defaults();
    run_search_noise();

    if (failures == 0) begin
      $display("FRONTEND PASS");
      $finish;
    end else begin
      $fatal(1, "FRONTEND FAIL (%0d errors)", failures);
    end
  end

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  initial begin
    #(PERIOD_NS * 24.0e6);
    $fatal(1, "FRONTEND FAIL (watchdog)");
  end

endmodule
