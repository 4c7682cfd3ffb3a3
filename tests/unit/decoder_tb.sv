// ----------------------------------------------------------------------------
// decoder_tb.sv  Decoder, output stage and estimator unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module decoder_tb;

  // ----------------------------------------------------------------------------
  // Image layout, written by tests/unit/decoder_vectors.py
  // ----------------------------------------------------------------------------

  localparam int HEADER_WORDS = 'h10;
  localparam int BLOCK_WORDS  = 'h800;
  localparam int DATA_OFFSET  = 'h10;
  localparam int BYTES_OFFSET = 'h420;
  localparam int MAX_BLOCKS   = 12;
  localparam int IMAGE_WORDS  = HEADER_WORDS + MAX_BLOCKS * BLOCK_WORDS;

  localparam int MODE_DROP     = 1;
  localparam int SOURCE_WRITER = 1;

  localparam int  LATENCY_LIMIT = 14000;
  localparam int  STALL_BYTE    = 40;
  localparam int  STALL_CYCLES  = 40000;
  localparam real PERIOD_NS     = 12.218;

  logic [31:0] image [IMAGE_WORDS];

  // ----------------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;
  longint unsigned cycle = 0;

  always #(PERIOD_NS / 2.0) clk_core = !clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------------
  // Stimulus signals
  // ----------------------------------------------------------------------------

  logic        dec_en       = 1'b1;
  logic        est_en;
  logic        inject       = 1'b0;
  logic [3:0]  iter;
  logic [5:0]  est_target   = 6'd16;
  logic        inj_start    = 1'b0;
  logic        inj_commit   = 1'b0;
  logic [4:0]  inj_exponent = '0;
  logic        inj_write    = 1'b0;
  logic [31:0] inj_data     = '0;
  logic        blk_start    = 1'b0;
  logic        wr_valid     = 1'b0;
  logic [10:0] wr_addr      = '0;
  logic [31:0] wr_data      = '0;
  logic        blk_done     = 1'b0;
  logic        blk_inverted = 1'b0;
  logic [4:0]  blk_exponent = '0;
  logic        blk_abort    = 1'b0;
  logic        dec_ready    = 1'b1;
  logic        random_ready = 1'b0;
  logic        stall_active = 1'b0;
  logic        stall_done   = 1'b0;
  longint unsigned stall_start = 0;

  // ----------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------

  logic [10:0] inj_addr;
  logic [1:0]  half_a_state;
  logic [1:0]  half_b_state;
  logic        decoder_busy;
  logic [15:0] blocks_decoded;
  logic [15:0] blocks_dropped;
  logic [9:0]  est_result_c;
  logic [9:0]  est_result_s;
  logic        blk_accept;

  logic        sym_p0_en [4];
  logic        sym_p0_we [4];
  logic [8:0]  sym_p0_addr [4];
  logic [31:0] sym_p0_wdata [4];
  logic [31:0] sym_p0_rdata [4];
  logic        sym_p1_en [4];
  logic [8:0]  sym_p1_addr [4];
  logic [31:0] sym_p1_rdata [4];
  logic        ext_p0_en [2];
  logic        ext_p0_we [2];
  logic [9:0]  ext_p0_addr [2];
  logic [7:0]  ext_p0_wdata [2];
  logic [7:0]  ext_p0_rdata [2];
  logic        ext_p1_en [2];
  logic [9:0]  ext_p1_addr [2];
  logic [7:0]  ext_p1_rdata [2];

  logic        engine_clock_en;
  logic        engine_clk;
  logic        hi_start;
  logic        hi_interleaved;
  logic        hi_first;
  logic        hi_last;
  logic [9:0]  corr_c;
  logic [9:0]  corr_s;
  logic        br_valid;
  logic [95:0] first_alpha [2];
  logic [95:0] last_beta [2];
  logic [5:0]  br_sys [2];
  logic [3:0]  br_sys_res [2];
  logic [5:0]  br_par [2];
  logic [3:0]  br_par_res [2];
  logic [7:0]  br_apriori [2];
  logic [9:0]  br_addr [2];
  logic        beta_w0_valid [2];
  logic [95:0] beta_w0 [2];
  logic        alpha_end_valid [2];
  logic [95:0] alpha_end [2];
  logic        ext_valid [2];
  logic [9:0]  ext_addr [2];
  logic [7:0]  ext_value [2];
  logic        ext_decision [2];
  logic        hi_done [2];

  logic [1:0]  bit_we;
  logic [9:0]  bit_addr0;
  logic [9:0]  bit_addr1;
  logic [1:0]  bit_value;
  logic        output_start;
  logic [15:0] output_status;
  logic        output_busy;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        code_lock    = 1'b0;
  logic        carrier_lock = 1'b0;
  logic        sts_code_lock;
  logic        sts_carrier_lock;

  logic        est_start;
  logic        est_busy;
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
    .rst_n                   (rst_n),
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
    .sym_lo_a_p0_en          (sym_p0_en[0]),
    .sym_lo_a_p0_we          (sym_p0_we[0]),
    .sym_lo_a_p0_addr        (sym_p0_addr[0]),
    .sym_lo_a_p0_wdata       (sym_p0_wdata[0]),
    .sym_lo_a_p0_rdata       (sym_p0_rdata[0]),
    .sym_lo_a_p1_en          (sym_p1_en[0]),
    .sym_lo_a_p1_addr        (sym_p1_addr[0]),
    .sym_lo_a_p1_rdata       (sym_p1_rdata[0]),
    .sym_hi_a_p0_en          (sym_p0_en[1]),
    .sym_hi_a_p0_we          (sym_p0_we[1]),
    .sym_hi_a_p0_addr        (sym_p0_addr[1]),
    .sym_hi_a_p0_wdata       (sym_p0_wdata[1]),
    .sym_hi_a_p0_rdata       (sym_p0_rdata[1]),
    .sym_hi_a_p1_en          (sym_p1_en[1]),
    .sym_hi_a_p1_addr        (sym_p1_addr[1]),
    .sym_hi_a_p1_rdata       (sym_p1_rdata[1]),
    .sym_lo_b_p0_en          (sym_p0_en[2]),
    .sym_lo_b_p0_we          (sym_p0_we[2]),
    .sym_lo_b_p0_addr        (sym_p0_addr[2]),
    .sym_lo_b_p0_wdata       (sym_p0_wdata[2]),
    .sym_lo_b_p0_rdata       (sym_p0_rdata[2]),
    .sym_lo_b_p1_en          (sym_p1_en[2]),
    .sym_lo_b_p1_addr        (sym_p1_addr[2]),
    .sym_lo_b_p1_rdata       (sym_p1_rdata[2]),
    .sym_hi_b_p0_en          (sym_p0_en[3]),
    .sym_hi_b_p0_we          (sym_p0_we[3]),
    .sym_hi_b_p0_addr        (sym_p0_addr[3]),
    .sym_hi_b_p0_wdata       (sym_p0_wdata[3]),
    .sym_hi_b_p0_rdata       (sym_p0_rdata[3]),
    .sym_hi_b_p1_en          (sym_p1_en[3]),
    .sym_hi_b_p1_addr        (sym_p1_addr[3]),
    .sym_hi_b_p1_rdata       (sym_p1_rdata[3]),
    .ext_lo_p0_en            (ext_p0_en[0]),
    .ext_lo_p0_we            (ext_p0_we[0]),
    .ext_lo_p0_addr          (ext_p0_addr[0]),
    .ext_lo_p0_wdata         (ext_p0_wdata[0]),
    .ext_lo_p1_en            (ext_p1_en[0]),
    .ext_lo_p1_addr          (ext_p1_addr[0]),
    .ext_lo_p1_rdata         (ext_p1_rdata[0]),
    .ext_hi_p0_en            (ext_p0_en[1]),
    .ext_hi_p0_we            (ext_p0_we[1]),
    .ext_hi_p0_addr          (ext_p0_addr[1]),
    .ext_hi_p0_wdata         (ext_p0_wdata[1]),
    .ext_hi_p1_en            (ext_p1_en[1]),
    .ext_hi_p1_addr          (ext_p1_addr[1]),
    .ext_hi_p1_rdata         (ext_p1_rdata[1]),
    .engine_clock_en         (engine_clock_en),
    .hi_start                (hi_start),
    .hi_interleaved          (hi_interleaved),
    .hi_first                (hi_first),
    .hi_last                 (hi_last),
    .corr_c                  (corr_c),
    .corr_s                  (corr_s),
    .br_valid                (br_valid),
    .engine0_first_alpha     (first_alpha[0]),
    .engine0_last_beta       (last_beta[0]),
    .engine0_br_sys          (br_sys[0]),
    .engine0_br_sys_res      (br_sys_res[0]),
    .engine0_br_par          (br_par[0]),
    .engine0_br_par_res      (br_par_res[0]),
    .engine0_br_apriori      (br_apriori[0]),
    .engine0_br_addr         (br_addr[0]),
    .engine0_alpha_end_valid (alpha_end_valid[0]),
    .engine0_alpha_end       (alpha_end[0]),
    .engine0_ext_valid       (ext_valid[0]),
    .engine0_ext_addr        (ext_addr[0]),
    .engine0_ext_value       (ext_value[0]),
    .engine0_ext_decision    (ext_decision[0]),
    .engine0_hi_done         (hi_done[0]),
    .engine1_first_alpha     (first_alpha[1]),
    .engine1_last_beta       (last_beta[1]),
    .engine1_br_sys          (br_sys[1]),
    .engine1_br_sys_res      (br_sys_res[1]),
    .engine1_br_par          (br_par[1]),
    .engine1_br_par_res      (br_par_res[1]),
    .engine1_br_apriori      (br_apriori[1]),
    .engine1_br_addr         (br_addr[1]),
    .engine1_beta_w0_valid   (beta_w0_valid[1]),
    .engine1_beta_w0         (beta_w0[1]),
    .engine1_ext_valid       (ext_valid[1]),
    .engine1_ext_addr        (ext_addr[1]),
    .engine1_ext_value       (ext_value[1]),
    .engine1_ext_decision    (ext_decision[1]),
    .engine1_hi_done         (hi_done[1]),
    .bit_we                  (bit_we),
    .bit_addr0               (bit_addr0),
    .bit_addr1               (bit_addr1),
    .bit_value               (bit_value),
    .output_start            (output_start),
    .output_status           (output_status),
    .output_busy             (output_busy),
    .est_start               (est_start),
    .est_busy                (est_busy),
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

  clock_gate u_engine_gate (
    .clk         (clk_core),
    .enable      (engine_clock_en),
    .test_enable (1'b0),
    .gated_clk   (engine_clk)
  );

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    logmap_engine u_engine (
      .clk_core        (engine_clk),
      .rst_n           (rst_n),
      .hi_start        (hi_start),
      .hi_interleaved  (hi_interleaved),
      .hi_first        (hi_first),
      .hi_last         (hi_last),
      .corr_c          (corr_c),
      .corr_s          (corr_s),
      .first_alpha     (first_alpha[engine]),
      .last_beta       (last_beta[engine]),
      .br_valid        (br_valid),
      .br_sys          (br_sys[engine]),
      .br_sys_res      (br_sys_res[engine]),
      .br_par          (br_par[engine]),
      .br_par_res      (br_par_res[engine]),
      .br_apriori      (br_apriori[engine]),
      .br_addr         (br_addr[engine]),
      .beta_w0_valid   (beta_w0_valid[engine]),
      .beta_w0         (beta_w0[engine]),
      .alpha_end_valid (alpha_end_valid[engine]),
      .alpha_end       (alpha_end[engine]),
      .ext_valid       (ext_valid[engine]),
      .ext_addr        (ext_addr[engine]),
      .ext_value       (ext_value[engine]),
      .ext_decision    (ext_decision[engine]),
      .hi_done         (hi_done[engine])
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_symbol
    sram_symbol u_symbol (
      .clk      (clk_core),
      .p0_en    (sym_p0_en[macro]),
      .p0_we    (sym_p0_we[macro]),
      .p0_addr  (sym_p0_addr[macro]),
      .p0_wdata (sym_p0_wdata[macro]),
      .p0_rdata (sym_p0_rdata[macro]),
      .p1_en    (sym_p1_en[macro]),
      .p1_addr  (sym_p1_addr[macro]),
      .p1_rdata (sym_p1_rdata[macro])
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_extrinsic
    sram_extrinsic u_extrinsic (
      .clk      (clk_core),
      .p0_en    (ext_p0_en[macro]),
      .p0_we    (ext_p0_we[macro]),
      .p0_addr  (ext_p0_addr[macro]),
      .p0_wdata (ext_p0_wdata[macro]),
      .p0_rdata (ext_p0_rdata[macro]),
      .p1_en    (ext_p1_en[macro]),
      .p1_addr  (ext_p1_addr[macro]),
      .p1_rdata (ext_p1_rdata[macro])
    );
  end

  output_stage u_output (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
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
    .code_lock        (code_lock),
    .carrier_lock     (carrier_lock),
    .sts_code_lock    (sts_code_lock),
    .sts_carrier_lock (sts_carrier_lock)
  );

  code_estimator u_estimator (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .start       (est_start),
    .target      (est_target),
    .sym_rd_en   (est_sym_rd_en),
    .sym_rd_addr (est_sym_rd_addr),
    .sym_rd_data (est_sym_rd_data),
    .app_rd_en   (est_app_rd_en),
    .app_rd_addr (est_app_rd_addr),
    .app_rd_data (est_app_rd_data),
    .busy        (est_busy),
    .done        (est_done),
    .est_c       (est_c),
    .est_s       (est_s)
  );

  // ----------------------------------------------------------------------------
  // Expected results
  // ----------------------------------------------------------------------------

  int blocks;
  int errors = 0;
  int output_queue [$];
  int estimate_queue [$];
  int correction_queue [$];
  int expected_decoded = 0;
  int expected_dropped = 0;
  int byte_count = 0;
  int latency_block = -1;
  longint unsigned last_store_cycle = 0;
  longint unsigned latency = 0;
  longint unsigned latency_worst = 0;
  bit finished = 1'b0;

  function automatic logic [31:0] field(int block, int offset);
    return image[HEADER_WORDS + block * BLOCK_WORDS + offset];
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ----------------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (rst_n && dec_valid && dec_ready) begin
      if (output_queue.size() == 0) begin
        fail("byte without a decoded block");
      end else begin
        int block;
        logic [7:0] expected;
        logic [31:0] word;
        block = output_queue[0];
        word = field(block, BYTES_OFFSET + byte_count);
        expected = word[7:0];
        if (dec_data !== expected) begin
          fail($sformatf("block %0d byte %0d: got %02x, expected %02x", block, byte_count, dec_data, expected));
        end
        if (dec_last !== (byte_count == 127)) begin
          fail($sformatf("block %0d byte %0d: dec_last %0b", block, byte_count, dec_last));
        end
        if (byte_count == 127) begin
          if (dec_status !== field(block, 4)[15:0]) begin
            fail($sformatf("block %0d status %04x, expected %04x", block, dec_status, field(block, 4)[15:0]));
          end
          if (block == latency_block) begin
            latency = cycle - last_store_cycle;
          end
          $display("cycle %0d: block %0d sent, status %04x", cycle, block, dec_status);
          void'(output_queue.pop_front());
          byte_count = 0;
        end else begin
          if (dec_status !== 16'd0) begin
            fail($sformatf("block %0d byte %0d: status %04x outside the last byte", block, byte_count, dec_status));
          end
          byte_count++;
          if (byte_count == STALL_BYTE && field(block, 10)[0]) begin
            stall_active = 1'b1;
            stall_start  = cycle;
            $display("cycle %0d: block %0d stalled before byte %0d", cycle, block, STALL_BYTE);
          end
        end
      end
    end

    // The stall outlasts the decode of a block that arrives during it, so a
    // decode that did not wait for the held block would show in its bytes.
    if (stall_active && cycle - stall_start >= STALL_CYCLES) begin
      if (half_a_state != 2'd2 && half_b_state != 2'd2) begin
        fail("no block waiting in a full half at the end of the stall");
      end
      stall_active = 1'b0;
      stall_done   = 1'b1;
      $display("cycle %0d: stall released", cycle);
    end

    if (stall_active) begin
      dec_ready <= 1'b0;
    end else if (random_ready) begin
      dec_ready <= ($urandom % 4) != 0;
    end else begin
      dec_ready <= 1'b1;
    end
  end

  // The decision register and the held half belong to one block from its
  // decode to the end of its estimate
  always @(posedge clk_core) begin
    if (rst_n && decoder_busy && (output_busy || est_busy)) begin
      fail("a decode overlaps the output or the estimate of the previous block");
    end
  end

  // Output must hold while the byte is not taken
  logic        held_valid;
  logic [7:0]  held_data;
  logic        held_last;
  logic [15:0] held_status;

  always @(posedge clk_core) begin
    if (rst_n && held_valid && (dec_valid !== 1'b1 || dec_data !== held_data || dec_last !== held_last
                                || dec_status !== held_status)) begin
      fail("output changed while dec_ready was low");
    end
    held_valid  <= dec_valid && !dec_ready;
    held_data   <= dec_data;
    held_last   <= dec_last;
    held_status <= dec_status;
  end

  // Lock flag ports: pseudo-random flags in every cycle, which the ports must
  // show one cycle later, and low in reset. The flags come from their own
  // LFSR, so that the dec_ready sequence of $urandom stays as it was.
  logic [15:0] lock_lfsr         = 16'hACE1;
  logic [1:0]  lock_previous     = 2'b00;
  logic        lock_armed        = 1'b0;
  int          lock_checks       = 0;
  int          code_lock_high    = 0;
  int          carrier_lock_high = 0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      if (cycle > 0 && {sts_code_lock, sts_carrier_lock} !== 2'b00) begin
        fail("lock flag port high in reset");
      end
    end else if (lock_armed) begin
      if ({sts_code_lock, sts_carrier_lock} !== lock_previous) begin
        fail($sformatf("lock flag ports %02b, expected %02b from the cycle before",
                       {sts_code_lock, sts_carrier_lock}, lock_previous));
      end
      lock_checks++;
      code_lock_high    += int'(sts_code_lock);
      carrier_lock_high += int'(sts_carrier_lock);
    end
    lock_armed    <= rst_n;
    lock_previous <= {code_lock, carrier_lock};
    lock_lfsr     <= {1'b0, lock_lfsr[15:1]} ^ (lock_lfsr[0] ? 16'hB400 : 16'h0000);
    code_lock     <= lock_lfsr[0];
    carrier_lock  <= lock_lfsr[7];
  end

  always @(posedge clk_core) begin
    if (rst_n && est_done) begin
      if (estimate_queue.size() == 0) begin
        fail("estimate without a decoded block");
      end else begin
        int block;
        block = estimate_queue.pop_front();
        if ({est_s, est_c} !== {field(block, 5)[25:16], field(block, 5)[9:0]}) begin
          fail($sformatf("block %0d estimate C %0d S %0d, expected C %0d S %0d", block,
                         $signed(est_c), $signed(est_s), $signed(field(block, 5)[9:0]),
                         $signed(field(block, 5)[25:16])));
        end else begin
          $display("cycle %0d: block %0d estimate C %0d S %0d", cycle, block, $signed(est_c), $signed(est_s));
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && hi_start && $test$plusargs("trace")) begin
      $display("cycle %0d: hi_start interleaved %0b first %0b last %0b", cycle, hi_interleaved, hi_first, hi_last);
    end
    if (rst_n && hi_done[0] && $test$plusargs("trace")) begin
      $display("cycle %0d: hi_done", cycle);
    end
    if (rst_n && br_valid && !$past(br_valid) && $test$plusargs("trace")) begin
      $display("cycle %0d: first br_valid", cycle);
    end
    if (rst_n && hi_start && hi_first && !hi_interleaved) begin
      if (correction_queue.size() == 0) begin
        fail("decode without a block");
      end else begin
        int block;
        block = correction_queue.pop_front();
        if ({corr_s, corr_c} !== {field(block, 6)[25:16], field(block, 6)[9:0]}) begin
          fail($sformatf("block %0d correction C %0d S %0d, expected C %0d S %0d", block,
                         $signed(corr_c), $signed(corr_s), $signed(field(block, 6)[9:0]),
                         $signed(field(block, 6)[25:16])));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Block sources
  // ----------------------------------------------------------------------------

  task automatic send_injected(int block, int words);
    inject <= 1'b1;
    repeat (2) @(posedge clk_core);
    inj_start <= 1'b1;
    @(posedge clk_core);
    inj_start <= 1'b0;
    for (int word = 0; word < words; word++) begin
      inj_write <= 1'b1;
      inj_data  <= field(block, DATA_OFFSET + word);
      @(posedge clk_core);
      last_store_cycle = cycle;
    end
    inj_write <= 1'b0;
    if (words == 1036) begin
      if (inj_addr !== 11'd1036) begin
        fail($sformatf("INJ_ADDR %0d after a block", inj_addr));
      end
      inj_commit   <= 1'b1;
      inj_exponent <= field(block, 1)[4:0];
      @(posedge clk_core);
      inj_commit <= 1'b0;
    end
  endtask

  task automatic send_written(int block, int words, bit abort);
    inject <= 1'b0;
    repeat (2) @(posedge clk_core);
    blk_start <= 1'b1;
    @(posedge clk_core);
    blk_start <= 1'b0;
    for (int word = 0; word < words; word++) begin
      wr_valid <= 1'b1;
      wr_addr  <= 11'(word);
      wr_data  <= field(block, DATA_OFFSET + word);
      @(posedge clk_core);
      last_store_cycle = cycle;
    end
    wr_valid <= 1'b0;
    if (abort) begin
      blk_abort <= 1'b1;
    end else begin
      blk_done     <= 1'b1;
      blk_inverted <= field(block, 8)[0];
      blk_exponent <= field(block, 1)[4:0];
    end
    @(posedge clk_core);
    blk_abort <= 1'b0;
    blk_done  <= 1'b0;
  endtask

  task automatic wait_for_free_half();
    while (!blk_accept) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_for_idle();
    while (half_a_state != 2'd0 || half_b_state != 2'd0 || output_busy || est_busy || decoder_busy) begin
      @(posedge clk_core);
    end
  endtask

  // CTRL.ITER and CTRL.EST_EN follow the next block to be decoded, since the
  // decoder samples them when it takes the block.
  always_comb begin
    if (correction_queue.size() != 0) begin
      iter   = field(correction_queue[0], 2)[3:0];
      est_en = field(correction_queue[0], 3)[0];
    end else begin
      iter   = 4'd12;
      est_en = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/decoder/vectors/sequence.hex";
    end
    $readmemh(path, image);
    blocks = int'(image[0]);
    est_target = image[1][5:0];
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      $fatal(1, "DECODER_TB FAIL: no vectors in %s", path);
    end

    repeat (5) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk_core);

    for (int block = 0; block < blocks; block++) begin
      bit last_block;
      last_block = block == blocks - 1;

      // The last block is sent to an idle decoder for the latency figure
      if (last_block) begin
        wait_for_idle();
        random_ready = 1'b0;
        latency_block = block;
      end else begin
        random_ready = 1'b1;
      end

      // The block after a stalled one is sent once the stall has begun
      if (block > 0 && field(block - 1, 10)[0]) begin
        while (!stall_active) begin
          @(posedge clk_core);
        end
      end

      if (field(block, 0) == MODE_DROP) begin
        while (half_a_state == 2'd0 || half_b_state == 2'd0) begin
          @(posedge clk_core);
        end
        expected_dropped++;
      end else begin
        wait_for_free_half();
        expected_decoded++;
        output_queue.push_back(block);
        estimate_queue.push_back(block);
        correction_queue.push_back(block);
      end

      // Abandoned blocks before the writer blocks: one aborted, one cut by a
      // change of inject
      if (field(block, 7) == SOURCE_WRITER && field(block, 0) != MODE_DROP && !last_block) begin
        send_written(block, 300, 1'b1);
        send_injected(block, 40);
        send_written(block, 1036, 1'b0);
      end else if (field(block, 7) == SOURCE_WRITER) begin
        send_written(block, 1036, 1'b0);
      end else begin
        send_injected(block, 1036);
      end
      $display("cycle %0d: block %0d sent to the decoder", cycle, block);
    end

    while (output_queue.size() != 0 || estimate_queue.size() != 0 || est_busy || decoder_busy) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_core);

    if (blocks_decoded != 16'(expected_decoded)) begin
      fail($sformatf("blocks_decoded %0d, expected %0d", blocks_decoded, expected_decoded));
    end
    if (blocks_dropped != 16'(expected_dropped)) begin
      fail($sformatf("blocks_dropped %0d, expected %0d", blocks_dropped, expected_dropped));
    end
    if ({est_result_s, est_result_c} !== {field(blocks - 1, 5)[25:16], field(blocks - 1, 5)[9:0]}) begin
      fail("EST_RESULT readback differs from the last estimate");
    end
    if (half_a_state != 2'd0 || half_b_state != 2'd0) begin
      fail("a buffer half is not free at the end");
    end
    for (int block = 0; block < blocks; block++) begin
      if (field(block, 10)[0] && !stall_done) begin
        fail($sformatf("block %0d: the stall did not take place", block));
      end
    end

    if (code_lock_high == 0 || code_lock_high == lock_checks || carrier_lock_high == 0
        || carrier_lock_high == lock_checks) begin
      fail($sformatf("lock flag ports not seen both high and low in %0d cycles", lock_checks));
    end

    $display("FIGURE decode_latency_cycles %0d", latency);
    if (latency == 0 || latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles outside 1 to %0d", latency, LATENCY_LIMIT));
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("DECODER_TB PASS");
    end else begin
      $fatal(1, "DECODER_TB FAIL: %0d errors", errors);
    end
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  initial begin
    #(PERIOD_NS * 400000);
    if (!finished) begin
      $fatal(1, "DECODER_TB FAIL: watchdog at cycle %0d", cycle);
    end
  end

endmodule
