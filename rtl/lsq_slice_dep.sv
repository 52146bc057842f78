// ============================================================================
// lsq_slice_dep.sv
// Dependency matrix with column clears
// ============================================================================

module lsq_slice_dep
  import lsq_pkg::*;
(
  input  logic                clk,
  input  logic [ENTRIES-1:0]  alloc_hit,
  input  logic [ENTRIES-1:0]  alloc_row,
  input  logic [ENTRIES-1:0]  column_clear,
  output logic [ENTRIES-1:0]  row_empty
);

  logic [ENTRIES-1:0][ENTRIES-1:0] dep_row;

  // Rows and their empty flags need no reset: both are written at
  // allocation, and every use is qualified by the entry's valid bit.
  // The empty flag is held low in the cycle after allocation, which keeps
  // the wide compare out of its path.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    logic [ENTRIES-1:0] kept;

    assign kept = dep_row[i] & ~column_clear;

    always_ff @(posedge clk) begin
      if (alloc_hit[i]) begin
        dep_row[i]   <= alloc_row & ~column_clear;
        row_empty[i] <= 1'b0;
      end else begin
        dep_row[i]   <= kept;
        row_empty[i] <= kept == '0;
      end
    end
  end

endmodule
