// ----------------------------------------------------------------------------
// carrier_nco.sv  Carrier NCO, sine table and complex mixer
// ----------------------------------------------------------------------------

module carrier_nco (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [31:0] freq_word,
  output logic        mix_valid,
  output logic [6:0]  mix_i,
  output logic [6:0]  mix_q
);

  logic [15:0]       phase_low;
  logic [16:0]       sum_low;
  logic              carry_low;
  logic [15:0]       freq_high;
  logic [15:0]       phase_high;
  logic              phase_valid;
  logic [7:0]        phase_i;
  logic [7:0]        phase_q;
  logic [5:0]        table_index;
  logic [1:0]        quadrant;
  logic [3:0]        offset;
  logic [4:0]        sine_near;
  logic [4:0]        sine_far;
  logic signed [5:0] cosine_value;
  logic signed [5:0] sine_value;

  logic              table_valid;
  logic signed [7:0] table_i;
  logic signed [7:0] table_q;
  logic signed [5:0] table_cosine;
  logic signed [5:0] table_sine;

  logic              product_valid;
  logic signed [13:0] product_ic;
  logic signed [13:0] product_qs;
  logic signed [13:0] product_qc;
  logic signed [13:0] product_is;

  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;

  // ----------------------------------------------------------------------------
  // Quarter-wave sine table
  // ----------------------------------------------------------------------------

  // Entry k is 31 sin(2 pi (k + 0.5) / 64). The half step puts each entry at
  // the centre of the phase interval that the six top phase bits select.
  function automatic logic [4:0] quarter_sine(input logic [3:0] index);
    case (index)
      4'd0:    quarter_sine = 5'd2;
      4'd1:    quarter_sine = 5'd5;
      4'd2:    quarter_sine = 5'd8;
      4'd3:    quarter_sine = 5'd10;
      4'd4:    quarter_sine = 5'd13;
      4'd5:    quarter_sine = 5'd16;
      4'd6:    quarter_sine = 5'd18;
      4'd7:    quarter_sine = 5'd21;
      4'd8:    quarter_sine = 5'd23;
      4'd9:    quarter_sine = 5'd25;
      4'd10:   quarter_sine = 5'd27;
      4'd11:   quarter_sine = 5'd28;
      4'd12:   quarter_sine = 5'd29;
      4'd13:   quarter_sine = 5'd30;
      default: quarter_sine = 5'd31;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Phase accumulator
  // ----------------------------------------------------------------------------

  // The 32-bit accumulator is split in two halves a cycle apart. The sample
  // waits one register, so that the upper half holds its phase when it
  // reaches the table.
  assign sum_low = {1'b0, phase_low} + {1'b0, freq_word[15:0]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_low   <= '0;
      carry_low   <= 1'b0;
      freq_high   <= '0;
      phase_valid <= 1'b0;
      phase_i     <= '0;
      phase_q     <= '0;
    end else begin
      phase_valid <= sample_valid;
      phase_i     <= sample_i;
      phase_q     <= sample_q;
      if (sample_valid) begin
        phase_low <= sum_low[15:0];
        carry_low <= sum_low[16];
        freq_high <= freq_word[31:16];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (phase_valid) begin
      phase_high <= phase_high + freq_high + {15'd0, carry_low};
    end
  end

  // ----------------------------------------------------------------------------
  // Table lookup
  // ----------------------------------------------------------------------------

  assign table_index = phase_high[15:10];
  assign quadrant    = table_index[5:4];
  assign offset      = table_index[3:0];
  assign sine_near   = quarter_sine(offset);
  assign sine_far    = quarter_sine(~offset);

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine_value   = $signed({1'b0, sine_near});
        cosine_value = $signed({1'b0, sine_far});
      end
      2'd1: begin
        sine_value   = $signed({1'b0, sine_far});
        cosine_value = -$signed({1'b0, sine_near});
      end
      2'd2: begin
        sine_value   = -$signed({1'b0, sine_near});
        cosine_value = -$signed({1'b0, sine_far});
      end
      default: begin
        sine_value   = -$signed({1'b0, sine_far});
        cosine_value = $signed({1'b0, sine_near});
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_valid  <= 1'b0;
      table_i      <= '0;
      table_q      <= '0;
      table_cosine <= '0;
      table_sine   <= '0;
    end else begin
      table_valid  <= phase_valid;
      table_i      <= phase_i;
      table_q      <= phase_q;
      table_cosine <= cosine_value;
      table_sine   <= sine_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_ic    <= '0;
      product_qs    <= '0;
      product_qc    <= '0;
      product_is    <= '0;
    end else begin
      product_valid <= table_valid;
      product_ic    <= table_i * table_cosine;
      product_qs    <= table_q * table_sine;
      product_qc    <= table_q * table_cosine;
      product_is    <= table_i * table_sine;
    end
  end

  // ----------------------------------------------------------------------------
  // Rotation by exp(-j phase)
  // ----------------------------------------------------------------------------

  // The table peaks at 31.4, so the rotated sum stays within +-5,700 and the
  // shift by seven leaves +-45, which fits seven bits without saturation.
  assign sum_i = 15'(product_ic) + 15'(product_qs) + 15'sd64;
  assign sum_q = 15'(product_qc) - 15'(product_is) + 15'sd64;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_i     <= '0;
      mix_q     <= '0;
    end else begin
      mix_valid <= product_valid;
      mix_i     <= 7'(sum_i >>> 7);
      mix_q     <= 7'(sum_q >>> 7);
    end
  end

endmodule
