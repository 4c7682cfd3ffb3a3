// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Scan flush through the eight chains of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int  CHAINS    = 8;
  localparam int  MARGIN    = 256;
  localparam int  CYCLES    = LONGEST_CHAIN + MARGIN;
  localparam real PERIOD_NS = 12.218;

  // ----------------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        pclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [7:0]  scan_in   = 8'd0;
  logic [7:0]  scan_out;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        sts_code_lock;
  logic        sts_carrier_lock;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  cecina_tcr dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .smp_valid        (1'b0),
    .smp_i            (8'd0),
    .smp_q            (8'd0),
    .dec_valid        (dec_valid),
    .dec_ready        (1'b0),
    .dec_data         (dec_data),
    .dec_last         (dec_last),
    .dec_status       (dec_status),
    .sts_code_lock    (sts_code_lock),
    .sts_carrier_lock (sts_carrier_lock),
    .pclk             (pclk),
    .presetn          (presetn),
    .paddr            (12'd0),
    .psel             (1'b0),
    .penable          (1'b0),
    .pwrite           (1'b0),
    .pwdata           (32'd0),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #25 pclk = ~pclk;

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  // Each chain gets 0110, a byte with its number, then its own PRBS31 run, so
  // that a chain delivered to the wrong output or shifted by any amount fails.
  bit sent     [CHAINS][CYCLES + 1];
  bit received [CHAINS][CYCLES + 1];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] prbs      = 31'h2A5C_0F31 ^ (31'(chain + 1) << 23);
      logic [11:0] lead_in   = {4'b0110, 4'b1010, 4'(chain)};
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        sent[chain][cycle] = cycle < 12 ? lead_in[11 - cycle] : prbs[0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Reset, then shift
  // ----------------------------------------------------------------------------

  initial begin
    repeat (4) @(negedge clk_core);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (2) @(negedge clk_core);

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) received[chain][cycle] = scan_out[chain];
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
      @(negedge clk_core);
    end

    check();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------------

  // Sample k is taken after k shift edges, so a chain of length L shows the
  // bit sent at k - L. The offset search over the last MARGIN samples gives
  // the length the netlist really has.
  function automatic bit aligned(int chain, int source, int offset, int first);
    for (int cycle = first; cycle <= CYCLES; cycle++)
      if (received[chain][cycle] != sent[source][cycle - offset]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check();
    int failures = 0;
    $display("chain  input        output        length  observed  bits  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length   = CHAIN_LENGTH[chain];
      string observed = "";
      string source   = "";
      int    found    = 0;
      bit    exact;
      for (int offset = 0; offset <= LONGEST_CHAIN + 1; offset++)
        if (aligned(chain, chain, offset, CYCLES - MARGIN + 1)) begin
          observed = {observed, observed == "" ? "" : ",", $sformatf("%0d", offset)};
          found++;
        end
      if (observed == "") observed = "none";
      exact = found == 1 && aligned(chain, chain, length, length);
      if (!exact) failures += 1;

      // Name the input whose pattern arrives here instead
      if (found == 0)
        for (int other = 0; other < CHAINS; other++)
          for (int offset = 0; offset <= LONGEST_CHAIN + 1; offset++)
            if (other != chain && aligned(chain, other, offset, CYCLES - MARGIN + 1))
              source = {source, $sformatf("  scan_in[%0d] arrives after %0d", other, offset)};

      $display("%-5d  scan_in[%0d]   scan_out[%0d]  %6d  %8s  %4d  %s%s", chain, chain, chain, length, observed,
               CYCLES - length + 1, exact ? "pass" : "FAIL", source);
    end
    if (failures == 0) $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    else $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
