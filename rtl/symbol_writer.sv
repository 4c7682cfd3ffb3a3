// ----------------------------------------------------------------------------
// symbol_writer.sv  Step words and tail symbols of a block
// ----------------------------------------------------------------------------

module symbol_writer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic [5:0]  sym_x,
  input  logic [3:0]  sym_r,
  input  logic        sym_tail,
  input  logic        sym_last,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic        frame_inverted,
  input  logic [4:0]  frame_exponent,
  output logic        blk_start,
  output logic        wr_valid,
  output logic [10:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        blk_done,
  output logic        blk_inverted,
  output logic [4:0]  blk_exponent,
  output logic        blk_abort,
  output logic        receiving
);

  logic [1:0]  field;
  logic [10:0] address;
  logic [5:0]  systematic;
  logic [3:0]  systematic_residual;
  logic [5:0]  parity;
  logic [3:0]  parity_residual;
  logic        word_ready;
  logic        wr_last;

  // ----------------------------------------------------------------------------
  // Step assembly
  // ----------------------------------------------------------------------------

  // x, z and z' of one step arrive in that order, and the word is written
  // with z'.
  assign word_ready = sym_valid && (sym_tail || field == 2'd2);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      field               <= '0;
      address             <= '0;
      systematic          <= '0;
      systematic_residual <= '0;
      parity              <= '0;
      parity_residual     <= '0;
    end else if (frame_start || frame_abort) begin
      field               <= '0;
      address             <= '0;
    end else if (sym_valid) begin
      if (word_ready) begin
        field   <= '0;
        address <= address + 11'd1;
      end else begin
        field <= field + 2'd1;
      end

      if (field == 2'd0) begin
        systematic          <= sym_x;
        systematic_residual <= sym_r;
      end

      if (field == 2'd1) begin
        parity          <= sym_x;
        parity_residual <= sym_r;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Write stream
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last  <= 1'b0;
      wr_addr  <= '0;
      wr_data  <= '0;
    end else begin
      wr_valid <= word_ready && !frame_abort;
      wr_last  <= word_ready && sym_last;
      if (word_ready) begin
        wr_addr <= address;
        if (sym_tail) begin
          wr_data <= {22'd0, sym_r, sym_x};
        end else begin
          wr_data <= {2'b00, sym_r, parity_residual, systematic_residual, sym_x, parity, systematic};
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Block events
  // ----------------------------------------------------------------------------

  // A block counts as received from its start to the cycle of its last word.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (frame_start) begin
      receiving <= 1'b1;
    end else if (frame_abort || (wr_valid && wr_last)) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      blk_start    <= 1'b0;
      blk_done     <= 1'b0;
      blk_abort    <= 1'b0;
      blk_inverted <= 1'b0;
      blk_exponent <= '0;
    end else begin
      blk_start    <= frame_start;
      blk_done     <= wr_valid && wr_last;
      blk_abort    <= frame_abort;
      blk_inverted <= frame_inverted;
      blk_exponent <= frame_exponent;
    end
  end

endmodule
