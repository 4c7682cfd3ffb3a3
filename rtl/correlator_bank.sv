// ----------------------------------------------------------------------------
// correlator_bank.sv  Correlators on a pipelined sample bus
// ----------------------------------------------------------------------------

module correlator_bank #(
  parameter int NUM_CORR = 16
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                mix_valid,
  input  logic [6:0]          mix_i,
  input  logic [6:0]          mix_q,
  input  logic [NUM_CORR-1:0] taps,
  input  logic                epoch,
  input  logic                dump_enable,
  input  logic                shift,
  output logic                dump_start,
  output logic                bank_ready,
  output logic [17:0]         early_i,
  output logic [17:0]         early_q,
  output logic [17:0]         prompt_i,
  output logic [17:0]         prompt_q,
  output logic [17:0]         late_i,
  output logic [17:0]         late_q
);

  // One bus register stage for every four correlators
  localparam int GROUP      = 4;
  localparam int NUM_GROUPS = (NUM_CORR + GROUP - 1) / GROUP;

  logic                arrival_valid;
  logic [6:0]          arrival_i;
  logic [6:0]          arrival_q;
  logic                head_valid;
  logic [6:0]          head_i;
  logic [6:0]          head_q;

  logic                pipe_valid [1:NUM_GROUPS-1];
  logic                pipe_epoch [1:NUM_GROUPS-1];
  logic                pipe_load  [1:NUM_GROUPS-1];
  logic [6:0]          pipe_i     [1:NUM_GROUPS-1];
  logic [6:0]          pipe_q     [1:NUM_GROUPS-1];
  logic [NUM_CORR-1:0] pipe_taps  [1:NUM_GROUPS-1];

  // Bus as seen by each group: the head, then one register stage per group
  wire                 bus_valid  [NUM_GROUPS];
  wire                 bus_epoch  [NUM_GROUPS];
  wire                 bus_load   [NUM_GROUPS];
  wire [6:0]           bus_i      [NUM_GROUPS];
  wire [6:0]           bus_q      [NUM_GROUPS];
  wire [NUM_CORR-1:0]  bus_taps   [NUM_GROUPS];

  wire [17:0]          dump_i     [NUM_CORR + 1];
  wire [17:0]          dump_q     [NUM_CORR + 1];

  // ----------------------------------------------------------------------------
  // Bus head
  // ----------------------------------------------------------------------------

  // The code generator takes two cycles from a mixed sample to its tap, so
  // the sample waits two registers here and meets its chip at the bus head.
  // The bus carries zero in cycles without a sample, which the correlators
  // rely on.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_i     <= '0;
      arrival_q     <= '0;
    end else if (mix_valid) begin
      arrival_valid <= 1'b1;
      arrival_i     <= mix_i;
      arrival_q     <= mix_q;
    end else begin
      arrival_valid <= 1'b0;
      arrival_i     <= '0;
      arrival_q     <= '0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_i     <= '0;
      head_q     <= '0;
    end else begin
      head_valid <= arrival_valid;
      head_i     <= arrival_i;
      head_q     <= arrival_q;
    end
  end

  assign bus_valid[0] = head_valid;
  assign bus_epoch[0] = epoch;
  assign bus_load[0]  = dump_enable;
  assign bus_i[0]     = head_i;
  assign bus_q[0]     = head_q;
  assign bus_taps[0]  = taps;
  assign dump_start   = head_valid && epoch && dump_enable;

  // ----------------------------------------------------------------------------
  // Bus stages
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < NUM_GROUPS; stage++) begin
        pipe_valid[stage] <= 1'b0;
        pipe_epoch[stage] <= 1'b0;
        pipe_load[stage]  <= 1'b0;
        pipe_i[stage]     <= '0;
        pipe_q[stage]     <= '0;
        pipe_taps[stage]  <= '0;
      end
    end else begin
      for (int stage = 1; stage < NUM_GROUPS; stage++) begin
        pipe_valid[stage] <= bus_valid[stage-1];
        pipe_epoch[stage] <= bus_epoch[stage-1];
        pipe_load[stage]  <= bus_load[stage-1];
        pipe_i[stage]     <= bus_i[stage-1];
        pipe_q[stage]     <= bus_q[stage-1];
        pipe_taps[stage]  <= bus_taps[stage-1];
      end
    end
  end

  for (genvar stage = 1; stage < NUM_GROUPS; stage++) begin : g_stage
    assign bus_valid[stage] = pipe_valid[stage];
    assign bus_epoch[stage] = pipe_epoch[stage];
    assign bus_load[stage]  = pipe_load[stage];
    assign bus_i[stage]     = pipe_i[stage];
    assign bus_q[stage]     = pipe_q[stage];
    assign bus_taps[stage]  = pipe_taps[stage];
  end

  // ----------------------------------------------------------------------------
  // Correlators
  // ----------------------------------------------------------------------------

  assign dump_i[NUM_CORR] = '0;
  assign dump_q[NUM_CORR] = '0;

  for (genvar index = 0; index < NUM_CORR; index++) begin : g_corr
    correlator u_correlator (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .sample_valid (bus_valid[index / GROUP]),
      .sample_i     (bus_i[index / GROUP]),
      .sample_q     (bus_q[index / GROUP]),
      .chip         (bus_taps[index / GROUP][index]),
      .epoch        (bus_epoch[index / GROUP]),
      .load         (bus_load[index / GROUP]),
      .shift        (shift),
      .shift_in_i   (dump_i[index + 1]),
      .shift_in_q   (dump_q[index + 1]),
      .dump_i       (dump_i[index]),
      .dump_q       (dump_q[index])
    );
  end

  // ----------------------------------------------------------------------------
  // Dump events
  // ----------------------------------------------------------------------------

  // Early, prompt and late sit in the first group and are loaded in the cycle
  // after dump_start. Every dump is loaded in the cycle of bank_ready.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= bus_valid[NUM_GROUPS-1] && bus_epoch[NUM_GROUPS-1] && bus_load[NUM_GROUPS-1];
    end
  end

  assign early_i  = dump_i[0];
  assign early_q  = dump_q[0];
  assign prompt_i = dump_i[1];
  assign prompt_q = dump_q[1];
  assign late_i   = dump_i[2];
  assign late_q   = dump_q[2];

endmodule
