// ----------------------------------------------------------------------------
// sram_symbol.sv  Symbol buffer macro, 512 x 32, with read capture
// ----------------------------------------------------------------------------

module sram_symbol (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) u_sram (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'b1111),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (macro_dout1)
  );

  // ----------------------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------------------

  // Read data arrive after the falling edge, leaving half a period. These
  // flops take the macro outputs with no logic in between and are not reset,
  // so nothing is added to that path.
  always_ff @(posedge clk) begin
    p0_rdata <= macro_dout0;
    p1_rdata <= macro_dout1;
  end

endmodule
