// ----------------------------------------------------------------------------
// tcr_transmitter.sv  Spread-spectrum uplink sample source for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tcr_transmitter
  import tcr_bench_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] cycle,
  output logic        smp_valid,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q
);

  localparam real TWO_PI = 6.283185307179586;

  // ==========================================================================
  // Settings
  // ==========================================================================

  real         amplitude        = 40.0;
  real         noise_sigma      = 16.0;
  logic [31:0] carrier_freq     = 32'h0;
  logic [31:0] carrier_phase    = 32'h0;
  logic [31:0] code_freq        = 32'h8000_0000;
  int          degree           = 3;
  logic [9:0]  taps_first       = 10'h005;
  logic [9:0]  taps_second      = 10'h003;
  logic [9:0]  init_first       = 10'h001;
  logic [9:0]  init_second      = 10'h001;
  int          symbol_periods   = 1;
  int          sample_interval  = 4;
  int          interval_jitter  = 0;
  logic [31:0] marker           = 32'h1ACF_FC1D;
  int          marker_threshold = 30;
  logic [3:0]  idle_pattern     = 4'b0000;
  logic [3:0]  idle_middle      = 4'b0000;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum int {SYMBOL_IDLE, SYMBOL_MARKER, SYMBOL_BODY} symbol_kind_t;

  tcr_random    random_source       = new(32'h2545_F491);
  logic         running             = 1'b0;
  logic [31:0]  carrier_accumulator = 32'h0;
  logic [31:0]  code_accumulator    = 32'h0;
  logic [9:0]   register_first      = 10'h001;
  logic [9:0]   register_second     = 10'h001;
  int           chip_index          = 0;
  int           period_index        = 0;
  int           countdown           = 1;
  logic         symbol_bit          = 1'b0;
  int           symbol_tag          = -1;
  symbol_kind_t symbol_kind         = SYMBOL_IDLE;
  logic [31:0]  history             = 32'h0;
  int           history_length      = 0;
  longint       symbols_sent        = 0;
  longint       samples_sent        = 0;
  int           false_markers       = 0;
  int           samples_left        = 0;
  longint       periods_sent        = 0;
  int           idle_position       = 0;
  logic         middle_inverted     = 1'b0;

  // Start cycles of the last 64 code periods
  longint       period_start [64];

  logic         queue_bit  [$];
  int           queue_tag  [$];
  symbol_kind_t queue_kind [$];

  // Last sample cycle of each block
  longint       block_end_cycle [int];

  // ==========================================================================
  // Control
  // ==========================================================================

  function automatic void seed(input logic [31:0] value);
    random_source = new(value);
  endfunction

  function automatic void step_code();
    logic feedback_first;
    logic feedback_second;

    if (chip_index == (1 << degree) - 2) begin
      register_first  = init_first;
      register_second = init_second;
      chip_index      = 0;
      period_index    = period_index + 1;
      periods_sent    = periods_sent + 1;
      period_start[periods_sent % 64] = longint'(cycle);
    end else begin
      feedback_first  = ^(register_first & taps_first);
      feedback_second = ^(register_second & taps_second);
      register_first  = (register_first >> 1) | (10'(feedback_first) << (degree - 1));
      register_second = (register_second >> 1) | (10'(feedback_second) << (degree - 1));
      chip_index      = chip_index + 1;
    end
  endfunction

  // Start at a code offset in half chips
  function automatic void start(input int offset_half_chips);
    register_first   = init_first;
    register_second  = init_second;
    chip_index       = 0;
    period_index     = 0;
    code_accumulator = offset_half_chips[0] ? 32'h8000_0000 : 32'h0;
    for (int n = 0; n < offset_half_chips / 2; n++)
      step_code();
    period_index     = 0;
    symbol_bit       = 1'b0;
    symbol_tag       = -1;
    symbol_kind      = SYMBOL_IDLE;
    countdown        = 1;
    samples_left     = 0;
    running          = 1'b1;
  endfunction

  // A fixed number of samples, then silence
  function automatic void start_samples(input int count);
    start(0);
    samples_left = count;
  endfunction

  function automatic void stop();
    running = 1'b0;
  endfunction

  // Drop queued symbols
  function automatic void flush();
    queue_bit.delete();
    queue_tag.delete();
    queue_kind.delete();
  endfunction

  // Symbol boundary one period earlier
  function automatic void skip_period();
    period_index = period_index + 1;
  endfunction

  // Idle symbols repeat a 4-symbol pattern, sent from bit 3. A symbol whose
  // bit is set in middle has its middle code period inverted.
  function automatic void set_idle(input logic [3:0] pattern, input logic [3:0] middle);
    idle_pattern  = pattern;
    idle_middle   = middle;
    idle_position = 0;
  endfunction

  function automatic int queued();
    return queue_bit.size();
  endfunction

  // Symbols start in the periods congruent to anchor modulo symbol_periods
  function automatic void align_symbols(input longint anchor);
    longint phase;

    phase        = (periods_sent - anchor) % longint'(symbol_periods);
    period_index = int'(phase < 0 ? phase + longint'(symbol_periods) : phase);
  endfunction

  // Period whose first sample was sent nearest to a cycle
  function automatic longint period_near(input longint at_cycle);
    longint best;
    longint best_distance;
    longint distance;

    best          = periods_sent;
    best_distance = 64'h7FFF_FFFF_FFFF_FFFF;
    for (longint period = periods_sent; period > periods_sent - 63 && period > 0; period--) begin
      distance = period_start[period % 64] - at_cycle;
      if (distance < 0)
        distance = -distance;
      if (distance < best_distance) begin
        best          = period;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // Block frame
  function automatic void send_block(input int tag, input block_bits_t data, input logic [31:0] block_marker);
    block_bits_t parity;
    block_bits_t parity_interleaved;
    logic [11:0] tail;

    turbo_encode(data, parity, parity_interleaved, tail);

    for (int n = MARKER_BITS - 1; n >= 0; n--)
      push_symbol(block_marker[n], -1, SYMBOL_MARKER);
    for (int k = 0; k < BLOCK_BITS; k++) begin
      push_symbol(data[k], -1, SYMBOL_BODY);
      push_symbol(parity[k], -1, SYMBOL_BODY);
      push_symbol(parity_interleaved[k], -1, SYMBOL_BODY);
    end
    for (int n = 0; n < TAIL_SYMBOLS - 1; n++)
      push_symbol(tail[n], -1, SYMBOL_BODY);
    push_symbol(tail[TAIL_SYMBOLS - 1], tag, SYMBOL_BODY);
  endfunction

  // Marker-like window that must not start a block
  function automatic void send_pattern(input logic [31:0] pattern);
    for (int n = MARKER_BITS - 1; n >= 0; n--)
      push_symbol(pattern[n], -1, SYMBOL_MARKER);
  endfunction

  function automatic void send_idle(input int count);
    for (int n = 0; n < count; n++)
      push_symbol(1'b0, -1, SYMBOL_IDLE);
  endfunction

  function automatic void push_symbol(input logic value, input int tag, input symbol_kind_t kind);
    queue_bit.push_back(value);
    queue_tag.push_back(tag);
    queue_kind.push_back(kind);
  endfunction

  // ==========================================================================
  // Symbol sequence
  // ==========================================================================

  // A window that is not the real marker must stay below the threshold
  // either way, or the design could start a block there.
  function automatic void check_marker_window();
    int agree;

    history        = {history[30:0], symbol_bit};
    history_length = history_length + 1;
    if (history_length < MARKER_BITS || symbol_kind == SYMBOL_BODY)
      return;
    agree = MARKER_BITS - $countones(history ^ marker);
    if (symbol_kind == SYMBOL_MARKER && history == marker)
      return;
    if (agree >= marker_threshold || MARKER_BITS - agree >= marker_threshold)
      false_markers = false_markers + 1;
  endfunction

  function automatic void next_symbol();
    if (symbol_tag >= 0)
      block_end_cycle[symbol_tag] = longint'(cycle);
    if (queue_bit.size() > 0) begin
      symbol_bit      = queue_bit.pop_front();
      symbol_tag      = queue_tag.pop_front();
      symbol_kind     = queue_kind.pop_front();
      middle_inverted = 1'b0;
    end else begin
      symbol_bit      = idle_pattern[3 - idle_position % 4];
      symbol_tag      = -1;
      symbol_kind     = SYMBOL_IDLE;
      middle_inverted = idle_middle[3 - idle_position % 4];
      idle_position   = idle_position + 1;
    end
    symbols_sent = symbols_sent + 1;
    check_marker_window();
  endfunction

  // ==========================================================================
  // Samples
  // ==========================================================================

  function automatic logic [7:0] quantize(input real value);
    int level;

    level = int'(value);
    if (level > 127)
      level = 127;
    if (level < -128)
      level = -128;
    return 8'(level);
  endfunction

  function automatic void make_sample();
    real  sign;
    real  angle;
    logic chip;

    chip  = register_first[0] ^ register_second[0];
    if (middle_inverted && period_index == symbol_periods / 2)
      chip = !chip;
    sign  = (chip ^ symbol_bit) ? -1.0 : 1.0;
    angle = TWO_PI * real'(carrier_accumulator + carrier_phase) / 4294967296.0;
    smp_i = quantize(amplitude * sign * $cos(angle) + noise_sigma * random_source.gaussian());
    smp_q = quantize(amplitude * sign * $sin(angle) + noise_sigma * random_source.gaussian());
    samples_sent = samples_sent + 1;

    carrier_accumulator = carrier_accumulator + carrier_freq;
    if (33'(code_accumulator) + 33'(code_freq) > 33'hFFFF_FFFF) begin
      step_code();
      if (period_index >= symbol_periods) begin
        period_index = 0;
        next_symbol();
      end
    end
    code_accumulator = code_accumulator + code_freq;
  endfunction

  // Idle cycles carry random values, which the design must ignore.
  initial begin
    smp_valid = 1'b0;
    smp_i     = 8'h00;
    smp_q     = 8'h00;
  end

  always @(negedge clk) begin
    if (running && countdown <= 1) begin
      smp_valid = 1'b1;
      make_sample();
      if (samples_left > 0) begin
        samples_left = samples_left - 1;
        running      = (samples_left != 0);
      end
      countdown = sample_interval + random_source.range(-interval_jitter, interval_jitter);
      if (countdown < 1)
        countdown = 1;
    end else begin
      smp_valid = 1'b0;
      smp_i     = random_source.next()[7:0];
      smp_q     = random_source.next()[15:8];
      if (running)
        countdown = countdown - 1;
    end
  end

endmodule
