// ============================================================================
// lsq_slice_free.sv
// Report of freed entries, one per cycle
// ============================================================================

module lsq_slice_free
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [ENTRIES-1:0]    free_now,
  input  logic                  alloc_valid,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  output logic                  free_valid,
  output logic [ENTRY_BITS-1:0] free_entry
);

  logic [ENTRIES-1:0]    pending;
  logic                  pick_any;
  logic [ENTRIES-1:0]    pick_grant;
  logic [ENTRY_BITS-1:0] pick_index;

  lsq_slice_pick u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (pending),
    .advance (1'b1),
    .any     (pick_any),
    .grant   (pick_grant),
    .index   (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= '0;
      free_valid <= 1'b0;
    end else begin
      pending    <= (pending & ~pick_grant) | free_now;
      free_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      free_entry <= pick_index;
    end
  end

  // An entry is dispatched again only after its report
  // Checks start once the reset has been low on four edges in a row,
  // more than any run that the reset registers' random start state can
  // give, so that no state before the reset is judged. Shift mode loads
  // the registers with states that the function never makes, so the
  // checks stop at scan_en and wait for the next reset. Only the
  // assertions read these registers.
  logic [2:0] reset_edges = '0;
  logic       checks_on   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (!rst_n && reset_edges == 3'd3) begin
      checks_on <= 1'b1;
    end
    if (scan_en) begin
      checks_on <= 1'b0;
    end
  end

  a_alloc_reported: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    alloc_valid |-> !pending[alloc_entry]);

endmodule
