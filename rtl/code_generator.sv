// ----------------------------------------------------------------------------
// code_generator.sv  Gold code, code NCO and tap delay line
// ----------------------------------------------------------------------------

module code_generator #(
  parameter int NUM_CORR = 16
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                restart,
  input  logic                sample_valid,
  input  logic [3:0]          code_degree,
  input  logic [9:0]          code_taps1,
  input  logic [9:0]          code_taps2,
  input  logic [9:0]          code_init1,
  input  logic [9:0]          code_init2,
  input  logic [31:0]         freq_word,
  input  logic                slew_start,
  input  logic [10:0]         slew_length,
  input  logic                code_advance,
  output logic                slewing,
  output logic [NUM_CORR-1:0] taps,
  output logic                epoch
);

  // Fraction loaded into the code NCO when a slew ends, so that a
  // delay-locked loop starts a quarter chip from either sample boundary
  localparam logic [14:0] CENTRE_HIGH = 15'h4000;

  logic [3:0]  degree;
  logic [3:0]  top_bit;
  logic [9:0]  last_count;
  logic [9:0]  register1;
  logic [9:0]  register2;
  logic [9:0]  next1;
  logic [9:0]  next2;
  logic [9:0]  shifted1;
  logic [9:0]  shifted2;
  logic        feedback1;
  logic        feedback2;
  logic [9:0]  chip_count;
  logic        first_sample;
  logic        chip;

  logic [10:0] hold_count;
  logic        holding;
  logic        centre_pending;
  logic        advance_pending;
  logic        extra_advance;
  logic        nco_advance;
  logic [15:0] phase_low;
  logic [16:0] sum_low;
  logic        carry_low;
  logic [15:0] freq_high;
  logic        advance;
  logic        centre;
  logic        stage_valid;
  logic [15:0] phase_high;
  logic [16:0] sum_high;
  logic        chip_step;
  logic [1:0]  epoch_line;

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

  assign top_bit    = degree - 4'd1;
  assign last_count = 10'((11'd1 << degree) - 11'd2);

  // ----------------------------------------------------------------------------
  // Fibonacci registers
  // ----------------------------------------------------------------------------

  assign feedback1 = ^(register1 & code_taps1);
  assign feedback2 = ^(register2 & code_taps2);
  assign shifted1  = {1'b0, register1[9:1]};
  assign shifted2  = {1'b0, register2[9:1]};

  always_comb begin
    for (int position = 0; position < 10; position++) begin
      if (position == int'(top_bit)) begin
        next1[position] = feedback1;
        next2[position] = feedback2;
      end else if (position < int'(top_bit)) begin
        next1[position] = shifted1[position];
        next2[position] = shifted2[position];
      end else begin
        next1[position] = 1'b0;
        next2[position] = 1'b0;
      end
    end
  end

  assign chip = register1[0] ^ register2[0];

  // ----------------------------------------------------------------------------
  // Slew
  // ----------------------------------------------------------------------------

  // A slew holds the code for slew_length samples, which delays it by as
  // many half chips at the nominal rate. An advance steps the NCO once in a
  // cycle without a sample, which moves the code half a chip ahead.
  assign holding       = hold_count != '0;
  assign slewing       = holding;
  assign extra_advance = advance_pending && !sample_valid && !holding;
  assign nco_advance   = (sample_valid && !holding) || extra_advance;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hold_count     <= '0;
      centre_pending <= 1'b0;
    end else if (restart) begin
      hold_count     <= '0;
      centre_pending <= 1'b0;
    end else if (slew_start) begin
      hold_count     <= slew_length;
      centre_pending <= slew_length == '0;
    end else if (sample_valid && holding) begin
      hold_count     <= hold_count - 11'd1;
      centre_pending <= hold_count == 11'd1;
    end else if (nco_advance) begin
      centre_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      advance_pending <= 1'b0;
    end else if (restart || slew_start) begin
      advance_pending <= 1'b0;
    end else if (code_advance) begin
      advance_pending <= 1'b1;
    end else if (extra_advance) begin
      advance_pending <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Code NCO
  // ----------------------------------------------------------------------------

  // The 32-bit accumulator is split in two halves a cycle apart, and the
  // chip sequence follows the upper half. A sample in every cycle still
  // sees the steps of all earlier samples, because each stage updates
  // within one cycle.
  assign sum_low = {1'b0, phase_low} + {1'b0, freq_word[15:0]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      carry_low <= 1'b0;
      freq_high <= '0;
      advance   <= 1'b0;
      centre    <= 1'b0;
    end else if (restart) begin
      phase_low <= '0;
      carry_low <= 1'b0;
      freq_high <= '0;
      advance   <= 1'b0;
      centre    <= 1'b0;
    end else begin
      advance <= nco_advance;
      centre  <= nco_advance && (centre_pending || extra_advance);
      if (nco_advance) begin
        phase_low <= (centre_pending || extra_advance) ? 16'd0 : sum_low[15:0];
        carry_low <= sum_low[16];
        freq_high <= freq_word[31:16];
      end
    end
  end

  assign sum_high  = {1'b0, phase_high} + {1'b0, freq_high} + {16'd0, carry_low};
  assign chip_step = advance && sum_high[16];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_high  <= '0;
      stage_valid <= 1'b0;
    end else if (restart) begin
      phase_high  <= '0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= sample_valid;
      if (advance && centre) begin
        phase_high <= {sum_high[15], CENTRE_HIGH};
      end else if (advance) begin
        phase_high <= sum_high[15:0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Chip sequence
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      register1    <= 10'd1;
      register2    <= 10'd1;
      chip_count   <= '0;
      first_sample <= 1'b1;
    end else if (restart) begin
      register1    <= code_init1;
      register2    <= code_init2;
      chip_count   <= '0;
      first_sample <= 1'b1;
    end else if (chip_step) begin
      if (chip_count == last_count) begin
        register1    <= code_init1;
        register2    <= code_init2;
        chip_count   <= '0;
        first_sample <= 1'b1;
      end else begin
        register1    <= next1;
        register2    <= next2;
        chip_count   <= chip_count + 10'd1;
        first_sample <= 1'b0;
      end
    end else if (stage_valid) begin
      first_sample <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Tap delay line
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      taps       <= '0;
      epoch_line <= '0;
    end else if (restart) begin
      taps       <= '0;
      epoch_line <= '0;
    end else if (stage_valid) begin
      taps       <= {taps[NUM_CORR-2:0], chip};
      epoch_line <= {epoch_line[0], first_sample};
    end
  end

  // Tap 1 is the prompt tap
  assign epoch = epoch_line[1];

endmodule
