// ============================================================================
// lsq_slice_input.sv
// Slice input register for dispatched accesses
// ============================================================================

module lsq_slice_input
  import lsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   disp_valid,
  input  logic [2:0]             disp_op,
  input  logic [ENTRY_BITS-1:0]  disp_entry,
  input  logic [SECTOR_BITS-1:0] disp_addr,
  input  logic [MASK_BITS-1:0]   disp_mask,
  input  logic [DATA_BITS-1:0]   disp_data,
  input  logic [GROUP_BITS-1:0]  disp_group,
  input  logic [TAG_BITS-1:0]    disp_tag,

  output logic                   in_valid,
  output logic [ENTRIES-1:0]     in_hit,
  output logic [2:0]             in_op,
  output logic [ENTRY_BITS-1:0]  in_entry,
  output logic [SECTOR_BITS-1:0] in_addr,
  output logic [MASK_BITS-1:0]   in_mask,
  output logic [DATA_BITS-1:0]   in_data,
  output logic [GROUP_BITS-1:0]  in_group,
  output logic [TAG_BITS-1:0]    in_tag
);

  logic               gated_clk;
  logic [ENTRIES-1:0] disp_hit;

  // Valid and entry one-hot
  // The entry is also registered decoded, because its one-hot drives the
  // age matrix and every entry in the allocation cycle.
  lsq_slice_decode u_entry_decode (
    .enable (disp_valid),
    .index  (disp_entry),
    .onehot (disp_hit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_hit   <= '0;
    end else begin
      in_valid <= disp_valid;
      in_hit   <= disp_hit;
    end
  end

  // Payload
  lsq_clock_gate u_gate (
    .clk       (clk),
    .enable    (disp_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    in_op    <= disp_op;
    in_entry <= disp_entry;
    in_addr  <= disp_addr;
    in_mask  <= disp_mask;
    in_data  <= disp_data;
    in_group <= disp_group;
    in_tag   <= disp_tag;
  end

endmodule
