// ----------------------------------------------------------------------------
// llr_correction.sv  Scale and phase correction of one channel LLR
// ----------------------------------------------------------------------------

module llr_correction (
  input  logic       clk_core,
  input  logic [5:0] y,
  input  logic [3:0] r,
  input  logic [9:0] c,
  input  logic [9:0] s,
  output logic [6:0] y_corrected
);

  logic [16:0] c_wide;
  logic [16:0] s_wide;
  logic [16:0] row     [11];
  logic [16:0] level_1 [8];
  logic [16:0] level_2 [6];
  logic [16:0] level_3 [4];
  logic [16:0] level_4 [3];
  logic [16:0] level_5 [2];
  logic [16:0] save_sum_q;
  logic [16:0] save_carry_q;
  logic [16:0] product_sum;
  logic signed [8:0] scaled;

  function automatic logic [33:0] carry_save(input logic [16:0] a, input logic [16:0] b, input logic [16:0] d);
    return {a ^ b ^ d, {(a[15:0] & b[15:0]) | (a[15:0] & d[15:0]) | (b[15:0] & d[15:0]), 1'b0}};
  endfunction

  // ==========================================================================
  // Partial products of y * C + r * S + 128
  // ==========================================================================

  // Rows modulo 2^17, which holds the exact sum. The sign rows are
  // complemented, and their plus one goes into bit 0 of a row shifted left.
  assign c_wide = {{7{c[9]}}, c};
  assign s_wide = {{7{s[9]}}, s};

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      row[index] = y[index] ? c_wide << index : '0;
    end
    row[5] = y[5] ? ~(c_wide << 5) : '0;
    row[1][0] = y[5];
    for (int index = 0; index < 3; index++) begin
      row[6+index] = r[index] ? s_wide << index : '0;
    end
    row[9] = r[3] ? ~(s_wide << 3) : '0;
    row[7][0] = r[3];
    row[10] = 17'd128;
  end

  // ==========================================================================
  // Carry-save tree, registered as two rows
  // ==========================================================================

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      {level_1[2*index], level_1[2*index+1]} = carry_save(row[3*index], row[3*index+1], row[3*index+2]);
    end
    level_1[6] = row[9];
    level_1[7] = row[10];

    for (int index = 0; index < 2; index++) begin
      {level_2[2*index], level_2[2*index+1]} = carry_save(level_1[3*index], level_1[3*index+1], level_1[3*index+2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];

    for (int index = 0; index < 2; index++) begin
      {level_3[2*index], level_3[2*index+1]} = carry_save(level_2[3*index], level_2[3*index+1], level_2[3*index+2]);
    end

    {level_4[0], level_4[1]} = carry_save(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    {level_5[0], level_5[1]} = carry_save(level_4[0], level_4[1], level_4[2]);
  end

  // y_corrected follows y and r by one cycle
  always_ff @(posedge clk_core) begin
    save_sum_q   <= level_5[0];
    save_carry_q <= level_5[1];
  end

  // ==========================================================================
  // Sum, rounding shift and saturation to -63..63
  // ==========================================================================

  assign product_sum = save_sum_q + save_carry_q;
  assign scaled      = product_sum[16:8];

  always_comb begin
    if (scaled > 9'sd63) begin
      y_corrected = 7'sd63;
    end else if (scaled < -9'sd63) begin
      y_corrected = -7'sd63;
    end else begin
      y_corrected = scaled[6:0];
    end
  end

endmodule
