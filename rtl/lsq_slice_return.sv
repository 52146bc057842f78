// ============================================================================
// lsq_slice_return.sv
// Grant handling, return register and ready pulses
// ============================================================================

module lsq_slice_return
  import lsq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Entry fields
  input  logic [ENTRIES-1:0][MASK_BITS-1:0]    entry_mask,
  input  logic [ENTRIES-1:0][GROUP_BITS-1:0]   entry_group,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0]     entry_tag,

  // Grant from the top
  input  logic                                 grant_valid,
  input  logic [ENTRY_BITS-1:0]                grant_entry,
  input  logic                                 grant_staged,
  output logic                                 grant_read,

  // Word sources
  input  logic [DATA_BITS-1:0]                 stage_data,
  input  logic [ENTRY_BITS-1:0]                stage_entry,
  input  logic [GROUP_BITS-1:0]                stage_group,
  input  logic [DATA_BITS-1:0]                 return_rdata,

  // Forward read landing in the staging register
  input  logic                                 fwd_land,
  input  logic [ENTRY_BITS-1:0]                fwd_land_load,

  // Return SRAM writes
  input  logic                                 fill_valid,
  input  logic [ENTRY_BITS-1:0]                fill_entry,
  input  logic                                 writeback_go,

  // Return register
  output logic                                 rdata_valid,
  output logic [DATA_BITS-1:0]                 rdata_data,
  output logic [GROUP_BITS-1:0]                rdata_group,
  output logic [TAG_BITS-1:0]                  rdata_tag,

  // Landing notice, one cycle ahead of the offer
  output logic                                 land_valid,
  output logic [ENTRY_BITS-1:0]                land_entry,
  output logic [GROUP_BITS-1:0]                land_group,

  // Ready pulses
  output logic                                 ready_valid,
  output logic [ENTRY_BITS-1:0]                ready_entry,
  output logic [GROUP_BITS-1:0]                ready_group
);

  // ==========================================================================
  // Grant kinds
  // ==========================================================================

  logic staged_grant;

  assign staged_grant = grant_valid && grant_staged;
  assign grant_read   = grant_valid && !grant_staged;

  // ==========================================================================
  // Return SRAM read in flight
  // ==========================================================================

  logic                  read_valid;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_read;
    end
  end

  lsq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (grant_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= grant_entry;
  end

  // ==========================================================================
  // Return register
  // ==========================================================================

  logic [ENTRY_BITS-1:0] word_entry;
  logic [ENTRIES-1:0]    word_hit;
  logic [MASK_BITS-1:0]  word_mask;
  logic [GROUP_BITS-1:0] word_group;
  logic [TAG_BITS-1:0]   word_tag;
  logic [DATA_BITS-1:0]  word;
  logic [DATA_BITS-1:0]  byte_enable;
  logic                  return_enable;
  logic                  return_clk;

  // The fields of the returned load are looked up from registers only: the
  // entry of the SRAM read in flight, else the staged entry, which a staged
  // grant names. A granted entry is reported free one cycle later at the
  // earliest, so its fields still hold during the SRAM read.
  assign word_entry = read_valid ? read_entry : stage_entry;

  lsq_slice_decode u_word_decode (
    .enable (1'b1),
    .index  (word_entry),
    .onehot (word_hit)
  );

  always_comb begin
    word_mask  = '0;
    word_group = '0;
    word_tag   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      word_mask  = word_mask | (word_hit[i] ? entry_mask[i] : '0);
      word_group = word_group | (word_hit[i] ? entry_group[i] : '0);
      word_tag   = word_tag | (word_hit[i] ? entry_tag[i] : '0);
    end
  end

  assign word = read_valid ? return_rdata : stage_data;

  always_comb begin
    for (int b = 0; b < MASK_BITS; b++) begin
      byte_enable[8*b +: 8] = {8{word_mask[b]}};
    end
  end

  assign return_enable = read_valid || staged_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_valid <= 1'b0;
    end else begin
      rdata_valid <= return_enable;
    end
  end

  lsq_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_enable),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rdata_data  <= word & byte_enable;
    rdata_group <= word_group;
    rdata_tag   <= word_tag;
  end

  // ==========================================================================
  // Landing notice
  // ==========================================================================

  // The word read in this cycle is staged at the next edge and offered in the
  // following cycle, so the top can register the notice before it arbitrates.
  logic [ENTRIES-1:0] land_hit;

  lsq_slice_decode u_land_decode (
    .enable (1'b1),
    .index  (fwd_land_load),
    .onehot (land_hit)
  );

  always_comb begin
    land_group = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      land_group = land_group | (land_hit[i] ? entry_group[i] : '0);
    end
  end

  assign land_valid = fwd_land;
  assign land_entry = fwd_land_load;

  // ==========================================================================
  // Ready pulses
  // ==========================================================================

  logic [ENTRIES-1:0]    fill_hit;
  logic [GROUP_BITS-1:0] fill_group;

  lsq_slice_decode u_fill_decode (
    .enable (1'b1),
    .index  (fill_entry),
    .onehot (fill_hit)
  );

  always_comb begin
    fill_group = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fill_group = fill_group | (fill_hit[i] ? entry_group[i] : '0);
    end
  end

  // Fills win the return SRAM, so a write-back never meets a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else begin
      ready_valid <= fill_valid || writeback_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      ready_entry <= fill_entry;
      ready_group <= fill_group;
    end else if (writeback_go) begin
      ready_entry <= stage_entry;
      ready_group <= stage_group;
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

  a_one_word: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    !(read_valid && staged_grant));
  a_staged_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    staged_grant |-> (grant_entry == stage_entry));
  a_fill_apart: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    !(fill_valid && grant_read));

endmodule
