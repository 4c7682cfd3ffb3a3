// ----------------------------------------------------------------------------
// sample_input.sv  Sample port registers and valid gating
// ----------------------------------------------------------------------------

module sample_input (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       smp_valid,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       rx_en,
  output logic       sample_valid,
  output logic [7:0] sample_i,
  output logic [7:0] sample_q
);

  logic       port_valid;
  logic [7:0] port_i;
  logic [7:0] port_q;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  // Nothing sits between the pins and these flops, to keep the input budget.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_i     <= '0;
      port_q     <= '0;
    end else begin
      port_valid <= smp_valid;
      port_i     <= smp_i;
      port_q     <= smp_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Receive enable
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
    end else begin
      sample_valid <= port_valid && rx_en;
      sample_i     <= port_i;
      sample_q     <= port_q;
    end
  end

endmodule
