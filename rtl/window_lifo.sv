// ----------------------------------------------------------------------------
// window_lifo.sv  Backward metrics and branch inputs of one window
// ----------------------------------------------------------------------------

module window_lifo #(
  parameter int DEPTH        = 31,
  parameter int METRIC_WIDTH = 84,
  parameter int BRANCH_WIDTH = 26
) (
  input  logic                    clk_core,
  input  logic                    write_enable,
  input  logic [4:0]              write_pointer,
  input  logic [METRIC_WIDTH-1:0] write_metric,
  input  logic [BRANCH_WIDTH-1:0] write_branch,
  input  logic [4:0]              branch_pointer,
  output logic [METRIC_WIDTH-1:0] read_metric,
  output logic [BRANCH_WIDTH-1:0] read_branch
);

  logic [METRIC_WIDTH-1:0] metric_entry [DEPTH];
  logic [BRANCH_WIDTH-1:0] branch_entry [DEPTH];

  // Storage without reset
  always_ff @(posedge clk_core) begin
    if (write_enable) begin
      metric_entry[write_pointer] <= write_metric;
      branch_entry[write_pointer] <= write_branch;
    end
  end

  // The metric half is read at the write address, before the entry is
  // replaced at the same clock edge. The branch half is read one step ahead.
  assign read_metric = metric_entry[write_pointer];
  assign read_branch = branch_entry[branch_pointer];

endmodule
