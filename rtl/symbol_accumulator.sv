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

  localparam logic [11:0] DATA_SYMBOLS  = 12'd3072;
  localparam logic [11:0] LAST_SYMBOL   = 12'd3083;
  localparam logic [11:0] SLIP_SYMBOLS  = 12'd3200;
  localparam logic [11:0] AGC_SATURATED = 12'd192;

  logic [3:0]         period_count;
  logic               period_last;
  logic               slip_pending;
  logic [11:0]        slip_count;
  logic               symbol_end;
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

  // With M above one, a slip drops one dump, which moves the symbol boundary
  // by one code period.
  assign period_last = period_count == sym_periods;
  assign symbol_end  = track_dump && !slip_pending && period_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      sum_i        <= '0;
      sum_q        <= '0;
    end else if (!tracking) begin
      period_count <= '0;
      sum_i        <= '0;
      sum_q        <= '0;
    end else if (track_dump && !slip_pending) begin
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

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
      slip_count   <= '0;
    end else if (!tracking || receiving || sym_periods == '0) begin
      slip_pending <= 1'b0;
      slip_count   <= '0;
    end else if (track_dump && slip_pending) begin
      slip_pending <= 1'b0;
    end else if (marker_normal || marker_inverted) begin
      slip_count   <= '0;
    end else if (symbol_end) begin
      if (slip_count == SLIP_SYMBOLS - 12'd1) begin
        slip_count   <= '0;
        slip_pending <= 1'b1;
      end else begin
        slip_count   <= slip_count + 12'd1;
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
