// ----------------------------------------------------------------------------
// acquisition_tracking.sv  Code search, Costas loop, DLL and lock
// ----------------------------------------------------------------------------

module acquisition_tracking #(
  parameter int NUM_CORR = 16
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rx_en,
  input  logic        acq_restart,
  input  logic        code_restart,
  input  logic [3:0]  code_degree,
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

  input  logic        dump_start,
  input  logic        bank_ready,
  input  logic [17:0] early_i,
  input  logic [17:0] early_q,
  input  logic [17:0] prompt_i,
  input  logic [17:0] prompt_q,
  input  logic [17:0] late_i,
  input  logic [17:0] late_q,
  output logic        dump_enable,
  output logic        scan_shift,

  input  logic        slewing,
  output logic        slew_start,
  output logic [10:0] slew_length,
  output logic        code_advance,

  output logic        track_dump,
  output logic        tracking,
  output logic [1:0]  fe_state,
  output logic        code_lock,
  output logic        carrier_lock,
  output logic [31:0] carr_track,
  output logic [31:0] code_track,
  output logic [15:0] prompt_out_i,
  output logic [15:0] prompt_out_q
);

  // ----------------------------------------------------------------------------
  // States and constants
  // ----------------------------------------------------------------------------

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_SEARCH = 2'd1;
  localparam logic [1:0] STATE_VERIFY = 2'd2;
  localparam logic [1:0] STATE_TRACK  = 2'd3;

  localparam int         INDEX_BITS   = $clog2(NUM_CORR);
  localparam logic [3:0] LOCK_COUNT   = 4'd8;
  localparam logic [1:0] LAST_VERIFY  = 2'd3;
  localparam logic [1:0] STEP_COUNT   = 2'd2;

  // The store entry of correlator c must reach the head of the store ring
  // when its energy leaves the pipeline, three cycles after the read.
  localparam logic [INDEX_BITS-1:0] SCAN_SLOT = INDEX_BITS'(NUM_CORR - 3);

  logic [1:0]  state;
  logic        search_init;
  logic        scan_state;
  logic        scan_flush;
  logic        verify_pass;
  logic        verify_fail;
  logic [1:0]  verify_count;

  logic [3:0]  degree;
  logic [11:0] two_length;
  logic [2:0]  energy_shift;

  // Scan
  logic                  scan_busy;
  logic                  scan_use;
  logic                  scan_wait;
  logic                  scanning;
  logic [INDEX_BITS-1:0] scan_index;
  logic                  scan_last_index;
  logic                  skip_pending;

  // Magnitude pipeline
  logic [17:0]           select_i;
  logic [17:0]           select_q;
  logic                  select_valid;
  logic [16:0]           absolute_i;
  logic [16:0]           absolute_q;
  logic                  absolute_valid;
  logic [INDEX_BITS-1:0] absolute_index;
  logic [17:0]           magnitude;
  logic                  magnitude_valid;
  logic [INDEX_BITS-1:0] magnitude_index;
  logic [17:0]           magnitude_scaled;
  logic [15:0]           energy;
  logic                  energy_valid;
  logic [INDEX_BITS-1:0] energy_index;

  // Dwell
  logic [3:0]            dwell_count;
  logic                  dwell_first;
  logic                  dwell_last;
  logic [INDEX_BITS-1:0] ring_phase;
  logic [15:0]           store [NUM_CORR];
  logic [16:0]           store_sum;
  logic [15:0]           store_new;
  logic                  candidate_valid;
  logic                  candidate_last;
  logic [15:0]           candidate_energy;
  logic [INDEX_BITS-1:0] candidate_index;
  logic [15:0]           best_energy;
  logic [INDEX_BITS-1:0] best_index;
  logic                  decide_pending;
  logic                  decide;
  logic                  detected;
  logic                  best_is_prompt;
  logic                  covered_all;
  logic [11:0]           covered;
  logic [11:0]           covered_next;
  logic                  bin_change;
  logic [4:0]            bin_count;
  logic                  bin_negative;
  logic                  bin_wrap;

  // Loops
  logic [7:0]            step;
  logic [17:0]           magnitude_early;
  logic [17:0]           magnitude_late;
  logic [17:0]           magnitude_prompt;
  logic                  early_ahead;
  logic                  late_ahead;
  logic                  early_above;
  logic                  late_above;
  logic [1:0]            early_count;
  logic [1:0]            late_count;
  logic [10:0]           margin_low;
  logic [10:0]           margin_high;
  logic                  sample_retard;
  logic [10:0]           dll_low;
  logic [18:0]           dll_difference;
  logic [15:0]           dll_error;
  logic [15:0]           costas_error;
  logic [4:0]            gain_shift;
  logic [31:0]           gain_product;
  logic [7:0]            gain_byte [4];
  logic [7:0]            integral_byte [4];
  logic [8:0]            integral_sum [4];
  logic                  integral_carry;
  logic [7:0]            offset_byte [4];
  logic [8:0]            offset_sum [4];
  logic                  offset_carry;
  logic [31:0]           bin_step;
  logic [7:0]            bin_byte [4];
  logic [8:0]            bin_sum [4];
  logic [3:0]            bin_carry;
  logic [3:0]            bin_carry_in;
  logic [31:0]           bin_next;
  logic [31:0]           costas_integral;
  logic [31:0]           carrier_offset;
  logic [31:0]           code_offset;
  logic [31:0]           carr_freq_held;
  logic [16:0]           carr_track_low;
  logic [16:0]           code_track_low;
  logic                  carr_track_carry;
  logic                  code_track_carry;

  // Lock detectors
  logic [3:0]            energy_high_count;
  logic [3:0]            energy_low_count;
  logic [3:0]            carrier_pass_count;
  logic [3:0]            carrier_fail_count;
  logic                  energy_high;
  logic                  carrier_pass;
  logic                  energy_high_next;
  logic                  carrier_pass_next;
  logic                  lock_lost;

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Shifts above 16 are taken as 16, which keeps a 16-bit error inside 32
  // bits.
  function automatic logic [31:0] gain32(input logic [15:0] value, input logic [4:0] shift);
    gain32 = {{16{value[15]}}, value} << (shift > 5'd16 ? 5'd16 : shift);
  endfunction

  // One's complement, one below the true value for negative inputs
  function automatic logic [16:0] magnitude17(input logic [17:0] value);
    magnitude17 = value[16:0] ^ {17{value[17]}};
  endfunction

  // ----------------------------------------------------------------------------
  // Code length
  // ----------------------------------------------------------------------------

  always_comb begin
    if (code_degree < 4'd3) begin
      degree = 4'd3;
    end else if (code_degree > 4'd10) begin
      degree = 4'd10;
    end else begin
      degree = code_degree;
    end
  end

  // Energies are divided by 2^(n-3), roughly L / 7, so that one threshold
  // means about the same signal level at every code length.
  assign two_length   = 12'((13'd2 << degree) - 13'd2);
  assign energy_shift = 3'(degree - 4'd3);

  // ----------------------------------------------------------------------------
  // State machine
  // ----------------------------------------------------------------------------

  // A detection is verified by a second dwell with the code slewed to it.
  // With the dump epoch now on the detected phase, the prompt correlator
  // integrates whole symbols and must hold the largest energy of the bank.
  // A neighbour that wins is slewed to and verified in turn.
  assign scan_state  = state == STATE_SEARCH || state == STATE_VERIFY;
  assign verify_pass = state == STATE_VERIFY && decide && detected && best_is_prompt;
  assign verify_fail = state == STATE_VERIFY && decide && (!detected || (!verify_pass && verify_count == LAST_VERIFY));
  assign search_init = (state == STATE_IDLE && rx_en) || acq_restart || code_restart || lock_lost || verify_fail;
  assign scan_flush  = !scan_state || search_init;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (!rx_en) begin
      state <= STATE_IDLE;
    end else if (search_init) begin
      state <= STATE_SEARCH;
    end else if (state == STATE_SEARCH && decide && detected) begin
      state <= STATE_VERIFY;
    end else if (verify_pass) begin
      state <= STATE_TRACK;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      verify_count <= '0;
    end else if (state != STATE_VERIFY) begin
      verify_count <= '0;
    end else if (decide) begin
      verify_count <= verify_count + 2'd1;
    end
  end

  assign fe_state = state;
  assign tracking = state == STATE_TRACK;

  // Only dumps whose epoch entered the bank while tracking reach the loops
  // and the symbols.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      track_dump <= 1'b0;
    end else begin
      track_dump <= dump_start && state == STATE_TRACK && rx_en;
    end
  end

  // ----------------------------------------------------------------------------
  // Scan of the bank
  // ----------------------------------------------------------------------------

  // A dump taken during a slew, or the first one after it, mixes two code
  // phases, so it is not scanned.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      skip_pending <= 1'b1;
    end else if (search_init || slew_start || slewing) begin
      skip_pending <= 1'b1;
    end else if (scan_state && decide) begin
      skip_pending <= 1'b1;
    end else if (dump_start) begin
      skip_pending <= 1'b0;
    end
  end

  assign scan_last_index = scan_index == INDEX_BITS'(NUM_CORR - 1);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy  <= 1'b0;
      scan_use   <= 1'b0;
      scan_wait  <= 1'b0;
      scanning   <= 1'b0;
      scan_index <= '0;
    end else if (scan_flush) begin
      scan_busy  <= 1'b0;
      scan_use   <= 1'b0;
      scan_wait  <= 1'b0;
      scanning   <= 1'b0;
      scan_index <= '0;
    end else if (dump_start) begin
      scan_busy  <= 1'b1;
      scan_use   <= !skip_pending && !slewing && !slew_start;
    end else if (bank_ready && scan_busy && !scan_use) begin
      scan_busy  <= 1'b0;
    end else if (bank_ready && scan_busy) begin
      scan_wait  <= 1'b1;
    end else if (scan_wait && ring_phase == SCAN_SLOT) begin
      scan_wait  <= 1'b0;
      scanning   <= 1'b1;
      scan_index <= '0;
    end else if (scanning && scan_last_index) begin
      scanning   <= 1'b0;
      scan_busy  <= 1'b0;
    end else if (scanning) begin
      scan_index <= scan_index + 1'b1;
    end
  end

  // Dumps are not loaded while the bank waits for or is under a scan, because
  // the scan shifts them along the bank.
  assign dump_enable = !scan_state || !scan_busy;
  assign scan_shift  = scanning && !scan_last_index;

  // ----------------------------------------------------------------------------
  // Magnitude pipeline
  // ----------------------------------------------------------------------------

  // One unit serves the scan (bank head, which is correlator 0 after each
  // shift) and the tracking steps (early, late, prompt).
  always_comb begin
    if (step[1]) begin
      select_i = late_i;
      select_q = late_q;
    end else if (step[2]) begin
      select_i = prompt_i;
      select_q = prompt_q;
    end else begin
      select_i = early_i;
      select_q = early_q;
    end
  end

  assign select_valid     = scanning || step[0] || step[1] || step[2];
  assign magnitude_scaled = magnitude >> energy_shift;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid  <= 1'b0;
      absolute_index  <= '0;
      absolute_i      <= '0;
      absolute_q      <= '0;
      magnitude_valid <= 1'b0;
      magnitude_index <= '0;
      magnitude       <= '0;
      energy_valid    <= 1'b0;
      energy_index    <= '0;
      energy          <= '0;
    end else begin
      absolute_valid  <= scanning && !scan_flush;
      absolute_index  <= scan_index;
      magnitude_valid <= absolute_valid && !scan_flush;
      magnitude_index <= absolute_index;
      energy_valid    <= magnitude_valid && !scan_flush;
      energy_index    <= magnitude_index;

      if (select_valid) begin
        absolute_i <= magnitude17(select_i);
        absolute_q <= magnitude17(select_q);
      end

      // max + min / 2, within 12 percent of the true magnitude
      if (absolute_i > absolute_q) begin
        magnitude <= {1'b0, absolute_i} + {2'b0, absolute_q[16:1]};
      end else begin
        magnitude <= {1'b0, absolute_q} + {2'b0, absolute_i[16:1]};
      end

      if (magnitude_scaled[17:16] != '0) begin
        energy <= 16'hFFFF;
      end else begin
        energy <= magnitude_scaled[15:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Dwell energies
  // ----------------------------------------------------------------------------

  assign dwell_first = dwell_count == 4'd0;
  assign dwell_last  = dwell_count == acq_dwell;
  assign store_sum   = {1'b0, store[0]} + {1'b0, energy};

  always_comb begin
    if (dwell_first) begin
      store_new = energy;
    end else if (store_sum[16]) begin
      store_new = 16'hFFFF;
    end else begin
      store_new = store_sum[15:0];
    end
  end

  // The store turns by one entry every cycle, and ring_phase names the entry
  // at its head. Because nothing holds, the entries need no enable.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ring_phase <= '0;
    end else if (ring_phase == INDEX_BITS'(NUM_CORR - 1)) begin
      ring_phase <= '0;
    end else begin
      ring_phase <= ring_phase + 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < NUM_CORR; index++) begin
        store[index] <= '0;
      end
    end else begin
      for (int index = 0; index < NUM_CORR - 1; index++) begin
        store[index] <= store[index + 1];
      end
      if (energy_valid) begin
        store[NUM_CORR - 1] <= store_new;
      end else begin
        store[NUM_CORR - 1] <= store[0];
      end
    end
  end

  // The dwell sums are compared with the best one a cycle after they are
  // written into the store.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_last   <= 1'b0;
      candidate_energy <= '0;
      candidate_index  <= '0;
    end else begin
      candidate_valid  <= energy_valid && dwell_last && !scan_flush;
      candidate_last   <= energy_index == INDEX_BITS'(NUM_CORR - 1);
      candidate_energy <= store_new;
      candidate_index  <= energy_index;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      best_energy    <= '0;
      best_index     <= '0;
      dwell_count    <= '0;
      decide_pending <= 1'b0;
    end else if (scan_flush) begin
      best_energy    <= '0;
      best_index     <= '0;
      dwell_count    <= '0;
      decide_pending <= 1'b0;
    end else begin
      decide_pending <= candidate_valid && candidate_last;

      if (candidate_valid) begin
        if (candidate_index == '0 || candidate_energy > best_energy) begin
          best_energy <= candidate_energy;
          best_index  <= candidate_index;
        end
      end

      if (energy_valid && energy_index == INDEX_BITS'(NUM_CORR - 1)) begin
        if (dwell_last) begin
          dwell_count <= '0;
        end else begin
          dwell_count <= dwell_count + 4'd1;
        end
      end
    end
  end

  // The outcome of a dwell is registered before the state machine acts on it.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      decide         <= 1'b0;
      detected       <= 1'b0;
      best_is_prompt <= 1'b0;
      covered_all    <= 1'b0;
    end else begin
      decide         <= decide_pending && !scan_flush;
      detected       <= best_energy >= acq_thresh;
      best_is_prompt <= best_index == INDEX_BITS'(1);
      covered_all    <= covered_next >= two_length;
    end
  end

  // ----------------------------------------------------------------------------
  // Slew and frequency bins
  // ----------------------------------------------------------------------------

  assign covered_next = covered + 12'(NUM_CORR);
  assign bin_change   = state == STATE_SEARCH && decide && !detected && !search_init && covered_all;
  assign bin_wrap     = bin_count >= acq_bins && (bin_negative || acq_bins == '0);

  // A detection on tap 0 needs the code advanced by half a chip, which is
  // done as a delay of one half chip short of the code period.
  always_comb begin
    slew_start  = 1'b0;
    slew_length = 11'(NUM_CORR);
    if (sample_retard) begin
      slew_start  = 1'b1;
      slew_length = 11'd1;
    end else if (scan_state && decide && !search_init && !verify_pass) begin
      if (detected) begin
        slew_start = 1'b1;
        if (best_index == '0) begin
          slew_length = 11'(two_length - 12'd1);
        end else begin
          slew_length = 11'(best_index - 1'b1);
        end
      end else if (!covered_all) begin
        slew_start = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      covered      <= '0;
      bin_count    <= '0;
      bin_negative <= 1'b0;
    end else if (search_init || state == STATE_IDLE) begin
      covered      <= '0;
      bin_count    <= '0;
      bin_negative <= 1'b0;
    end else if (bin_change) begin
      covered <= '0;
      if (bin_wrap) begin
        bin_count    <= '0;
        bin_negative <= 1'b0;
      end else if (bin_negative || bin_count == '0) begin
        bin_count    <= bin_count + 5'd1;
        bin_negative <= 1'b0;
      end else begin
        bin_negative <= 1'b1;
      end
    end else if (state == STATE_SEARCH && decide && !detected) begin
      covered <= covered_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Tracking steps
  // ----------------------------------------------------------------------------

  // step[k] is high k cycles after the dumps of early, prompt and late were
  // loaded. Early, late and prompt enter the magnitude pipeline in steps 0
  // to 2. Every wide sum below is split into slices of at most 11 bits, one
  // per step, so the last results (sample step, carrier offset) land in
  // step 7.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:0], track_dump};
    end
  end

  // Costas error and gain products. The KI product is loaded in step 1, and
  // each byte is replaced by its KP byte as the integrator takes it.
  assign gain_shift   = step[1] ? costas_ki : costas_kp;
  assign gain_product = gain32(costas_error, gain_shift);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      costas_error <= '0;
      for (int part = 0; part < 4; part++) begin
        gain_byte[part] <= '0;
      end
    end else begin
      if (step[0]) begin
        costas_error <= saturate16(19'($signed(prompt_q ^ {18{prompt_i[17]}})));
      end

      for (int part = 0; part < 4; part++) begin
        if (step[1] || step[2 + part]) begin
          gain_byte[part] <= gain_product[8 * part +: 8];
        end
      end
    end
  end

  // Magnitudes and DLL error, E - L in two slices
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_early  <= '0;
      magnitude_late   <= '0;
      magnitude_prompt <= '0;
      dll_low          <= '0;
      dll_difference   <= '0;
    end else begin
      if (step[2]) begin
        magnitude_early <= magnitude;
      end

      if (step[3]) begin
        magnitude_late <= magnitude;
        dll_low        <= {1'b0, magnitude_early[9:0]} - {1'b0, magnitude[9:0]};
      end

      if (step[4]) begin
        magnitude_prompt <= magnitude;
        dll_difference   <= {9'({1'b0, magnitude_early[17:10]} - {1'b0, magnitude_late[17:10]} - {8'd0, dll_low[10]}),
                             dll_low[9:0]};
      end
    end
  end

  assign dll_error = saturate16(dll_difference);

  // ----------------------------------------------------------------------------
  // Sample steps
  // ----------------------------------------------------------------------------

  // The local code can only sit on whole samples. When the received code has
  // moved by a sample, early or late exceeds prompt, and the DLL alone would
  // take hundreds of periods to carry the code NCO across the sample. When
  // the larger of early and late exceeds 5/4 of prompt in two periods in a
  // row, the code is moved by one sample towards it at once: late by holding
  // it for a sample, early by one extra NCO step in a cycle without a sample.
  assign early_above   = {1'b0, magnitude_early[17:8]} > margin_high
                         || ({1'b0, magnitude_early[17:8]} == margin_high && {magnitude_early[7:0], 2'b00} > margin_low[9:0]);
  assign late_above    = {1'b0, magnitude_late[17:8]} > margin_high
                         || ({1'b0, magnitude_late[17:8]} == margin_high && {magnitude_late[7:0], 2'b00} > margin_low[9:0]);

  // 5 mag(P) in two slices
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      margin_low  <= '0;
      margin_high <= '0;
      early_ahead <= 1'b0;
      late_ahead  <= 1'b0;
    end else begin
      if (step[4]) begin
        margin_low <= {1'b0, magnitude[9:0]} + {1'b0, magnitude[7:0], 2'b00};
      end

      if (step[5]) begin
        margin_high <= {3'b0, magnitude_prompt[17:10]} + {1'b0, magnitude_prompt[17:8]} + {10'd0, margin_low[10]};
      end

      if (step[6]) begin
        early_ahead <= early_above && !dll_difference[18] && dll_difference != '0;
        late_ahead  <= late_above && dll_difference[18];
      end
    end
  end

  assign code_advance  = state == STATE_TRACK && step[7] && early_ahead && early_count == STEP_COUNT - 2'd1;
  assign sample_retard = state == STATE_TRACK && step[7] && late_ahead && late_count == STEP_COUNT - 2'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      early_count <= '0;
      late_count  <= '0;
    end else if (state != STATE_TRACK || code_advance || sample_retard) begin
      early_count <= '0;
      late_count  <= '0;
    end else if (step[7]) begin
      early_count <= early_ahead ? early_count + 2'd1 : 2'd0;
      late_count  <= late_ahead ? late_count + 2'd1 : 2'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Loop arithmetic
  // ----------------------------------------------------------------------------

  // The integrator adds one byte per step from step 2 to 5, and the carrier
  // offset follows one step behind it, so byte k of both only sees bytes
  // already updated. The offset is taken as a whole in step 7, so the NCO
  // never sees a half-updated word.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      integral_sum[part] = {1'b0, integral_byte[part]} + {1'b0, gain_byte[part]} + {8'd0, integral_carry && part != 0};
      offset_sum[part]   = {1'b0, integral_byte[part]} + {1'b0, gain_byte[part]} + {8'd0, offset_carry && part != 0};
    end
  end

  assign costas_integral = {integral_byte[3], integral_byte[2], integral_byte[1], integral_byte[0]};

  // Bins run 0, +1, -1, +2, -2 and so on. Negating the offset gives the next
  // negative bin, and one step minus the offset gives the next positive one.
  // The subtraction runs as a skewed pipeline of four bytes, one cycle
  // apart. Its operands hold from one bin change or restart to the next,
  // which is a whole dwell, so the result has long settled when it is
  // taken.
  assign bin_step = (bin_negative || bin_count == '0) ? acq_step : 32'd0;
  assign bin_next     = {bin_byte[3], bin_byte[2], bin_byte[1], bin_byte[0]};
  assign bin_carry_in = {bin_carry[2:0], 1'b1};

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      bin_sum[part] = {1'b0, bin_step[8 * part +: 8]} + {1'b0, ~costas_integral[8 * part +: 8]} + {8'd0, bin_carry_in[part]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bin_carry <= '0;
      for (int part = 0; part < 4; part++) begin
        bin_byte[part] <= '0;
      end
    end else begin
      for (int part = 0; part < 4; part++) begin
        bin_byte[part]  <= bin_sum[part][7:0];
        bin_carry[part] <= bin_sum[part][8];
      end
    end
  end

  // The proportional and integral paths both act on frequency. The offset
  // of the detected bin seeds the integrator.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      integral_carry <= 1'b0;
      offset_carry   <= 1'b0;
      carrier_offset <= '0;
      code_offset    <= '0;
      for (int part = 0; part < 4; part++) begin
        integral_byte[part] <= '0;
        offset_byte[part]   <= '0;
      end
    end else if (search_init || state == STATE_IDLE) begin
      integral_carry <= 1'b0;
      offset_carry   <= 1'b0;
      carrier_offset <= '0;
      code_offset    <= '0;
      for (int part = 0; part < 4; part++) begin
        integral_byte[part] <= '0;
        offset_byte[part]   <= '0;
      end
    end else if (state != STATE_TRACK) begin
      for (int part = 0; part < 4; part++) begin
        if (bin_change && bin_wrap) begin
          integral_byte[part] <= '0;
        end else if (bin_change) begin
          integral_byte[part] <= bin_next[8 * part +: 8];
        end
      end
      carrier_offset <= costas_integral;
      code_offset    <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (step[2 + part]) begin
          integral_byte[part] <= integral_sum[part][7:0];
          integral_carry      <= integral_sum[part][8];
        end
        if (step[3 + part]) begin
          offset_byte[part] <= offset_sum[part][7:0];
          offset_carry      <= offset_sum[part][8];
        end
      end

      if (step[5]) begin
        code_offset <= gain32(dll_error, dll_shift);
      end

      if (step[7]) begin
        carrier_offset <= {offset_byte[3], offset_byte[2], offset_byte[1], offset_byte[0]};
      end
    end
  end

  // The frequency words are added in two halves, and the upper half follows
  // the lower one a cycle later. A change therefore reaches the upper half
  // of the word one sample late at most, a phase error far below one step
  // of the sine table. CARR_FREQ is held here first, because its register
  // sits far from this unit.
  assign carr_track_low = {1'b0, carr_freq_held[15:0]} + {1'b0, carrier_offset[15:0]};
  assign code_track_low = {1'b0, code_freq[15:0]} + {1'b0, code_offset[15:0]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq_held   <= '0;
      carr_track       <= '0;
      code_track       <= 32'h8000_0000;
      carr_track_carry <= 1'b0;
      code_track_carry <= 1'b0;
    end else begin
      carr_freq_held    <= carr_freq;
      carr_track[15:0]  <= carr_track_low[15:0];
      code_track[15:0]  <= code_track_low[15:0];
      carr_track_carry  <= carr_track_low[16];
      code_track_carry  <= code_track_low[16];
      carr_track[31:16] <= carr_freq_held[31:16] + carrier_offset[31:16] + {15'd0, carr_track_carry};
      code_track[31:16] <= code_freq[31:16] + code_offset[31:16] + {15'd0, code_track_carry};
    end
  end

  // ----------------------------------------------------------------------------
  // Lock detectors
  // ----------------------------------------------------------------------------

  // Both tests are registered, so the counters act a cycle after the values
  // leave the magnitude pipeline: carrier in step 4, energy in step 6.
  assign energy_high_next  = energy >= lock_thresh;
  assign carrier_pass_next = {1'b0, absolute_i} > {absolute_q, 1'b0};
  assign lock_lost         = state == STATE_TRACK && step[6] && !energy_high && energy_low_count == LOCK_COUNT - 4'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      energy_high  <= 1'b0;
      carrier_pass <= 1'b0;
    end else begin
      energy_high  <= energy_high_next;
      carrier_pass <= carrier_pass_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      energy_high_count <= '0;
      energy_low_count  <= '0;
      code_lock         <= 1'b0;
    end else if (state != STATE_TRACK || search_init) begin
      energy_high_count <= '0;
      energy_low_count  <= '0;
      code_lock         <= 1'b0;
    end else if (step[6]) begin
      if (energy_high) begin
        energy_low_count <= '0;
        if (energy_high_count != LOCK_COUNT) begin
          energy_high_count <= energy_high_count + 4'd1;
        end
        if (energy_high_count == LOCK_COUNT - 4'd1) begin
          code_lock <= 1'b1;
        end
      end else begin
        energy_high_count <= '0;
        energy_low_count  <= energy_low_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      carrier_pass_count <= '0;
      carrier_fail_count <= '0;
      carrier_lock       <= 1'b0;
    end else if (state != STATE_TRACK || search_init) begin
      carrier_pass_count <= '0;
      carrier_fail_count <= '0;
      carrier_lock       <= 1'b0;
    end else if (step[4]) begin
      if (carrier_pass) begin
        carrier_fail_count <= '0;
        if (carrier_pass_count != LOCK_COUNT) begin
          carrier_pass_count <= carrier_pass_count + 4'd1;
        end
        if (carrier_pass_count == LOCK_COUNT - 4'd1) begin
          carrier_lock <= 1'b1;
        end
      end else begin
        carrier_pass_count <= '0;
        if (carrier_fail_count != LOCK_COUNT) begin
          carrier_fail_count <= carrier_fail_count + 4'd1;
        end
        if (carrier_fail_count == LOCK_COUNT - 4'd1) begin
          carrier_lock <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Prompt status
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      prompt_out_i <= '0;
      prompt_out_q <= '0;
    end else if (step[0]) begin
      prompt_out_i <= saturate16(19'($signed(prompt_i)));
      prompt_out_q <= saturate16(19'($signed(prompt_q)));
    end
  end

endmodule
