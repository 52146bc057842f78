// ============================================================================
// lsq_slice_dep.sv
// Dependency matrix with column clears
// ============================================================================

module lsq_slice_dep
  import lsq_pkg::*;
(
  input  logic                clk,
  input  logic [ENTRIES-1:0]  alloc_hit,
  input  logic [ENTRIES-1:0]  alloc_candidate,
  input  logic [ENTRIES-1:0]  alloc_qualify,
  input  logic [ENTRIES-1:0]  column_clear,
  output logic [ENTRIES-1:0]  row_empty
);

  logic [ENTRIES-1:0][ENTRIES-1:0] dep_row;
  logic [ENTRIES-1:0]              write_hit;
  logic [ENTRIES-1:0]              write_candidate;
  logic [ENTRIES-1:0]              write_qualify;
  logic [ENTRIES-1:0]              write_row;

  // The new row is registered in two halves at the end of the compare
  // cycle and written into the matrix one cycle later, so the compare
  // result need not reach every row in its own cycle. Clears of both
  // cycles are applied.
  always_ff @(posedge clk) begin
    write_hit       <= alloc_hit;
    write_candidate <= alloc_candidate;
    write_qualify   <= alloc_qualify & ~column_clear;
  end

  assign write_row = write_candidate & write_qualify;

  // Rows and their empty flags need no reset: both are written after
  // allocation, and every use is qualified by the entry's valid bit. The
  // empty flag is held low in the two cycles after allocation, which keeps
  // the wide compare out of its path.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    logic [ENTRIES-1:0] kept;

    assign kept = dep_row[i] & ~column_clear;

    always_ff @(posedge clk) begin
      if (write_hit[i]) begin
        dep_row[i] <= write_row & ~column_clear;
      end else begin
        dep_row[i] <= kept;
      end
      row_empty[i] <= !alloc_hit[i] && !write_hit[i] && (kept == '0);
    end
  end

endmodule
