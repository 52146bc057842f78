// ============================================================================
// lsq_slice_age.sv
// Age matrix, one row of older entries per entry
// ============================================================================

module lsq_slice_age
  import lsq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [ENTRIES-1:0]               alloc_hit,
  input  logic [ENTRIES-1:0]               valid,
  output logic [ENTRIES-1:0][ENTRIES-1:0]  age_row
);

  // One bit per pair of entries i < j, set when j is older than i. The bit
  // is written at the allocation of the younger entry of the pair: a new
  // entry's row is set and its column cleared, so every entry valid at that
  // time reads as older. Rows hold stale bits for invalid entries, so every
  // reader masks them with the valid bits.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_upper
        logic older_q;

        always_ff @(posedge clk) begin
          if (alloc_hit[i]) begin
            older_q <= 1'b1;
          end else if (alloc_hit[j]) begin
            older_q <= 1'b0;
          end
        end

        assign age_row[i][j] = older_q;
      end else if (i > j) begin : g_lower
        assign age_row[i][j] = !g_row[j].g_column[i].g_upper.older_q;
      end else begin : g_self
        assign age_row[i][j] = 1'b0;
      end
    end
  end

  // The entry allocated in the previous cycle sees every other valid entry
  // as older
  logic [ENTRIES-1:0] newest;

  always_ff @(posedge clk) begin
    newest <= alloc_hit;
  end

  logic newest_bad;

  always_comb begin
    newest_bad = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (newest[i] && valid[i]) begin
        newest_bad = newest_bad | ((age_row[i] & valid) != (valid & ~newest));
      end
    end
  end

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

  a_newest_row: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en) !newest_bad);

endmodule
