// ----------------------------------------------------------------------------
// clock_mux.sv  Static clock select for test mode
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select_test is static in every mode, so a plain multiplexer cell is used
  // and no glitch-free switching is needed.
  sky130_fd_sc_hd__mux2_1 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
