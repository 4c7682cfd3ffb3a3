// ----------------------------------------------------------------------------
// code_estimator.sv  Code-aided LLR scale and phase estimate
// ----------------------------------------------------------------------------

module code_estimator (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  target,
  output logic        sym_rd_en,
  output logic [9:0]  sym_rd_addr,
  input  logic [31:0] sym_rd_data,
  output logic        app_rd_en,
  output logic [9:0]  app_rd_addr,
  input  logic [7:0]  app_rd_data,
  output logic        busy,
  output logic        done,
  output logic [9:0]  est_c,
  output logic [9:0]  est_s
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    DRAIN,
    MAGNITUDE,
    SQUARE_I,
    SQUARE_Q,
    CHECK,
    NUMERATOR,
    DIVIDE,
    RESULT,
    FINISH
  } phase_t;

  // Cycles from a read count to its data register: address, macro,
  // capture and data register
  localparam int READ_LATENCY = 4;

  phase_t                  phase;
  logic [10:0]             read_count;
  logic [READ_LATENCY-1:0] pipe_valid;
  logic [READ_LATENCY-1:0] pipe_pass;
  logic [READ_LATENCY-1:0] pipe_first;

  logic [29:0]        word;
  logic               decision;
  logic [2:0]         encoder_state;
  logic [2:0]         state_start;
  logic               feedback;
  logic               parity;
  logic signed [5:0]  llr_x;
  logic signed [5:0]  llr_z;
  logic signed [5:0]  llr_z2;
  logic signed [3:0]  res_x;
  logic signed [3:0]  res_z;
  logic signed [3:0]  res_z2;
  logic signed [7:0]  term_i;
  logic signed [5:0]  term_q;
  logic               term_valid;
  logic signed [17:0] sum_i;
  logic signed [15:0] sum_q;

  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;
  logic               negative_i;
  logic               negative_q;
  logic [7:0]         target_times_3;
  logic [47:0]        work;
  logic [47:0]        work_next;
  logic [47:0]        operand;
  logic [47:0]        operand_next;
  logic [16:0]        multiplier;
  logic [34:0]        energy;
  logic [4:0]         step_count;
  logic [9:0]         quotient;
  logic               second_result;
  logic [2:0]         chunk;
  logic               carry;
  logic [7:0]         work_chunk;
  logic [7:0]         operand_chunk;
  logic               dividing;
  logic               subtract;
  logic               divide_add;
  logic [7:0]         adder_b;
  logic               adder_carry;
  logic [8:0]         adder_sum;
  logic               last_chunk;
  logic [8:0]         clamped;

  // ----------------------------------------------------------------------------
  // Read addresses
  // ----------------------------------------------------------------------------

  // The first pass reads step k with the decision at k, the second step j
  // with the decision at pi(j).
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (phase == READ) begin
      read_count <= read_count + 11'd1;
    end else begin
      read_count <= '0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sym_rd_en   <= 1'b0;
      sym_rd_addr <= '0;
    end else begin
      sym_rd_en   <= phase == READ;
      sym_rd_addr <= read_count[9:0];
    end
  end

  qpp_address u_app_address (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .index    (read_count[9:0]),
    .permute  (read_count[10]),
    .address  (app_rd_addr)
  );

  assign app_rd_en = sym_rd_en;

  // ----------------------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_pass  <= '0;
      pipe_first <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], phase == READ};
      pipe_pass  <= {pipe_pass[READ_LATENCY-2:0], read_count[10]};
      pipe_first <= {pipe_first[READ_LATENCY-2:0], read_count[9:0] == 10'd0};
    end
  end

  always_ff @(posedge clk_core) begin
    word     <= sym_rd_data[29:0];
    decision <= app_rd_data[7];
  end

  // ----------------------------------------------------------------------------
  // Re-encoding
  // ----------------------------------------------------------------------------

  // Both passes restart their encoder in state 0
  assign state_start = pipe_first[3] ? 3'd0 : encoder_state;
  assign feedback    = decision ^ state_start[1] ^ state_start[0];
  assign parity      = feedback ^ state_start[2] ^ state_start[0];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      encoder_state <= '0;
    end else if (pipe_valid[3]) begin
      encoder_state <= {feedback, state_start[2], state_start[1]};
    end
  end

  assign llr_x  = word[5:0];
  assign llr_z  = word[11:6];
  assign llr_z2 = word[17:12];
  assign res_x  = word[21:18];
  assign res_z  = word[25:22];
  assign res_z2 = word[29:26];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_i     <= '0;
      term_q     <= '0;
    end else begin
      term_valid <= pipe_valid[3];
      if (pipe_pass[3]) begin
        term_i <= parity ? -8'(llr_z2) : 8'(llr_z2);
        term_q <= parity ? -6'(res_z2) : 6'(res_z2);
      end else begin
        term_i <= (decision ? -8'(llr_x) : 8'(llr_x)) + (parity ? -8'(llr_z) : 8'(llr_z));
        term_q <= (decision ? -6'(res_x) : 6'(res_x)) + (parity ? -6'(res_z) : 6'(res_z));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Correlation sums
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (start) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (term_valid) begin
      sum_i <= sum_i + 18'(term_i);
      sum_q <= sum_q + 16'(term_q);
    end
  end

  // ----------------------------------------------------------------------------
  // Shared adder
  // ----------------------------------------------------------------------------

  // The squares, the numerators 3 T |A| 2^18 and the division share one
  // 8-bit adder that works through the 48-bit operands in six chunks, a
  // chunk per cycle, because a wider carry chain leaves too little of the
  // period for placed wire. Both operands rotate by one chunk per cycle, so
  // the adder always reads bits 7:0 and writes bits 47:40, and no chunk
  // select sits on the carry path.
  assign work_chunk    = work[7:0];
  assign operand_chunk = operand[7:0];
  assign subtract      = dividing && !divide_add;
  assign adder_b       = (operand_chunk & {8{dividing || multiplier[0]}}) ^ {8{subtract}};
  assign adder_carry   = (chunk == 3'd0) ? subtract : carry;
  assign adder_sum     = {1'b0, work_chunk} + {1'b0, adder_b} + {8'd0, adder_carry};
  assign last_chunk    = chunk == 3'd5;
  assign work_next     = {adder_sum[7:0], work[47:8]};
  assign operand_next  = {operand[7:0], operand[47:8]};
  assign clamped       = quotient[9] ? 9'd511 : quotient[8:0];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      chunk <= '0;
      carry <= 1'b0;
    end else if (phase == SQUARE_I || phase == SQUARE_Q || phase == NUMERATOR || phase == DIVIDE) begin
      chunk <= last_chunk ? 3'd0 : chunk + 3'd1;
      carry <= adder_sum[8];
    end else begin
      chunk <= '0;
      carry <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Estimate sequence
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      target_times_3 <= '0;
      magnitude_i    <= '0;
      magnitude_q    <= '0;
      negative_i     <= 1'b0;
      negative_q     <= 1'b0;
      work           <= '0;
      operand        <= '0;
      dividing       <= 1'b0;
      divide_add     <= 1'b0;
      multiplier     <= '0;
      energy         <= '0;
      step_count     <= '0;
      quotient       <= '0;
      second_result  <= 1'b0;
      est_c          <= 10'd256;
      est_s          <= 10'd0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            target_times_3 <= {2'b00, target} + {1'b0, target, 1'b0};
            phase          <= READ;
          end
        end

        READ: begin
          if (read_count == 11'd2047) begin
            phase <= DRAIN;
          end
        end

        DRAIN: begin
          if (pipe_valid == '0 && !term_valid) begin
            phase <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          negative_i  <= sum_i < 0;
          negative_q  <= sum_q < 0;
          magnitude_i <= sum_i < 0 ? 17'(-sum_i) : 17'(sum_i);
          magnitude_q <= sum_q < 0 ? 17'(-sum_q) : 17'(sum_q);
          work        <= '0;
          operand     <= sum_i < 0 ? 48'(-sum_i) : 48'(sum_i);
          multiplier  <= sum_i < 0 ? 17'(-sum_i) : 17'(sum_i);
          step_count  <= '0;
          phase       <= SQUARE_I;
        end

        SQUARE_I: begin
          work    <= work_next;
          operand <= operand_next;
          if (last_chunk) begin
            operand    <= operand_next << 1;
            multiplier <= multiplier >> 1;
            step_count <= step_count + 5'd1;
            if (step_count == 5'd16) begin
              operand    <= 48'(magnitude_q);
              multiplier <= magnitude_q;
              step_count <= '0;
              phase      <= SQUARE_Q;
            end
          end
        end

        SQUARE_Q: begin
          work    <= work_next;
          operand <= operand_next;
          if (last_chunk) begin
            operand    <= operand_next << 1;
            multiplier <= multiplier >> 1;
            step_count <= step_count + 5'd1;
            if (step_count == 5'd16) begin
              phase <= CHECK;
            end
          end
        end

        CHECK: begin
          energy        <= work[34:0];
          second_result <= 1'b0;
          if (work == '0) begin
            est_c <= 10'd256;
            est_s <= 10'd0;
            phase <= FINISH;
          end else begin
            work       <= '0;
            operand    <= {13'd0, magnitude_i, 18'd0};
            multiplier <= {9'd0, target_times_3};
            step_count <= '0;
            phase      <= NUMERATOR;
          end
        end

        NUMERATOR: begin
          work    <= work_next;
          operand <= operand_next;
          if (last_chunk) begin
            operand    <= operand_next << 1;
            multiplier <= multiplier >> 1;
            step_count <= step_count + 5'd1;
            if (step_count == 5'd7) begin
              operand    <= {4'd0, energy, 9'd0};
              dividing   <= 1'b1;
              divide_add <= 1'b0;
              step_count <= '0;
              quotient   <= '0;
              phase      <= DIVIDE;
            end
          end
        end

        // Non-restoring: the remainder is kept even when negative, and its
        // sign (bit 47) makes the next step add instead of subtract. This gives
        // the quotient of the restoring division without a restore select
        // behind the carry chain. Step 0 compares with 512 D, and a one there
        // clamps the result to 511.
        DIVIDE: begin
          work    <= work_next;
          operand <= operand_next;
          if (last_chunk) begin
            divide_add <= adder_sum[7];
            quotient   <= {quotient[8:0], !adder_sum[7]};
            operand    <= operand_next >> 1;
            step_count <= step_count + 5'd1;
            if (step_count == 5'd9) begin
              dividing <= 1'b0;
              phase    <= RESULT;
            end
          end
        end

        RESULT: begin
          if (!second_result) begin
            est_c         <= negative_i ? -10'(clamped) : 10'(clamped);
            second_result <= 1'b1;
            work          <= '0;
            operand       <= {13'd0, magnitude_q, 18'd0};
            multiplier    <= {9'd0, target_times_3};
            step_count    <= '0;
            phase         <= NUMERATOR;
          end else begin
            est_s <= negative_q ? -10'(clamped) : 10'(clamped);
            phase <= FINISH;
          end
        end

        FINISH: begin
          done  <= 1'b1;
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = phase != IDLE;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // dividing is a decoded copy of the phase that keeps the phase compare off
  // the adder's select lines.
  dividing_follows_phase: assert property (@(posedge clk_core) disable iff (!rst_n)
    dividing == (phase == DIVIDE));

endmodule
