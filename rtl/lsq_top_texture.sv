// ============================================================================
// lsq_top_texture.sv
// Two-stage texture bus pipeline on fab_clk
// ============================================================================

module lsq_top_texture
  import lsq_pkg::*;
(
  input  logic                 fab_clk,
  input  logic [TEX_BITS-1:0]  tex_in,
  output logic [TEX_BITS-1:0]  tex_out
);

  logic [TEX_BITS-1:0]         first_q;
  logic [TEX_BITS-1:0]         second_q;

  // no reset and no enable: the delay holds through a core reset
  always_ff @(posedge fab_clk) begin
    first_q  <= tex_in;
    second_q <= first_q;
  end

  assign tex_out = second_q;

endmodule
