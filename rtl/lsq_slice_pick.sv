// ============================================================================
// lsq_slice_pick.sv
// Round-robin pick of one entry
// ============================================================================

module lsq_slice_pick
  import lsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ENTRIES-1:0]    request,
  input  logic                  advance,
  output logic                  any,
  output logic [ENTRIES-1:0]    grant,
  output logic [ENTRY_BITS-1:0] index
);

  logic [ENTRIES-1:0] above_q;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] source;

  // Lowest request above the last grant, else the lowest overall
  assign upper  = request & above_q;
  assign source = (|upper) ? upper : request;
  assign grant  = source & (~source + ENTRIES'(1));
  assign any    = |request;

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

  a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & (grant - ENTRIES'(1))) == '0);

endmodule
