// ----------------------------------------------------------------------------
// clock_gate_cells.v  Kit clock gate models for the gate-level bench
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Gate with scan enable
// ----------------------------------------------------------------------------
`define SDLCLKP(name) \
module name (input CLK, input GATE, input SCE, output GCLK); \
  reg enable; \
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE; \
  assign GCLK = CLK & enable; \
endmodule

`SDLCLKP(sky130_fd_sc_hd__sdlclkp_1)
`SDLCLKP(sky130_fd_sc_hd__sdlclkp_2)
`SDLCLKP(sky130_fd_sc_hd__sdlclkp_4)

// ----------------------------------------------------------------------------
// Gate without scan enable
// ----------------------------------------------------------------------------
`define DLCLKP(name) \
module name (input CLK, input GATE, output GCLK); \
  reg enable; \
  always @(CLK or GATE) if (!CLK) enable = GATE; \
  assign GCLK = CLK & enable; \
endmodule

`DLCLKP(sky130_fd_sc_hd__dlclkp_1)
`DLCLKP(sky130_fd_sc_hd__dlclkp_2)
`DLCLKP(sky130_fd_sc_hd__dlclkp_4)
