// ============================================================================
// lsq_slice_pick.sv
// Round-robin pick of one entry
// ============================================================================

module lsq_slice_pick
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [ENTRIES-1:0]    request,
  input  logic                  advance,
  output logic                  any,
  output logic [ENTRIES-1:0]    grant,
  output logic [ENTRY_BITS-1:0] index
);

  logic [ENTRIES-1:0] above_q;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] upper_lowest;
  logic [ENTRIES-1:0] request_lowest;

  // Lowest request above the last grant, else the lowest overall.
  // Both candidates are isolated side by side and chosen last, which keeps
  // the wide OR of the upper half off the front of the carry chains.
  assign upper          = request & above_q;
  assign upper_lowest   = upper & (~upper + ENTRIES'(1));
  assign request_lowest = request & (~request + ENTRIES'(1));
  assign grant          = (|upper) ? upper_lowest : request_lowest;
  assign any            = |request;

  lsq_slice_encode u_encode (
    .onehot (grant),
    .index  (index)
  );

  // Pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && any) begin
      above_q <= ~(grant | (grant - ENTRIES'(1)));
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

  a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    (grant & (grant - ENTRIES'(1))) == '0);

endmodule
