// ----------------------------------------------------------------------------
// apb_slave.sv  APB3 slave and request side of the register handshake
// ----------------------------------------------------------------------------

module apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hs_rst_n,
  input  logic        core_ready,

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
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    WAIT_ACK = 2'd1,
    COMPLETE = 2'd2
  } state_t;

  state_t     state;
  logic [1:0] ready_wait;
  logic       acknowledge_synced;
  logic       access;
  logic       start;
  logic       reject;
  logic       abandon;
  logic       finish;

  // ----------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ----------------------------------------------------------------------------

  bit_synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (hs_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------

  // An idle slave takes psel with penable as a transfer even when it missed
  // the setup phase, which happens right after its own reset is released.
  assign access  = (state == IDLE) && psel && penable;
  assign reject  = access && !core_ready && (ready_wait == 2'd2);
  assign start   = access && core_ready && !acknowledge_synced;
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

  // An access that finds the core in reset is held for two more cycles before
  // it is rejected. The core reset takes that long to cross into this clock,
  // so an access that starts right after rst_n rises is served normally.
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

  // Either reset clears the request, which belongs to the handshake. It is
  // raised only while the core end is out of reset.
  always_ff @(posedge clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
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
