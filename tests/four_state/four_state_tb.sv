// ----------------------------------------------------------------------------
// four_state_tb.sv  Unknown outputs after reset, RTL under Icarus
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_NS     = 12.218;
  localparam real APB_NS      = 50.0;
  localparam int  CORE_RESET  = 16;
  localparam int  APB_RESET   = 5;
  localparam int  CHECK_FROM  = 40;
  localparam int  CYCLES      = 4000;
  localparam int  PORTS       = 10;

  // ----------------------------------------------------------------------------
  // Device with idle inputs
  // ----------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        pclk     = 1'b0;
  logic        rst_n    = 1'b0;
  logic        presetn  = 1'b0;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic        dec_last;
  logic [15:0] dec_status;
  logic        sts_code_lock;
  logic        sts_carrier_lock;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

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
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always #(APB_NS / 2) pclk = ~pclk;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  initial begin
    repeat (CORE_RESET) @(negedge clk_core);
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET) @(negedge pclk);
    presetn = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Unknown bits per port
  // ----------------------------------------------------------------------------

  string       name      [PORTS];
  int          width     [PORTS];
  int          first_bad [PORTS];
  int          bad_count [PORTS];
  logic [31:0] bad_bits  [PORTS];
  int          cycle = 0;

  task automatic sample(int index, string port, int bits, logic [31:0] value);
    logic [31:0] unknown = '0;
    for (int bit_index = 0; bit_index < bits; bit_index++)
      unknown[bit_index] = $isunknown(value[bit_index]);
    name[index]  = port;
    width[index] = bits;
    if (cycle < CHECK_FROM || unknown == '0) return;
    if (bad_count[index] == 0) first_bad[index] = cycle;
    bad_count[index]++;
    bad_bits[index] |= unknown;
  endtask

  initial begin
    for (int index = 0; index < PORTS; index++) begin
      bad_count[index] = 0;
      bad_bits[index]  = '0;
    end

    repeat (CYCLES) begin
      @(negedge clk_core);
      cycle++;
      sample(0, "dec_valid",        1,  32'(dec_valid));
      sample(1, "dec_data",         8,  32'(dec_data));
      sample(2, "dec_last",         1,  32'(dec_last));
      sample(3, "dec_status",       16, 32'(dec_status));
      sample(4, "sts_code_lock",    1,  32'(sts_code_lock));
      sample(5, "sts_carrier_lock", 1,  32'(sts_carrier_lock));
      sample(6, "prdata",           32, prdata);
      sample(7, "pready",           1,  32'(pready));
      sample(8, "pslverr",          1,  32'(pslverr));
      sample(9, "scan_out",         8,  32'(scan_out));
    end

    report();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------------

  task automatic report();
    int unknown_ports = 0;
    $display("checked clk_core cycles %0d to %0d, rst_n released at %0d, presetn after %0d pclk cycles",
             CHECK_FROM, CYCLES, CORE_RESET, APB_RESET);
    $display("port              width  unknown cycles  first cycle  unknown bits");
    for (int index = 0; index < PORTS; index++) begin
      if (bad_count[index] == 0) begin
        $display("%-16s  %5d  %14d  %11s  %s", name[index], width[index], 0, "-", "-");
      end else begin
        unknown_ports++;
        $display("%-16s  %5d  %14d  %11d  %h", name[index], width[index], bad_count[index], first_bad[index],
                 bad_bits[index]);
      end
    end
    if (unknown_ports == 0) $display("FOUR STATE PASS: %0d ports known in every cycle", PORTS);
    else $fatal(1, "FOUR STATE FAIL: %0d of %0d ports unknown", unknown_ports, PORTS);
  endtask

endmodule
