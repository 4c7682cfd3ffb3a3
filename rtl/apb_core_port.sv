// ----------------------------------------------------------------------------
// apb_core_port.sv  Core side of the register handshake
// ----------------------------------------------------------------------------

module apb_core_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hs_rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        reg_write,
  output logic        reg_read,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic request_synced;
  logic serve;
  logic strobe;
  logic access_write;

  // ----------------------------------------------------------------------------
  // Request synchronizer
  // ----------------------------------------------------------------------------

  bit_synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (hs_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // ----------------------------------------------------------------------------
  // Register strobes
  // ----------------------------------------------------------------------------

  assign serve = request_synced && !acknowledge && !strobe;

  // The strobe is reset with the core and not with the handshake. A strobe
  // already issued when presetn is asserted then completes as one clean write
  // instead of being cut short next to a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= serve;
    end
  end

  // Access held from the APB side, stable while requested
  always_ff @(posedge clk) begin
    if (serve) begin
      access_write <= request_write;
      reg_addr     <= request_addr;
      reg_wdata    <= request_wdata;
    end
  end

  assign reg_write = strobe && access_write;
  assign reg_read  = strobe && !access_write;

  // ----------------------------------------------------------------------------
  // Response and acknowledge
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (strobe) begin
      response_rdata <= access_write ? 32'd0 : reg_rdata;
      response_error <= reg_error;
    end
  end

  always_ff @(posedge clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      acknowledge <= 1'b0;
    end else if (strobe) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
