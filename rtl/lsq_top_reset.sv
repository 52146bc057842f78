// ============================================================================
// lsq_top_reset.sv
// Core reset synchronizer and reset register
// ============================================================================

module lsq_top_reset (
  input  logic clk,
  input  logic core_rst_n,
  output logic rst_n,
  output logic port_rst_n
);

  logic synced;
  logic rst_q;

  lsq_sync u_sync (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (synced)
  );

  always_ff @(posedge clk) begin
    rst_q <= synced;
  end

  // Port handshake registers close as soon as the synchronizer output falls,
  // one cycle before the rest of the top is reset.
  assign rst_n      = rst_q;
  assign port_rst_n = rst_q && synced;

endmodule
