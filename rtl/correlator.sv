// ----------------------------------------------------------------------------
// correlator.sv  I/Q integrate-and-dump correlator with scan register
// ----------------------------------------------------------------------------

module correlator (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [6:0]  sample_i,
  input  logic [6:0]  sample_q,
  input  logic        chip,
  input  logic        epoch,
  input  logic        load,
  input  logic        shift,
  input  logic [17:0] shift_in_i,
  input  logic [17:0] shift_in_q,
  output logic [17:0] dump_i,
  output logic [17:0] dump_q
);

  logic [6:0]  despread_i;
  logic [6:0]  despread_q;
  logic [17:0] addend_i;
  logic [17:0] addend_q;
  logic        restart;
  logic [7:0]  first_i;
  logic [7:0]  first_q;
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [17:0] accumulator_i;
  logic [17:0] accumulator_q;

  // ----------------------------------------------------------------------------
  // Despreading
  // ----------------------------------------------------------------------------

  // Chip 1 negates the sample as one's complement plus a carry into the sum.
  // The bus carries zero between samples, so the sum runs in every cycle and
  // the accumulators need no hold.
  assign despread_i = sample_i ^ {7{chip}};
  assign despread_q = sample_q ^ {7{chip}};
  assign addend_i   = {{11{despread_i[6]}}, despread_i};
  assign addend_q   = {{11{despread_q[6]}}, despread_q};

  // The epoch selects after the adder, so that its wide fan-out along the
  // bus runs in parallel with the carry chain. The first sample of a period
  // needs only eight bits.
  assign restart = sample_valid && epoch;
  assign first_i = {despread_i[6], despread_i} + {7'd0, chip};
  assign first_q = {despread_q[6], despread_q} + {7'd0, chip};
  assign sum_i   = accumulator_i + addend_i + {17'd0, chip};
  assign sum_q   = accumulator_q + addend_q + {17'd0, chip};

  // ----------------------------------------------------------------------------
  // Integration
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= restart ? {{10{first_i[7]}}, first_i} : sum_i;
      accumulator_q <= restart ? {{10{first_q[7]}}, first_q} : sum_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Dump and scan
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= '0;
      dump_q <= '0;
    end else if (sample_valid && epoch && load) begin
      dump_i <= accumulator_i;
      dump_q <= accumulator_q;
    end else if (shift) begin
      dump_i <= shift_in_i;
      dump_q <= shift_in_q;
    end
  end

endmodule
