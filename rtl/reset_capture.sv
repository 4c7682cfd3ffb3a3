// ----------------------------------------------------------------------------
// reset_capture.sv  Foreign reset capture with two-flop synchronizer
// ----------------------------------------------------------------------------

module reset_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic source_rst_n,
  input  logic quiet,
  output logic capture,
  output logic source_ready
);

  logic synced;

  // ----------------------------------------------------------------------------
  // Capture flop
  // ----------------------------------------------------------------------------

  // The foreign reset clears this flop and nothing else. It is set again only
  // after the synchronized copy has shown the reset and this end has gone
  // quiet. A pulse of any width is therefore seen, and the other domain finds
  // the flop set only once this end has dropped its part of the handshake.
  always_ff @(posedge clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      capture <= 1'b0;
    end else if (!synced && quiet) begin
      capture <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Synchronizer
  // ----------------------------------------------------------------------------

  bit_synchronizer u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture),
    .q     (synced)
  );

  // In test mode the port also acts at once, as in reset_sync. The capture
  // still holds a pulse that falls between two edges.
  assign source_ready = test_mode ? (source_rst_n && synced) : synced;

endmodule
