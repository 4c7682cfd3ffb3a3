// ----------------------------------------------------------------------------
// tcr_apb_master.sv  APB3 master tasks for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tcr_apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Hang limit in access cycles
  int unsigned timeout_cycles = 64;

  int unsigned transfers      = 0;
  int unsigned timeouts       = 0;
  int unsigned last_wait      = 0;
  logic        busy           = 1'b0;
  logic        access         = 1'b0;
  logic        abort_request  = 1'b0;
  logic        aborted        = 1'b0;

  initial begin
    paddr   = 12'h000;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = 32'h0;
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  // Signals change on the falling edge, so the slave sees them settled at
  // the rising edge.
  task automatic setup_phase(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    busy    = 1'b1;
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'hDEAD_BEEF;
    psel    = 1'b1;
    penable = 1'b0;
  endtask

  // Wait for pready
  task automatic wait_ready(output logic [31:0] read_data, output logic error, output logic timed_out);
    int unsigned waited;

    access    = 1'b1;
    waited    = 0;
    timed_out = 1'b0;
    aborted   = 1'b0;
    forever begin
      @(posedge pclk);
      waited = waited + 1;
      if (pready === 1'b1)
        break;
      if (abort_request) begin
        aborted = 1'b1;
        break;
      end
      if (waited >= timeout_cycles) begin
        timed_out = 1'b1;
        timeouts  = timeouts + 1;
        break;
      end
    end
    read_data     = prdata;
    error         = pslverr;
    last_wait     = waited;
    access        = 1'b0;
    abort_request = 1'b0;
    transfers     = transfers + 1;
  endtask

  task automatic access_phase(output logic [31:0] read_data, output logic error, output logic timed_out);
    @(negedge pclk);
    penable = 1'b1;
    wait_ready(read_data, error, timed_out);
  endtask

  task automatic idle();
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    busy    = 1'b0;
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic transfer(input  logic        write,
                          input  logic [11:0] address,
                          input  logic [31:0] data,
                          output logic [31:0] read_data,
                          output logic        error,
                          output logic        timed_out);
    setup_phase(write, address, data);
    access_phase(read_data, error, timed_out);
    idle();
  endtask

  // Back-to-back writes
  task automatic write_burst(input  logic [11:0] address,
                             input  logic [31:0] data [],
                             output int          errors,
                             output logic        timed_out);
    logic [31:0] read_data;
    logic        error;

    errors    = 0;
    timed_out = 1'b0;
    foreach (data[n]) begin
      setup_phase(1'b1, address, data[n]);
      access_phase(read_data, error, timed_out);
      if (error !== 1'b0)
        errors = errors + 1;
      if (timed_out || aborted)
        break;
    end
    idle();
  endtask

  // Access without setup phase
  task automatic transfer_without_setup(input  logic        write,
                                        input  logic [11:0] address,
                                        input  logic [31:0] data,
                                        output logic [31:0] read_data,
                                        output logic        error,
                                        output logic        timed_out);
    @(negedge pclk);
    busy    = 1'b1;
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'hDEAD_BEEF;
    psel    = 1'b1;
    penable = 1'b1;
    wait_ready(read_data, error, timed_out);
    idle();
  endtask

  // Held access
  task automatic hold_access(input  logic        write,
                             input  logic [11:0] address,
                             input  logic [31:0] data,
                             input  int          cycles,
                             output int          ready_count);
    setup_phase(write, address, data);
    @(negedge pclk);
    penable     = 1'b1;
    ready_count = 0;
    repeat (cycles) begin
      @(posedge pclk);
      if (pready !== 1'b0)
        ready_count = ready_count + 1;
    end
    idle();
  endtask

endmodule
