// ----------------------------------------------------------------------------
// symbol_accumulator.sv  Symbols, exponent, marker search and framing
// ----------------------------------------------------------------------------

module symbol_accumulator (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rx_en,
  input  logic        inject,
  input  logic        agc_en,
  input  logic        tracking,
  input  logic        track_dump,
  input  logic [17:0] prompt_i,
  input  logic [17:0] prompt_q,
  input  logic [3:0]  sym_periods,
  input  logic [4:0]  sym_shift,
  input  logic [31:0] marker,
  input  logic [5:0]  marker_thresh,
  output logic        sym_valid,
  output logic [5:0]  sym_x,
  output logic [3:0]  sym_r,
  output logic        sym_tail,
  output logic        sym_last,
  output logic        blk_start,
  output logic        blk_abort,
  output logic        blk_inverted,
  output logic [4:0]  blk_exponent
);

  // ----------------------------------------------------------------------------
  // Block constants
  // ----------------------------------------------------------------------------

  localparam logic [11:0] DATA_SYMBOLS   = 12'd3072;
  localparam logic [11:0] LAST_SYMBOL    = 12'd3083;
  localparam logic [11:0] MARKER_TIMEOUT = 12'd3200;
  localparam logic [11:0] AGC_SATURATED  = 12'd192;
  localparam logic [5:0]  LAST_PASS      = 6'd63;

  logic [3:0]         period_count;
  logic               period_last;
  logic               symbol_end;
  logic [11:0]        idle_symbols;
  logic               search_restart;

  logic               boundary_search;
  logic               boundary_align;
  logic               boundary_decide;
  logic [5:0]         search_pass;
  logic               search_last_pass;
  logic               previous_valid;
  logic               previous_sign;
  logic               transition;
  logic [6:0]         transitions [16];
  logic [6:0]         transitions_next;
  logic [6:0]         best_transitions;
  logic [3:0]         best_offset;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  logic [4:0]         exponent;
  logic               sum_ready;
  logic               residual_ready;
  logic signed [21:0] scale_input;
  logic signed [21:0] scaled;

  logic               limited_valid;
  logic [5:0]         limited_x;
  logic [3:0]         limited_r;
  logic [31:0]        history;

  logic               compare_valid;
  logic [4:0]         mismatch_low;
  logic [4:0]         mismatch_high;
  logic [5:0]         mismatch;
  logic [5:0]         agreement;
  logic               marker_normal;
  logic               marker_inverted;

  logic               receiving;
  logic [11:0]        symbol_count;
  logic [11:0]        saturated_count;
  logic               large_seen;
  logic               block_end;
  logic               inject_previous;
  logic               abort_now;
  logic [5:0]         magnitude_x;

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  function automatic logic [5:0] saturate6(input logic signed [21:0] value);
    if (value > 22'sd31) begin
      saturate6 = 6'sd31;
    end else if (value < -22'sd31) begin
      saturate6 = -6'sd31;
    end else begin
      saturate6 = value[5:0];
    end
  endfunction

  function automatic logic [3:0] saturate4(input logic signed [21:0] value);
    if (value > 22'sd7) begin
      saturate4 = 4'sd7;
    end else if (value < -22'sd7) begin
      saturate4 = -4'sd7;
    end else begin
      saturate4 = value[3:0];
    end
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int position = 0; position < 16; position++) begin
      count_ones = count_ones + 5'(bits[position]);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Accumulation over M prompt dumps
  // ----------------------------------------------------------------------------

  // While the boundary search runs, period_count is the offset of the dump
  // within the symbol, counted from the first dump of the search.
  assign period_last = period_count == sym_periods;
  assign symbol_end  = track_dump && period_last && !boundary_search && !boundary_align;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      sum_i        <= '0;
      sum_q        <= '0;
    end else if (!tracking) begin
      period_count <= '0;
      sum_i        <= '0;
      sum_q        <= '0;
    end else if (boundary_decide) begin
      if (best_offset != '0) begin
        period_count <= sym_periods + 4'd1 - best_offset;
      end
    end else if (track_dump) begin
      if (period_count == '0) begin
        sum_i <= 22'($signed(prompt_i));
        sum_q <= 22'($signed(prompt_q));
      end else begin
        sum_i <= sum_i + 22'($signed(prompt_i));
        sum_q <= sum_q + 22'($signed(prompt_q));
      end

      if (period_last) begin
        period_count <= '0;
      end else begin
        period_count <= period_count + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Symbol boundary search
  // ----------------------------------------------------------------------------

  // With M above one, the sign changes of the prompt between consecutive
  // dumps are counted at each offset for 64 symbols, and the offset with the
  // most becomes the first dump of a symbol. The search runs when tracking
  // starts and again after 3,200 symbols without a marker. The restart
  // waits for the marker test of the last symbol, so that a marker found on
  // it still starts its block.
  assign search_restart   = compare_valid && !marker_normal && !marker_inverted
                            && idle_symbols == MARKER_TIMEOUT - 12'd1;
  assign search_last_pass = search_pass == LAST_PASS;
  assign transition       = previous_valid && prompt_i[17] != previous_sign;
  assign transitions_next = transitions[period_count] + 7'(transition);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      idle_symbols <= '0;
    end else if (!tracking || receiving || sym_periods == '0) begin
      idle_symbols <= '0;
    end else if (marker_normal || marker_inverted || search_restart) begin
      idle_symbols <= '0;
    end else if (compare_valid) begin
      idle_symbols <= idle_symbols + 12'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_sign  <= 1'b0;
    end else if (!tracking) begin
      previous_valid <= 1'b0;
      previous_sign  <= 1'b0;
    end else if (track_dump) begin
      previous_valid <= 1'b1;
      previous_sign  <= prompt_i[17];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      boundary_search  <= 1'b0;
      boundary_align   <= 1'b0;
      boundary_decide  <= 1'b0;
      search_pass      <= '0;
      best_transitions <= '0;
      best_offset      <= '0;
      for (int offset = 0; offset < 16; offset++) begin
        transitions[offset] <= '0;
      end
    end else if (!tracking || search_restart) begin
      boundary_search  <= sym_periods != '0;
      boundary_align   <= 1'b0;
      boundary_decide  <= 1'b0;
      search_pass      <= '0;
      best_transitions <= '0;
      best_offset      <= '0;
      for (int offset = 0; offset < 16; offset++) begin
        transitions[offset] <= '0;
      end
    end else begin
      boundary_decide <= 1'b0;

      if (track_dump && boundary_search) begin
        for (int offset = 0; offset < 16; offset++) begin
          if (period_count == 4'(offset)) begin
            transitions[offset] <= transitions_next;
          end
        end

        // Ties go to the lowest offset
        if (search_last_pass && (period_count == '0 || transitions_next > best_transitions)) begin
          best_transitions <= transitions_next;
          best_offset      <= period_count;
        end

        if (period_last) begin
          search_pass <= search_pass + 6'd1;
          if (search_last_pass) begin
            boundary_search <= 1'b0;
            boundary_align  <= 1'b1;
            boundary_decide <= 1'b1;
          end
        end
      end

      // The dumps before the chosen offset end a partial symbol, which is
      // dropped.
      if (boundary_decide && best_offset == '0) begin
        boundary_align <= 1'b0;
      end else if (track_dump && boundary_align && period_last) begin
        boundary_align <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Exponent and scaling
  // ----------------------------------------------------------------------------

  // One shifter scales SI in the first cycle after the sum and SQ in the
  // second.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sum_ready      <= 1'b0;
      residual_ready <= 1'b0;
    end else begin
      sum_ready      <= symbol_end;
      residual_ready <= sum_ready;
    end
  end

  assign scale_input = residual_ready ? sum_q : sum_i;
  assign scaled      = scale_input >>> exponent;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      limited_valid <= 1'b0;
      limited_x     <= '0;
      limited_r     <= '0;
      history       <= '0;
    end else begin
      limited_valid <= residual_ready && tracking;
      if (sum_ready) begin
        limited_x <= saturate6(scaled);
        history   <= {history[30:0], sum_i[21]};
      end
      if (residual_ready) begin
        limited_r <= saturate4(scaled);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Marker search
  // ----------------------------------------------------------------------------

  // A bit is 1 for a negative symbol, so the marker compares directly.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      mismatch_low  <= '0;
      mismatch_high <= '0;
    end else begin
      compare_valid <= limited_valid && !receiving && tracking;
      if (limited_valid) begin
        mismatch_low  <= count_ones(history[15:0] ^ marker[15:0]);
        mismatch_high <= count_ones(history[31:16] ^ marker[31:16]);
      end
    end
  end

  assign mismatch        = 6'(mismatch_low) + 6'(mismatch_high);
  assign agreement       = 6'd32 - mismatch;
  assign marker_normal   = compare_valid && !receiving && agreement >= marker_thresh;
  assign marker_inverted = compare_valid && !receiving && !marker_normal && mismatch >= marker_thresh;

  // ----------------------------------------------------------------------------
  // Block framing
  // ----------------------------------------------------------------------------

  assign abort_now = receiving && (!tracking || !rx_en || inject != inject_previous);
  assign block_end = limited_valid && receiving && symbol_count == LAST_SYMBOL;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      inject_previous <= 1'b0;
    end else begin
      inject_previous <= inject;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      receiving    <= 1'b0;
      symbol_count <= '0;
      blk_start    <= 1'b0;
      blk_abort    <= 1'b0;
      blk_inverted <= 1'b0;
      blk_exponent <= '0;
    end else begin
      blk_start <= 1'b0;
      blk_abort <= 1'b0;

      if (abort_now) begin
        receiving <= 1'b0;
        blk_abort <= 1'b1;
      end else if (marker_normal || marker_inverted) begin
        receiving    <= 1'b1;
        symbol_count <= '0;
        blk_start    <= 1'b1;
        blk_inverted <= marker_inverted;
        blk_exponent <= exponent;
      end else if (block_end) begin
        receiving <= 1'b0;
      end else if (limited_valid && receiving) begin
        symbol_count <= symbol_count + 12'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Symbol output
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_x     <= '0;
      sym_r     <= '0;
      sym_tail  <= 1'b0;
      sym_last  <= 1'b0;
    end else begin
      sym_valid <= limited_valid && receiving && !abort_now;
      sym_tail  <= symbol_count >= DATA_SYMBOLS;
      sym_last  <= symbol_count == LAST_SYMBOL;
      if (blk_inverted) begin
        sym_x <= -limited_x;
        sym_r <= -limited_r;
      end else begin
        sym_x <= limited_x;
        sym_r <= limited_r;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Gain control
  // ----------------------------------------------------------------------------

  assign magnitude_x = limited_x[5] ? -limited_x : limited_x;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      saturated_count <= '0;
      large_seen      <= 1'b0;
    end else if (marker_normal || marker_inverted) begin
      saturated_count <= '0;
      large_seen      <= 1'b0;
    end else if (limited_valid && receiving && symbol_count < DATA_SYMBOLS) begin
      if (magnitude_x == 6'd31) begin
        saturated_count <= saturated_count + 12'd1;
      end
      if (magnitude_x >= 6'd16) begin
        large_seen <= 1'b1;
      end
    end
  end

  // The new exponent is taken after the last tail symbol, so each block is
  // scaled with one exponent throughout.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else if (!rx_en) begin
      exponent <= sym_shift;
    end else if (block_end && !abort_now && agc_en) begin
      if (saturated_count > AGC_SATURATED) begin
        if (exponent != 5'd31) begin
          exponent <= exponent + 5'd1;
        end
      end else if (!large_seen) begin
        if (exponent != 5'd0) begin
          exponent <= exponent - 5'd1;
        end
      end
    end
  end

endmodule
