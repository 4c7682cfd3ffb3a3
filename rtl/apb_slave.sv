// ----------------------------------------------------------------------------
// apb_slave.sv  APB3 slave and request side of the register handshake
// ----------------------------------------------------------------------------

module apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        test_mode,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  output logic        slave_ready,
  input  logic        port_ready
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    WAIT_ACK = 2'd1,
    COMPLETE = 2'd2
  } state_t;

  state_t     state;
  logic [1:0] ready_wait;
  logic       core_ready;
  logic       port_ready_synced;
  logic       handshake_ready;
  logic       acknowledge_synced;
  logic       quiet;
  logic       access;
  logic       start;
  logic       reject;
  logic       abandon;
  logic       finish;

  // ----------------------------------------------------------------------------
  // Core reset and handshake state
  // ----------------------------------------------------------------------------

  // The view of rst_n is not cleared by presetn. After an APB reset alone the
  // slave then knows at once that the core is running, and it waits for the
  // handshake instead of refusing the access.
  reset_capture u_core_capture (
    .clk          (clk),
    .rst_n        (1'b1),
    .test_mode    (test_mode),
    .source_rst_n (core_reset_n),
    .quiet        (quiet),
    .capture      (slave_ready),
    .source_ready (core_ready)
  );

  assign quiet = (state == IDLE) && !request;

  bit_synchronizer u_port_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_ready),
    .q     (port_ready_synced)
  );

  // Resets act without synchronization in test mode, so there is nothing to
  // wait for.
  assign handshake_ready = port_ready_synced || test_mode;

  bit_synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------

  // An idle slave takes psel with penable as a transfer even when it missed
  // the setup phase, which happens right after its own reset is released.
  assign access  = (state == IDLE) && psel && penable;
  assign reject  = access && !core_ready && (ready_wait == 2'd3);
  assign start   = access && core_ready && handshake_ready && !acknowledge_synced;
  assign abandon = (state == WAIT_ACK) && !core_ready;
  assign finish  = (state == WAIT_ACK) && core_ready && acknowledge_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (reject) begin
            state <= COMPLETE;
          end else if (start) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (abandon || finish) begin
            state <= COMPLETE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // An access that finds the core in reset is held for three more cycles
  // before it is rejected. The release of rst_n takes that long to reach
  // core_ready, so an access that starts right after it is served normally.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_wait <= 2'd0;
    end else if (access && !core_ready && !reject) begin
      ready_wait <= ready_wait + 2'd1;
    end else begin
      ready_wait <= 2'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------------------

  // rst_n reaches the request only through abandon, on a clean edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (abandon || finish) begin
      request <= 1'b0;
    end
  end

  // Held address and data, qualified by the request
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= pwrite;
      request_addr  <= paddr[11:2];
      request_wdata <= pwdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else if (reject || abandon) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= 32'd0;
    end else if (finish) begin
      pready  <= 1'b1;
      pslverr <= response_error;
      prdata  <= response_rdata;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end
  end

endmodule
