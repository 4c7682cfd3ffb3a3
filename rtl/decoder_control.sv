// ----------------------------------------------------------------------------
// decoder_control.sv  Symbol buffers, decoder schedule and memory routing
// ----------------------------------------------------------------------------

module decoder_control (
  input  logic         clk_core,
  input  logic         rst_n,

  // Register file
  input  logic         dec_en,
  input  logic         est_en,
  input  logic         inject,
  input  logic [3:0]   iter,
  input  logic         inj_start,
  input  logic         inj_commit,
  input  logic [4:0]   inj_exponent,
  input  logic         inj_write,
  input  logic [31:0]  inj_data,
  output logic [10:0]  inj_addr,
  output logic [1:0]   half_a_state,
  output logic [1:0]   half_b_state,
  output logic         decoder_busy,
  output logic [15:0]  blocks_decoded,
  output logic [15:0]  blocks_dropped,
  output logic [9:0]   est_result_c,
  output logic [9:0]   est_result_s,

  // Symbol writer
  input  logic         blk_start,
  output logic         blk_accept,
  input  logic         wr_valid,
  input  logic [10:0]  wr_addr,
  input  logic [31:0]  wr_data,
  input  logic         blk_done,
  input  logic         blk_inverted,
  input  logic [4:0]   blk_exponent,
  input  logic         blk_abort,

  // Symbol buffer macros
  output logic         sym_lo_a_p0_en,
  output logic         sym_lo_a_p0_we,
  output logic [8:0]   sym_lo_a_p0_addr,
  output logic [31:0]  sym_lo_a_p0_wdata,
  input  logic [31:0]  sym_lo_a_p0_rdata,
  output logic         sym_lo_a_p1_en,
  output logic [8:0]   sym_lo_a_p1_addr,
  input  logic [31:0]  sym_lo_a_p1_rdata,
  output logic         sym_hi_a_p0_en,
  output logic         sym_hi_a_p0_we,
  output logic [8:0]   sym_hi_a_p0_addr,
  output logic [31:0]  sym_hi_a_p0_wdata,
  input  logic [31:0]  sym_hi_a_p0_rdata,
  output logic         sym_hi_a_p1_en,
  output logic [8:0]   sym_hi_a_p1_addr,
  input  logic [31:0]  sym_hi_a_p1_rdata,
  output logic         sym_lo_b_p0_en,
  output logic         sym_lo_b_p0_we,
  output logic [8:0]   sym_lo_b_p0_addr,
  output logic [31:0]  sym_lo_b_p0_wdata,
  input  logic [31:0]  sym_lo_b_p0_rdata,
  output logic         sym_lo_b_p1_en,
  output logic [8:0]   sym_lo_b_p1_addr,
  input  logic [31:0]  sym_lo_b_p1_rdata,
  output logic         sym_hi_b_p0_en,
  output logic         sym_hi_b_p0_we,
  output logic [8:0]   sym_hi_b_p0_addr,
  output logic [31:0]  sym_hi_b_p0_wdata,
  input  logic [31:0]  sym_hi_b_p0_rdata,
  output logic         sym_hi_b_p1_en,
  output logic [8:0]   sym_hi_b_p1_addr,
  input  logic [31:0]  sym_hi_b_p1_rdata,

  // Extrinsic macros
  output logic         ext_lo_p0_en,
  output logic         ext_lo_p0_we,
  output logic [9:0]   ext_lo_p0_addr,
  output logic [7:0]   ext_lo_p0_wdata,
  output logic         ext_lo_p1_en,
  output logic [9:0]   ext_lo_p1_addr,
  input  logic [7:0]   ext_lo_p1_rdata,
  output logic         ext_hi_p0_en,
  output logic         ext_hi_p0_we,
  output logic [9:0]   ext_hi_p0_addr,
  output logic [7:0]   ext_hi_p0_wdata,
  output logic         ext_hi_p1_en,
  output logic [9:0]   ext_hi_p1_addr,
  input  logic [7:0]   ext_hi_p1_rdata,

  // Engines, common control
  output logic         engine_clock_en,
  output logic         hi_start,
  output logic         hi_interleaved,
  output logic         hi_first,
  output logic         hi_last,
  output logic [9:0]   corr_c,
  output logic [9:0]   corr_s,
  output logic         br_valid,

  // Engine 0
  output logic [95:0]  engine0_first_alpha,
  output logic [95:0]  engine0_last_beta,
  output logic [5:0]   engine0_br_sys,
  output logic [3:0]   engine0_br_sys_res,
  output logic [5:0]   engine0_br_par,
  output logic [3:0]   engine0_br_par_res,
  output logic [7:0]   engine0_br_apriori,
  output logic [9:0]   engine0_br_addr,
  input  logic         engine0_alpha_end_valid,
  input  logic [95:0]  engine0_alpha_end,
  input  logic         engine0_ext_valid,
  input  logic [9:0]   engine0_ext_addr,
  input  logic [7:0]   engine0_ext_value,
  input  logic         engine0_ext_decision,
  input  logic         engine0_hi_done,

  // Engine 1
  output logic [95:0]  engine1_first_alpha,
  output logic [95:0]  engine1_last_beta,
  output logic [5:0]   engine1_br_sys,
  output logic [3:0]   engine1_br_sys_res,
  output logic [5:0]   engine1_br_par,
  output logic [3:0]   engine1_br_par_res,
  output logic [7:0]   engine1_br_apriori,
  output logic [9:0]   engine1_br_addr,
  input  logic         engine1_beta_w0_valid,
  input  logic [95:0]  engine1_beta_w0,
  input  logic         engine1_ext_valid,
  input  logic [9:0]   engine1_ext_addr,
  input  logic [7:0]   engine1_ext_value,
  input  logic         engine1_ext_decision,
  input  logic         engine1_hi_done,

  // Output stage
  output logic [1:0]   bit_we,
  output logic [9:0]   bit_addr0,
  output logic [9:0]   bit_addr1,
  output logic [1:0]   bit_value,
  output logic         output_start,
  output logic [15:0]  output_status,
  input  logic         output_busy,

  // Code-aided estimator
  output logic         est_start,
  input  logic         est_busy,
  input  logic         est_done,
  input  logic [9:0]   est_c,
  input  logic [9:0]   est_s,
  input  logic         est_sym_rd_en,
  input  logic [9:0]   est_sym_rd_addr,
  output logic [31:0]  est_sym_rd_data,
  input  logic         est_app_rd_en,
  input  logic [9:0]   est_app_rd_addr,
  output logic [7:0]   est_app_rd_data
);

  // ----------------------------------------------------------------------------
  // Constants and types
  // ----------------------------------------------------------------------------

  localparam logic [1:0]  HALF_FREE    = 2'd0;
  localparam logic [1:0]  HALF_FILLING = 2'd1;
  localparam logic [1:0]  HALF_FULL    = 2'd2;
  localparam logic [1:0]  HALF_HELD    = 2'd3;

  localparam logic [11:0] UNLIKELY     = 12'hF00;
  localparam logic [95:0] KNOWN_STATE  = {{7{UNLIKELY}}, 12'd0};

  typedef enum logic [3:0] {
    BLOCK_IDLE,
    BLOCK_SETUP,
    BLOCK_TAIL,
    BLOCK_RUN,
    BLOCK_DRAIN,
    BLOCK_FINISH,
    BLOCK_OUTPUT,
    BLOCK_ESTIMATE_START,
    BLOCK_ESTIMATE
  } block_phase_t;

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  // Writer or injection stream, one register stage
  logic                stream_start;
  logic                stream_valid;
  logic [10:0]         stream_addr;
  logic [31:0]         stream_data;
  logic                stream_done;
  logic                stream_abort;
  logic [4:0]          stream_exponent;
  logic                stream_inverted;
  logic                stream_injected;
  logic                inject_previous;

  // Buffer halves
  logic [1:0]          half_state [2];
  logic [4:0]          half_exponent [2];
  logic [1:0]          half_inverted;
  logic [1:0]          half_injected;
  logic [9:0]          tail_store [2][12];
  logic [119:0]        held_tail;
  logic                filling_active;
  logic                filling_half;
  logic                queue_head;
  logic                held_half;
  logic                abandon;
  logic [1:0]          half_free;
  logic                claim;
  logic                claim_half;
  logic                drop;
  logic                block_ready;
  logic                take_block;
  logic                candidate_half;
  logic                release_half;
  logic [3:0]          writer_request;
  logic [31:0]         write_data [2];
  logic                tail_write;
  logic [3:0]          tail_index;

  // Block sequence
  block_phase_t        block_phase;
  logic [3:0]          iterations;
  logic [4:0]          half_last;
  logic [4:0]          half_index;
  logic                correction_applied;
  logic                tail_start;
  logic                tail_done;
  logic [95:0]         tail_beta [2];
  logic                go;
  logic                dropped_pending;
  logic [7:0]          sequence_number;
  logic [9:0]          latest_c;
  logic [9:0]          latest_s;
  logic [4:0]          latest_exponent;
  logic                latest_valid;
  logic signed [5:0]   exponent_step;

  // Boundary exchange
  logic [95:0]         alpha_boundary [2];
  logic [95:0]         beta_boundary [2];

  // Read sequencer
  logic                read_active;
  logic [8:0]          read_count;
  logic [8:0]          read_count_next;
  logic                issue;
  logic [4:0]          read_half;
  logic [8:0]          read_local_next;
  logic [8:0]          read_local;
  logic [9:0]          read_address;
  logic [1:0]          start_delay;
  logic [2:0]          side_valid;
  logic [2:0]          side_interleaved;
  logic [2:0]          side_apriori_zero;
  logic [9:0]          side_address [3];
  logic [3:0]          decoder_p0_request;
  logic [3:0]          decoder_p1_request;
  logic [1:0]          decoder_ext_request;

  // Pin registers
  logic [3:0]          sym_p0_en;
  logic [3:0]          sym_p0_we;
  logic [8:0]          sym_p0_addr [4];
  logic [3:0]          sym_p1_en_q;
  logic [8:0]          sym_p1_addr_q [4];
  logic [1:0]          ext_p0_en;
  logic [9:0]          ext_p0_addr [2];
  logic [7:0]          ext_p0_wdata [2];
  logic [1:0]          ext_p1_en_q;
  logic [9:0]          ext_p1_addr_q [2];

  // Branch inputs
  logic [31:0]         held_p0_lo;
  logic [31:0]         held_p0_hi;
  logic [31:0]         held_p1_lo;
  logic [31:0]         held_p1_hi;
  logic [31:0]         systematic_word [2];
  logic [31:0]         parity_word [2];
  logic [7:0]          apriori [2];

  // Estimator routing
  logic                estimating;
  logic [3:0]          estimator_sym_request;
  logic [1:0]          estimator_ext_request;
  logic [1:0]          estimator_sym_select;
  logic [1:0]          estimator_app_select;

  // ----------------------------------------------------------------------------
  // Stream select
  // ----------------------------------------------------------------------------

  // The register file's injection strobes replace the writer while inject is
  // set. A change of inject abandons the block being written.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      inject_previous <= 1'b0;
      stream_start    <= 1'b0;
      stream_valid    <= 1'b0;
      stream_done     <= 1'b0;
      stream_abort    <= 1'b0;
      stream_addr     <= '0;
      stream_exponent <= '0;
      stream_inverted <= 1'b0;
      stream_injected <= 1'b0;
    end else begin
      inject_previous <= inject;
      stream_start    <= inject ? inj_start : blk_start;
      stream_valid    <= inject ? inj_write : wr_valid;
      stream_done     <= inject ? inj_commit : blk_done;
      stream_abort    <= (inject != inject_previous) || (!inject && blk_abort);
      stream_addr     <= inject ? inj_addr : wr_addr;
      stream_exponent <= inject ? inj_exponent : blk_exponent;
      stream_inverted <= !inject && blk_inverted;
      stream_injected <= inject;
    end
  end

  always_ff @(posedge clk_core) begin
    stream_data <= inject ? inj_data : wr_data;
  end

  // Writes past the last tail address are dropped, so the counter stops
  // rather than wrapping onto step 0.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      inj_addr <= '0;
    end else if (inject && inj_start) begin
      inj_addr <= '0;
    end else if (inject && inj_write && inj_addr != 11'h7FF) begin
      inj_addr <= inj_addr + 11'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Buffer half states
  // ----------------------------------------------------------------------------

  // A new start abandons a block still being written, and the abandoned half
  // counts as free for that start.
  assign abandon      = filling_active && (stream_start || stream_abort);
  assign half_free[0] = half_state[0] == HALF_FREE || (abandon && !filling_half);
  assign half_free[1] = half_state[1] == HALF_FREE || (abandon && filling_half);
  assign claim        = stream_start && (half_free[0] || half_free[1]);
  assign claim_half   = !half_free[0];
  assign drop         = stream_start && !half_free[0] && !half_free[1];
  assign blk_accept   = half_state[0] == HALF_FREE || half_state[1] == HALF_FREE;
  assign block_ready  = half_state[0] == HALF_FULL || half_state[1] == HALF_FULL;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      filling_active <= 1'b0;
      filling_half   <= 1'b0;
    end else if (claim) begin
      filling_active <= 1'b1;
      filling_half   <= claim_half;
    end else if (abandon || stream_done) begin
      filling_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (release_half && held_half == 1'(half)) begin
          half_state[half] <= HALF_FREE;
        end else if (take_block && candidate_half == 1'(half)) begin
          half_state[half] <= HALF_HELD;
        end else if (claim && claim_half == 1'(half)) begin
          half_state[half] <= HALF_FILLING;
        end else if (abandon && filling_half == 1'(half)) begin
          half_state[half] <= HALF_FREE;
        end else if (stream_done && filling_active && filling_half == 1'(half)) begin
          half_state[half] <= HALF_FULL;
        end
      end
    end
  end

  // Blocks leave in the order in which they were completed. queue_head names
  // the older half and decides only while both are full.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
    end else if (stream_done && filling_active) begin
      queue_head <= (half_state[!filling_half] == HALF_FULL) ? !filling_half : filling_half;
    end
  end

  assign candidate_half = (half_state[0] == HALF_FULL && half_state[1] == HALF_FULL) ? queue_head
                                                                                   : half_state[1] == HALF_FULL;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      half_exponent[0] <= '0;
      half_exponent[1] <= '0;
      half_inverted    <= '0;
      half_injected    <= '0;
    end else if (stream_done && filling_active) begin
      half_exponent[filling_half] <= stream_exponent;
      half_inverted[filling_half] <= stream_inverted;
      half_injected[filling_half] <= stream_injected;
    end
  end

  assign half_a_state = half_state[0];
  assign half_b_state = half_state[1];

  // ----------------------------------------------------------------------------
  // Symbol writes and tail registers
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      writer_request[macro] = stream_valid && filling_active && !stream_addr[10]
                              && filling_half == macro[1] && stream_addr[9] == macro[0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int half = 0; half < 2; half++) begin
      if (stream_valid && filling_active && filling_half == 1'(half)) begin
        write_data[half] <= stream_data;
      end
    end
  end

  assign tail_write = stream_valid && filling_active && stream_addr[10] && stream_addr[9:4] == 6'd0
                      && stream_addr[3:0] < 4'd12;
  assign tail_index = stream_addr[3:0];

  always_ff @(posedge clk_core) begin
    if (tail_write) begin
      tail_store[filling_half][tail_index] <= stream_data[9:0];
    end
  end

  always_comb begin
    for (int symbol = 0; symbol < 12; symbol++) begin
      held_tail[10 * symbol +: 10] = tail_store[held_half][symbol];
    end
  end

  // ----------------------------------------------------------------------------
  // Block sequence
  // ----------------------------------------------------------------------------

  // A block is taken only while the output stage and the estimator are
  // idle, which keeps the decision register and the held half safe.
  assign take_block = block_phase == BLOCK_IDLE && dec_en && block_ready && !output_busy && !est_busy;

  assign go = (block_phase == BLOCK_TAIL && tail_done)
              || (block_phase == BLOCK_RUN && engine0_hi_done && !hi_last);

  assign release_half = block_phase == BLOCK_ESTIMATE && est_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      block_phase <= BLOCK_IDLE;
      held_half   <= 1'b0;
      tail_start  <= 1'b0;
      output_start <= 1'b0;
      est_start   <= 1'b0;
    end else begin
      tail_start   <= 1'b0;
      output_start <= 1'b0;
      est_start    <= 1'b0;
      case (block_phase)
        BLOCK_IDLE: begin
          if (take_block) begin
            held_half   <= candidate_half;
            block_phase <= BLOCK_SETUP;
          end
        end

        BLOCK_SETUP: begin
          tail_start  <= 1'b1;
          block_phase <= BLOCK_TAIL;
        end

        BLOCK_TAIL: begin
          if (tail_done) begin
            block_phase <= BLOCK_RUN;
          end
        end

        BLOCK_RUN: begin
          if (engine0_hi_done && hi_last) begin
            block_phase <= BLOCK_DRAIN;
          end
        end

        // One spare cycle lets the last decision write settle in the output
        // stage before it reads byte 0.
        BLOCK_DRAIN: begin
          block_phase <= BLOCK_FINISH;
        end

        BLOCK_FINISH: begin
          output_start <= 1'b1;
          block_phase  <= BLOCK_OUTPUT;
        end

        // output_busy rises one cycle after output_start
        BLOCK_OUTPUT: begin
          if (!output_start && !output_busy) begin
            est_start   <= 1'b1;
            block_phase <= BLOCK_ESTIMATE_START;
          end
        end

        BLOCK_ESTIMATE_START: begin
          block_phase <= BLOCK_ESTIMATE;
        end

        BLOCK_ESTIMATE: begin
          if (est_done) begin
            block_phase <= BLOCK_IDLE;
          end
        end

        default: begin
          block_phase <= BLOCK_IDLE;
        end
      endcase
    end
  end

  assign decoder_busy = block_phase == BLOCK_SETUP || block_phase == BLOCK_TAIL || block_phase == BLOCK_RUN
                        || block_phase == BLOCK_DRAIN || block_phase == BLOCK_FINISH;
  assign estimating   = block_phase == BLOCK_ESTIMATE;

  // The engine clock runs from setup, well before the first hi_start, until
  // two edges after the last hi_done so that the engine outputs return low.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      engine_clock_en <= 1'b0;
    end else begin
      engine_clock_en <= block_phase == BLOCK_SETUP || block_phase == BLOCK_TAIL || block_phase == BLOCK_RUN
                         || block_phase == BLOCK_DRAIN;
    end
  end

  // ----------------------------------------------------------------------------
  // Iterations and correction coefficients
  // ----------------------------------------------------------------------------

  function automatic logic [9:0] rescale(input logic [9:0] value, input logic signed [5:0] step);
    logic signed [20:0] wide;
    logic [3:0]         amount;
    logic signed [9:0]  narrow;
    narrow = value;
    if (step > 0) begin
      amount = (step > 6'sd10) ? 4'd10 : step[3:0];
      wide   = 21'(narrow) <<< amount;
      if (wide > 21'sd511) begin
        return 10'h1FF;
      end else if (wide < -21'sd512) begin
        return 10'h200;
      end
      return wide[9:0];
    end
    amount = (step < -6'sd10) ? 4'd10 : 4'(-step);
    return 10'(narrow >>> amount);
  endfunction

  // A block one exponent step higher has LLRs half as large, so the estimate
  // is shifted left for each step above the estimated block and right for
  // each step below it
  assign exponent_step = 6'(half_exponent[held_half]) - 6'(latest_exponent);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      iterations         <= 4'd1;
      half_last          <= 5'd1;
      correction_applied <= 1'b0;
      corr_c             <= 10'd256;
      corr_s             <= 10'd0;
    end else if (block_phase == BLOCK_SETUP) begin
      iterations         <= (iter == 4'd0) ? 4'd1 : iter;
      half_last          <= (iter == 4'd0) ? 5'd1 : {iter - 4'd1, 1'b1};
      correction_applied <= est_en && latest_valid;
      corr_c             <= (est_en && latest_valid) ? rescale(latest_c, exponent_step) : 10'd256;
      corr_s             <= (est_en && latest_valid) ? rescale(latest_s, exponent_step) : 10'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      half_index <= '0;
    end else if (block_phase == BLOCK_SETUP) begin
      half_index <= '0;
    end else if (block_phase == BLOCK_RUN && engine0_hi_done && !hi_last) begin
      half_index <= half_index + 5'd1;
    end
  end

  assign hi_interleaved = half_index[0];
  assign hi_first       = half_index[4:1] == 4'd0;
  assign hi_last        = half_index == half_last;

  // ----------------------------------------------------------------------------
  // Tail metrics
  // ----------------------------------------------------------------------------

  tail_metrics u_tail (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .start        (tail_start),
    .corr_c       (corr_c),
    .corr_s       (corr_s),
    .tail_symbols (held_tail),
    .tail_beta0   (tail_beta[0]),
    .tail_beta1   (tail_beta[1]),
    .done         (tail_done)
  );

  // ----------------------------------------------------------------------------
  // Boundary exchange between the engines
  // ----------------------------------------------------------------------------

  // alpha[512] and beta[512] of each constituent decoder, kept for its next
  // half-iteration and zero (unknown state) in its first one
  always_ff @(posedge clk_core) begin
    if (block_phase == BLOCK_SETUP) begin
      alpha_boundary[0] <= '0;
      alpha_boundary[1] <= '0;
      beta_boundary[0]  <= '0;
      beta_boundary[1]  <= '0;
    end else begin
      if (engine0_alpha_end_valid) begin
        alpha_boundary[half_index[0]] <= engine0_alpha_end;
      end
      if (engine1_beta_w0_valid) begin
        beta_boundary[half_index[0]] <= engine1_beta_w0;
      end
    end
  end

  assign engine0_first_alpha = KNOWN_STATE;
  assign engine0_last_beta   = beta_boundary[half_index[0]];
  assign engine1_first_alpha = alpha_boundary[half_index[0]];
  assign engine1_last_beta   = tail_beta[half_index[0]];

  // ----------------------------------------------------------------------------
  // Read sequencer
  // ----------------------------------------------------------------------------

  // Reads run backwards through each window: local step 32 w + 31 - n for
  // read n of window w. The address register is loaded from the next count,
  // so the first address is ready when go arrives.
  assign issue           = go || read_active;
  assign read_count_next = issue ? read_count + 9'd1 : read_count;
  assign read_local_next = {read_count_next[8:5], ~read_count_next[4:0]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count  <= '0;
      read_local  <= 9'd31;
    end else begin
      read_count <= read_count_next;
      read_local <= read_local_next;
      if (go) begin
        read_active <= 1'b1;
      end else if (read_count == 9'd511) begin
        read_active <= 1'b0;
      end
    end
  end

  // The read side moves to the next half-iteration as soon as its last
  // address is issued. The engine side follows half_index.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= '0;
    end else if (block_phase == BLOCK_SETUP) begin
      read_half <= '0;
    end else if (read_active && read_count == 9'd511) begin
      read_half <= read_half + 5'd1;
    end
  end

  qpp_address u_read_address (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .index    ({1'b0, read_local_next}),
    .permute  (read_half[0]),
    .address  (read_address)
  );

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      decoder_p0_request[macro] = issue && read_half[0] && held_half == macro[1];
      decoder_p1_request[macro] = issue && held_half == macro[1];
    end
    decoder_ext_request = {2{issue && read_half != 5'd0}};
  end

  // Side information that travels with each read to the capture registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      side_valid        <= '0;
      side_interleaved  <= '0;
      side_apriori_zero <= '0;
      start_delay       <= '0;
    end else begin
      side_valid        <= {side_valid[1:0], issue};
      side_interleaved  <= {side_interleaved[1:0], read_half[0]};
      side_apriori_zero <= {side_apriori_zero[1:0], read_half == 5'd0};
      start_delay       <= {start_delay[0], go};
    end
  end

  always_ff @(posedge clk_core) begin
    side_address[0] <= read_address;
    side_address[1] <= side_address[0];
    side_address[2] <= side_address[1];
  end

  // ----------------------------------------------------------------------------
  // Symbol macro pins
  // ----------------------------------------------------------------------------

  // Port 0 serves the writer on the filling half and the interleaved
  // systematic reads on the held half, never both on one macro.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sym_p0_en <= '0;
      sym_p0_we <= '0;
    end else begin
      sym_p0_en <= writer_request | decoder_p0_request;
      sym_p0_we <= writer_request;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (writer_request[macro]) begin
        sym_p0_addr[macro] <= stream_addr[8:0];
      end else if (decoder_p0_request[macro]) begin
        sym_p0_addr[macro] <= read_address[8:0];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sym_p1_en_q <= '0;
    end else begin
      sym_p1_en_q <= decoder_p1_request;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (decoder_p1_request[macro]) begin
        sym_p1_addr_q[macro] <= read_local;
      end
    end
  end

  // The estimator registers its own read addresses, so they reach port 1
  // through this multiplexer only, keeping its two-cycle read latency.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      estimator_sym_request[macro] = estimating && est_sym_rd_en && held_half == macro[1]
                                     && est_sym_rd_addr[9] == macro[0];
    end
    for (int macro = 0; macro < 2; macro++) begin
      estimator_ext_request[macro] = estimating && est_app_rd_en && est_app_rd_addr[9] == macro[0];
    end
  end

  assign sym_lo_a_p0_en    = sym_p0_en[0];
  assign sym_lo_a_p0_we    = sym_p0_we[0];
  assign sym_lo_a_p0_addr  = sym_p0_addr[0];
  assign sym_lo_a_p0_wdata = write_data[0];
  assign sym_hi_a_p0_en    = sym_p0_en[1];
  assign sym_hi_a_p0_we    = sym_p0_we[1];
  assign sym_hi_a_p0_addr  = sym_p0_addr[1];
  assign sym_hi_a_p0_wdata = write_data[0];
  assign sym_lo_b_p0_en    = sym_p0_en[2];
  assign sym_lo_b_p0_we    = sym_p0_we[2];
  assign sym_lo_b_p0_addr  = sym_p0_addr[2];
  assign sym_lo_b_p0_wdata = write_data[1];
  assign sym_hi_b_p0_en    = sym_p0_en[3];
  assign sym_hi_b_p0_we    = sym_p0_we[3];
  assign sym_hi_b_p0_addr  = sym_p0_addr[3];
  assign sym_hi_b_p0_wdata = write_data[1];

  assign sym_lo_a_p1_en    = estimating ? estimator_sym_request[0] : sym_p1_en_q[0];
  assign sym_lo_a_p1_addr  = estimating ? est_sym_rd_addr[8:0] : sym_p1_addr_q[0];
  assign sym_hi_a_p1_en    = estimating ? estimator_sym_request[1] : sym_p1_en_q[1];
  assign sym_hi_a_p1_addr  = estimating ? est_sym_rd_addr[8:0] : sym_p1_addr_q[1];
  assign sym_lo_b_p1_en    = estimating ? estimator_sym_request[2] : sym_p1_en_q[2];
  assign sym_lo_b_p1_addr  = estimating ? est_sym_rd_addr[8:0] : sym_p1_addr_q[2];
  assign sym_hi_b_p1_en    = estimating ? estimator_sym_request[3] : sym_p1_en_q[3];
  assign sym_hi_b_p1_addr  = estimating ? est_sym_rd_addr[8:0] : sym_p1_addr_q[3];

  // ----------------------------------------------------------------------------
  // Extrinsic macro pins
  // ----------------------------------------------------------------------------

  // Both macros are read at the same word, and bit 9 of the engine 0 address
  // tells which of them holds engine 0's value.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ext_p1_en_q <= '0;
    end else begin
      ext_p1_en_q <= decoder_ext_request;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (decoder_ext_request[macro]) begin
        ext_p1_addr_q[macro] <= {1'b0, read_address[8:0]};
      end
    end
  end

  assign ext_lo_p1_en   = estimating ? estimator_ext_request[0] : ext_p1_en_q[0];
  assign ext_lo_p1_addr = estimating ? {1'b1, est_app_rd_addr[8:0]} : ext_p1_addr_q[0];
  assign ext_hi_p1_en   = estimating ? estimator_ext_request[1] : ext_p1_en_q[1];
  assign ext_hi_p1_addr = estimating ? {1'b1, est_app_rd_addr[8:0]} : ext_p1_addr_q[1];

  // Writes at the engine's own address, a-posteriori values with bit 9 set
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ext_p0_en <= '0;
    end else begin
      ext_p0_en <= {2{engine0_ext_valid}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (engine0_ext_valid) begin
      if (engine0_ext_addr[9]) begin
        ext_p0_addr[0]  <= {hi_last, engine1_ext_addr[8:0]};
        ext_p0_wdata[0] <= engine1_ext_value;
        ext_p0_addr[1]  <= {hi_last, engine0_ext_addr[8:0]};
        ext_p0_wdata[1] <= engine0_ext_value;
      end else begin
        ext_p0_addr[0]  <= {hi_last, engine0_ext_addr[8:0]};
        ext_p0_wdata[0] <= engine0_ext_value;
        ext_p0_addr[1]  <= {hi_last, engine1_ext_addr[8:0]};
        ext_p0_wdata[1] <= engine1_ext_value;
      end
    end
  end

  assign ext_lo_p0_en    = ext_p0_en[0];
  assign ext_lo_p0_we    = ext_p0_en[0];
  assign ext_lo_p0_addr  = ext_p0_addr[0];
  assign ext_lo_p0_wdata = ext_p0_wdata[0];
  assign ext_hi_p0_en    = ext_p0_en[1];
  assign ext_hi_p0_we    = ext_p0_en[1];
  assign ext_hi_p0_addr  = ext_p0_addr[1];
  assign ext_hi_p0_wdata = ext_p0_wdata[1];

  // ----------------------------------------------------------------------------
  // Branch inputs
  // ----------------------------------------------------------------------------

  assign held_p0_lo = held_half ? sym_lo_b_p0_rdata : sym_lo_a_p0_rdata;
  assign held_p0_hi = held_half ? sym_hi_b_p0_rdata : sym_hi_a_p0_rdata;
  assign held_p1_lo = held_half ? sym_lo_b_p1_rdata : sym_lo_a_p1_rdata;
  assign held_p1_hi = held_half ? sym_hi_b_p1_rdata : sym_hi_a_p1_rdata;

  // Engine 0 reads step j (or k) and engine 1 step j + 512, which is the
  // same word of the opposite macro.
  always_comb begin
    if (!side_interleaved[2]) begin
      systematic_word[0] = held_p1_lo;
      systematic_word[1] = held_p1_hi;
    end else if (side_address[2][9]) begin
      systematic_word[0] = held_p0_hi;
      systematic_word[1] = held_p0_lo;
    end else begin
      systematic_word[0] = held_p0_lo;
      systematic_word[1] = held_p0_hi;
    end
    parity_word[0] = held_p1_lo;
    parity_word[1] = held_p1_hi;
    if (side_apriori_zero[2]) begin
      apriori[0] = 8'd0;
      apriori[1] = 8'd0;
    end else if (side_address[2][9]) begin
      apriori[0] = ext_hi_p1_rdata;
      apriori[1] = ext_lo_p1_rdata;
    end else begin
      apriori[0] = ext_lo_p1_rdata;
      apriori[1] = ext_hi_p1_rdata;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      hi_start <= 1'b0;
    end else begin
      br_valid <= side_valid[2];
      hi_start <= start_delay[1];
    end
  end

  always_ff @(posedge clk_core) begin
    engine0_br_sys     <= systematic_word[0][5:0];
    engine0_br_sys_res <= systematic_word[0][21:18];
    engine1_br_sys     <= systematic_word[1][5:0];
    engine1_br_sys_res <= systematic_word[1][21:18];
    if (side_interleaved[2]) begin
      engine0_br_par     <= parity_word[0][17:12];
      engine0_br_par_res <= parity_word[0][29:26];
      engine1_br_par     <= parity_word[1][17:12];
      engine1_br_par_res <= parity_word[1][29:26];
    end else begin
      engine0_br_par     <= parity_word[0][11:6];
      engine0_br_par_res <= parity_word[0][25:22];
      engine1_br_par     <= parity_word[1][11:6];
      engine1_br_par_res <= parity_word[1][25:22];
    end
    engine0_br_apriori <= apriori[0];
    engine1_br_apriori <= apriori[1];
    engine0_br_addr    <= side_address[2];
    engine1_br_addr    <= {!side_address[2][9], side_address[2][8:0]};
  end

  // ----------------------------------------------------------------------------
  // Decision writes and block status
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bit_we <= '0;
    end else begin
      bit_we <= {2{engine0_ext_valid && hi_last}};
    end
  end

  always_ff @(posedge clk_core) begin
    bit_addr0 <= engine0_ext_addr;
    bit_addr1 <= engine1_ext_addr;
    bit_value <= {engine1_ext_decision, engine0_ext_decision};
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dropped_pending <= 1'b0;
    end else if (block_phase == BLOCK_FINISH) begin
      dropped_pending <= 1'b0;
    end else if (drop) begin
      dropped_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      output_status   <= '0;
      sequence_number <= '0;
      blocks_decoded  <= '0;
      blocks_dropped  <= '0;
    end else begin
      if (block_phase == BLOCK_FINISH) begin
        output_status   <= {iterations, correction_applied, dropped_pending || drop,
                            half_injected[held_half], half_inverted[held_half], sequence_number};
        sequence_number <= sequence_number + 8'd1;
        if (blocks_decoded != 16'hFFFF) begin
          blocks_decoded <= blocks_decoded + 16'd1;
        end
      end
      if (drop && blocks_dropped != 16'hFFFF) begin
        blocks_dropped <= blocks_dropped + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Estimator
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      estimator_sym_select <= '0;
      estimator_app_select <= '0;
    end else begin
      estimator_sym_select <= {estimator_sym_select[0], est_sym_rd_addr[9]};
      estimator_app_select <= {estimator_app_select[0], est_app_rd_addr[9]};
    end
  end

  assign est_sym_rd_data = estimator_sym_select[1] ? held_p1_hi : held_p1_lo;
  assign est_app_rd_data = estimator_app_select[1] ? ext_hi_p1_rdata : ext_lo_p1_rdata;

  // The latest estimate is kept with the exponent of its block, so the next
  // block can be corrected for a change of exponent.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      latest_c        <= 10'd256;
      latest_s        <= 10'd0;
      latest_exponent <= '0;
      latest_valid    <= 1'b0;
    end else if (release_half) begin
      latest_c        <= est_c;
      latest_s        <= est_s;
      latest_exponent <= half_exponent[held_half];
      latest_valid    <= 1'b1;
    end
  end

  assign est_result_c = latest_c;
  assign est_result_s = latest_s;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  for (genvar macro = 0; macro < 4; macro++) begin : g_symbol_ports
    sym_port0_single: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(writer_request[macro] && decoder_p0_request[macro]));
    sym_port1_single: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(estimator_sym_request[macro] && sym_p1_en_q[macro]));
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_extrinsic_ports
    ext_port1_single: assert property (@(posedge clk_core) disable iff (!rst_n)
      !(estimator_ext_request[macro] && ext_p1_en_q[macro]));
  end

  // Two writes on one extrinsic port 0 would show as addresses that do not
  // differ in bit 9.
  ext_write_banks: assert property (@(posedge clk_core) disable iff (!rst_n)
    !engine0_ext_valid || (engine0_ext_addr ^ engine1_ext_addr) == 10'h200);

  engines_in_step: assert property (@(posedge clk_core) disable iff (!rst_n)
    engine0_ext_valid == engine1_ext_valid && engine0_hi_done == engine1_hi_done);

  estimator_after_reads: assert property (@(posedge clk_core) disable iff (!rst_n)
    !estimating || (sym_p1_en_q == 4'd0 && ext_p1_en_q == 2'd0));

  // The decisions and a-posteriori LLRs of a block stay until its last byte
  // is taken and its estimate is done, however long dec_ready is held low.
  decisions_kept: assert property (@(posedge clk_core) disable iff (!rst_n)
    !((bit_we != 2'b00 || ext_p0_en != 2'b00) && (output_busy || est_busy)));

endmodule
