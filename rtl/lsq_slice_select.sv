// ============================================================================
// lsq_slice_select.sv
// Youngest older store select and cover check
// ============================================================================

module lsq_slice_select
  import lsq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             fwd_disable,

  input  logic                             in_valid,
  input  logic [2:0]                       in_op,
  input  logic [ENTRY_BITS-1:0]            in_entry,
  input  logic [GROUP_BITS-1:0]            in_group,
  input  logic [ENTRIES-1:0]               store_match,
  input  logic [ENTRIES-1:0]               covering,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]  age_row,

  output logic                             resolve_valid,
  output logic [ENTRY_BITS-1:0]            resolve_entry,
  output logic [GROUP_BITS-1:0]            resolve_group,
  output logic                             resolve_forward,
  output logic [ENTRIES-1:0]               resolve_source,
  output logic [ENTRY_BITS-1:0]            resolve_source_index,
  output logic [ENTRIES-1:0]               protect
);

  logic [ENTRIES-1:0] match_q;
  logic [ENTRIES-1:0] covering_q;
  logic [ENTRIES-1:0] older;

  // Select stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= in_valid && (in_op == OP_LOAD);
    end
  end

  always_ff @(posedge clk) begin
    resolve_entry <= in_entry;
    resolve_group <= in_group;
    match_q       <= store_match;
    covering_q    <= covering;
  end

  // Youngest matching store: no other matching store is younger
  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      older = older | (match_q[i] ? age_row[i] : '0);
    end
  end

  assign resolve_source  = match_q & ~older;
  assign resolve_forward = resolve_valid && !fwd_disable && ((resolve_source & covering_q) != '0);
  assign protect         = resolve_valid ? match_q : '0;

  lsq_slice_encode u_encode (
    .onehot (resolve_source),
    .index  (resolve_source_index)
  );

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

  a_source_onehot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    resolve_valid |-> ((resolve_source & (resolve_source - ENTRIES'(1))) == '0));
  a_source_found: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    (resolve_valid && (match_q != '0)) |-> (resolve_source != '0));

endmodule
