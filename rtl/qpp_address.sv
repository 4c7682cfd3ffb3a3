// ----------------------------------------------------------------------------
// qpp_address.sv  Registered QPP interleaver address for K = 1,024
// ----------------------------------------------------------------------------

module qpp_address (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic [9:0] index,
  input  logic       permute,
  output logic [9:0] address
);

  logic [3:0] index_low;
  logic [3:0] low_square;
  logic [9:0] permuted;

  // 64 j^2 mod 1,024 depends on j mod 16 only, so a 4-bit square replaces
  // the full product.
  assign index_low  = index[3:0];
  assign low_square = index_low * index_low;
  assign permuted   = {index[4:0], 5'b0} - index + {low_square, 6'b0};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (permute) begin
      address <= permuted;
    end else begin
      address <= index;
    end
  end

endmodule
