// ============================================================================
// lsq_top_fill.sv
// L1 fill input register and spine fill register
// ============================================================================

module lsq_top_fill
  import lsq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      scan_en,

  // L1 response port
  input  logic                      l1_rsp_valid,
  output logic                      l1_rsp_ready,
  input  logic [ID_BITS-1:0]        l1_rsp_id,
  input  logic [DATA_BITS-1:0]      l1_rsp_data,

  // Slices whose fill port is driven in the next cycle
  output logic [SLICES-1:0]         fill_block,

  // Slice fill ports
  output logic [SLICES-1:0]         fill_valid,
  output logic [ENTRY_BITS-1:0]     fill_entry,
  output logic [DATA_BITS-1:0]      fill_data
);

  logic                             ready_q;
  logic [ID_BITS-1:0]               input_id_q;
  logic [DATA_BITS-1:0]             input_data_q;
  logic [SLICES-1:0]                block_q;
  logic [SLICES-1:0]                spine_valid_q;
  logic [ENTRY_BITS-1:0]            spine_entry_q;
  logic [DATA_BITS-1:0]             spine_data_q;
  logic                             accept;
  logic                             input_clk;
  logic                             spine_clk;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  assign accept = l1_rsp_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  lsq_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_id_q   <= l1_rsp_id;
    input_data_q <= l1_rsp_data;
  end

  // The slice decode is registered from the port, so the return arbiter
  // sees fill_block straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_q <= '0;
    end else begin
      block_q <= accept ? (SLICES'(1) << l1_rsp_id[ID_BITS-1:ENTRY_BITS]) : '0;
    end
  end

  assign l1_rsp_ready = ready_q;

  // --------------------------------------------------------------------------
  // Spine fill register
  // --------------------------------------------------------------------------

  assign fill_block = block_q;

  lsq_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (block_q != '0),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_entry_q <= input_id_q[ENTRY_BITS-1:0];
    spine_data_q  <= input_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q <= '0;
    end else begin
      spine_valid_q <= block_q;
    end
  end

  assign fill_valid = spine_valid_q;
  assign fill_entry = spine_entry_q;
  assign fill_data  = spine_data_q;

endmodule
