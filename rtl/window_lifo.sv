// ----------------------------------------------------------------------------
// window_lifo.sv  Backward metrics and branch inputs of one window
// ----------------------------------------------------------------------------

module window_lifo #(
  parameter int DEPTH        = 31,
  parameter int METRIC_WIDTH = 84,
  parameter int BRANCH_WIDTH = 26
) (
  input  logic                    clk_core,

  input  logic                    metric_write_enable,
  input  logic [4:0]              metric_write_pointer,
  input  logic [METRIC_WIDTH-1:0] write_metric,
  input  logic [4:0]              metric_read_pointer,
  output logic [METRIC_WIDTH-1:0] read_metric,

  input  logic                    branch_write_enable,
  input  logic [4:0]              branch_write_pointer,
  input  logic [BRANCH_WIDTH-1:0] write_branch,
  input  logic [4:0]              branch_read_pointer,
  output logic [BRANCH_WIDTH-1:0] read_branch
);

  logic [METRIC_WIDTH-1:0] metric_entry [DEPTH];
  logic [BRANCH_WIDTH-1:0] branch_entry [DEPTH];

  // ==========================================================================
  // Storage without reset
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (metric_write_enable) begin
      metric_entry[metric_write_pointer] <= write_metric;
    end
  end

  always_ff @(posedge clk_core) begin
    if (branch_write_enable) begin
      branch_entry[branch_write_pointer] <= write_branch;
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // The metric half is read without a register. Its write comes a cycle
  // after the read of the same entry, so the old value is still there.
  assign read_metric = metric_entry[metric_read_pointer];

  // The branch half is read a step early into a register outside this
  // module, where synthesis cannot fold it into the storage as a clocked read
  // port. An entry written in the same cycle is passed straight through.
  assign read_branch = branch_write_enable && branch_write_pointer == branch_read_pointer
                     ? write_branch
                     : branch_entry[branch_read_pointer];

endmodule
