// ============================================================================
// lsq_top_items.sv
// Top-generated returns: configuration, error and fence acknowledge
// ============================================================================

module lsq_top_items
  import lsq_pkg::*;
#(
  parameter int TOP_ITEMS = 8,
  parameter int TOP_BITS  = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Allocation in the pick cycle
  input  logic                       take,
  output logic                       free_any,
  output logic [TOP_BITS-1:0]        free_index,
  output logic                       all_free,
  output logic [TOP_ITEMS-1:0]       busy,

  // Contents from the ingress register
  input  logic                       write_valid,
  input  logic [TOP_BITS-1:0]        write_index,
  input  logic                       write_error,
  input  logic [GROUP_BITS-1:0]      write_group,
  input  logic [TAG_BITS-1:0]        write_tag,
  input  logic [31:0]                write_data,

  // Grant register
  input  logic                       top_grant,
  input  logic                       fence_grant,
  input  logic [ENTRY_BITS-1:0]      grant_entry,
  input  logic [GROUP_BITS-1:0]      fence_group,
  input  logic [TAG_BITS-1:0]        fence_tag,

  // Word for the spine return register, in the SRAM grant slot
  output logic                       word_valid,
  output logic [1:0]                 word_kind,
  output logic [GROUP_BITS-1:0]      word_group,
  output logic [TAG_BITS-1:0]        word_tag,
  output logic [31:0]                word_data
);

  logic [TOP_ITEMS-1:0]                 free_q;
  logic [TOP_ITEMS-1:0]                 free_lowest;
  logic [TOP_ITEMS-1:0]                 error_q;
  logic [TOP_ITEMS-1:0][GROUP_BITS-1:0] group_q;
  logic [TOP_ITEMS-1:0][TAG_BITS-1:0]   tag_q;
  logic [TOP_ITEMS-1:0][31:0]           data_q;

  // --------------------------------------------------------------------------
  // Free vector
  // --------------------------------------------------------------------------

  assign free_lowest = free_q & (~free_q + TOP_ITEMS'(1));
  assign free_any    = free_q != '0;
  assign all_free    = free_q == '1;
  assign busy        = ~free_q;

  always_comb begin
    free_index = '0;
    for (int k = 0; k < TOP_ITEMS; k++) begin
      free_index = free_index | (free_lowest[k] ? TOP_BITS'(k) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      for (int k = 0; k < TOP_ITEMS; k++) begin
        if (take && free_lowest[k]) begin
          free_q[k] <= 1'b0;
        end else if (top_grant && grant_entry == ENTRY_BITS'(k)) begin
          free_q[k] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Item table
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < TOP_ITEMS; k++) begin : gen_item
    logic row_clk;

    lsq_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (write_valid && write_index == TOP_BITS'(k)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic                  error_row_q;
    logic [GROUP_BITS-1:0] group_row_q;
    logic [TAG_BITS-1:0]   tag_row_q;
    logic [31:0]           data_row_q;

    always_ff @(posedge row_clk) begin
      error_row_q <= write_error;
      group_row_q <= write_group;
      tag_row_q   <= write_tag;
      data_row_q  <= write_error ? '0 : write_data;
    end

    assign error_q[k] = error_row_q;
    assign group_q[k] = group_row_q;
    assign tag_q[k]   = tag_row_q;
    assign data_q[k]  = data_row_q;
  end

  // --------------------------------------------------------------------------
  // Return stages
  // --------------------------------------------------------------------------
  // Two stages after the grant register put the word on the spine return
  // register in the same slot as a slice SRAM read granted in the same cycle.

  logic                      first_valid_q;
  logic [1:0]                first_kind_q;
  logic [GROUP_BITS-1:0]     first_group_q;
  logic [TAG_BITS-1:0]       first_tag_q;
  logic [31:0]               first_data_q;
  logic                      second_valid_q;
  logic [1:0]                second_kind_q;
  logic [GROUP_BITS-1:0]     second_group_q;
  logic [TAG_BITS-1:0]       second_tag_q;
  logic [31:0]               second_data_q;
  logic [1:0]                item_kind;
  logic [GROUP_BITS-1:0]     item_group;
  logic [TAG_BITS-1:0]       item_tag;
  logic [31:0]               item_data;
  logic                      first_load;
  logic                      first_clk;
  logic                      second_clk;

  always_comb begin
    item_kind = RET_CFG;
    item_group = '0;
    item_tag = '0;
    item_data = '0;
    for (int k = 0; k < TOP_ITEMS; k++) begin
      if (grant_entry == ENTRY_BITS'(k)) begin
        item_kind = error_q[k] ? RET_ERROR : RET_CFG;
        item_group = group_q[k];
        item_tag = tag_q[k];
        item_data = data_q[k];
      end
    end
  end

  assign first_load = top_grant || fence_grant;

  lsq_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  lsq_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid_q),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q  <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q  <= first_load;
      second_valid_q <= first_valid_q;
    end
  end

  always_ff @(posedge first_clk) begin
    first_kind_q  <= fence_grant ? RET_ACK : item_kind;
    first_group_q <= fence_grant ? fence_group : item_group;
    first_tag_q   <= fence_grant ? fence_tag : item_tag;
    first_data_q  <= fence_grant ? '0 : item_data;
  end

  always_ff @(posedge second_clk) begin
    second_kind_q  <= first_kind_q;
    second_group_q <= first_group_q;
    second_tag_q   <= first_tag_q;
    second_data_q  <= first_data_q;
  end

  assign word_valid = second_valid_q;
  assign word_kind  = second_kind_q;
  assign word_group = second_group_q;
  assign word_tag   = second_tag_q;
  assign word_data  = second_data_q;

endmodule
