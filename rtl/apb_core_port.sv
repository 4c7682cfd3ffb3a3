// ----------------------------------------------------------------------------
// apb_core_port.sv  Core side of the register handshake
// ----------------------------------------------------------------------------

module apb_core_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_reset_n,
  input  logic        test_mode,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        port_ready,
  input  logic        slave_ready,

  output logic        reg_write,
  output logic        reg_read,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic request_synced;
  logic slave_ready_synced;
  logic apb_ready;
  logic quiet;
  logic armed;
  logic serve;
  logic strobe;
  logic access_write;

  // ----------------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------------

  bit_synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  bit_synchronizer u_slave_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slave_ready),
    .q     (slave_ready_synced)
  );

  // presetn clears only the capture flop in here. The handshake sees it
  // through apb_ready, on clk edges.
  reset_capture u_apb_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .source_rst_n (apb_reset_n),
    .quiet        (quiet),
    .capture      (port_ready),
    .source_ready (apb_ready)
  );

  assign quiet = !acknowledge && !strobe;

  // ----------------------------------------------------------------------------
  // Serving condition
  // ----------------------------------------------------------------------------

  // After rst_n the port waits until the slave reports that it has seen the
  // reset, and then for a low request. A request raised before the slave
  // knew of the reset has been abandoned by then and is never served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!slave_ready_synced) begin
      armed <= 1'b0;
    end else if (!request_synced) begin
      armed <= 1'b1;
    end
  end

  assign serve = armed && apb_ready && request_synced && !acknowledge && !strobe;

  // ----------------------------------------------------------------------------
  // Register strobes
  // ----------------------------------------------------------------------------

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (strobe) begin
      acknowledge <= 1'b1;
    end else if (!request_synced || !apb_ready) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
