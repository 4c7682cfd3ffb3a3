// ----------------------------------------------------------------------------
// llr_correction.sv  Scale and phase correction of one channel LLR
// ----------------------------------------------------------------------------

module llr_correction (
  input  logic [5:0] y,
  input  logic [3:0] r,
  input  logic [9:0] c,
  input  logic [9:0] s,
  output logic [6:0] y_corrected
);

  logic signed [16:0] product_sum;
  logic signed [8:0]  scaled;

  // Combinational: y * C + r * S + 128, then an arithmetic shift by 8
  assign product_sum = $signed(y) * $signed(c) + $signed(r) * $signed(s) + 17'sd128;
  assign scaled      = product_sum[16:8];

  // Saturate to -63..63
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
