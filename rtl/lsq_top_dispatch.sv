// ============================================================================
// lsq_top_dispatch.sv
// Spine dispatch register toward the slices
// ============================================================================

module lsq_top_dispatch
  import lsq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Ingress register
  input  logic                      ingress_valid,
  input  logic [2:0]                ingress_op,
  input  logic [SLICES-1:0]         ingress_slices,
  input  logic [ENTRY_BITS-1:0]     ingress_entry,
  input  logic [SECTOR_BITS-1:0]    ingress_sector,
  input  logic [MASK_BITS-1:0]      ingress_mask,
  input  logic [DATA_BITS-1:0]      ingress_data,
  input  logic [GROUP_BITS-1:0]     ingress_group,
  input  logic [TAG_BITS-1:0]       ingress_tag,

  // Dispatch register, shared by all slices
  output logic [SLICES-1:0]         disp_valid,
  output logic [2:0]                disp_op,
  output logic [ENTRY_BITS-1:0]     disp_entry,
  output logic [SECTOR_BITS-1:0]    disp_addr,
  output logic [MASK_BITS-1:0]      disp_mask,
  output logic [DATA_BITS-1:0]      disp_data,
  output logic [GROUP_BITS-1:0]     disp_group,
  output logic [TAG_BITS-1:0]       disp_tag
);

  logic                             slice_access;
  logic                             dispatch_load;
  logic                             store_load;
  logic                             dispatch_clk;
  logic                             data_clk;
  logic [SLICES-1:0]                disp_valid_q;

  // LOAD, STORE, FENCE and BARRIER go to the slices
  assign slice_access  = ingress_op[2] == 1'b0;
  assign dispatch_load = ingress_valid && slice_access;
  assign store_load    = ingress_valid && ingress_op == OP_STORE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid_q <= '0;
    end else begin
      disp_valid_q <= dispatch_load ? ingress_slices : '0;
    end
  end

  lsq_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (dispatch_load),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  // store data only changes for stores
  lsq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (store_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    disp_op    <= ingress_op;
    disp_entry <= ingress_entry;
    disp_addr  <= ingress_sector;
    disp_mask  <= ingress_mask;
    disp_group <= ingress_group;
    disp_tag   <= ingress_tag;
  end

  always_ff @(posedge data_clk) begin
    disp_data <= ingress_data;
  end

  assign disp_valid = disp_valid_q;

endmodule
