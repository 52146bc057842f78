// ============================================================================
// lsq_slice_sram_arb.sv
// Port arbitration of the store and return SRAMs
// ============================================================================

module lsq_slice_sram_arb
  import lsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Store SRAM users
  input  logic                   alloc_write,
  input  logic [ENTRY_BITS-1:0]  alloc_entry,
  input  logic [DATA_BITS-1:0]   alloc_data,
  input  logic                   fwd_try,
  input  logic [ENTRY_BITS-1:0]  fwd_addr,
  output logic                   fwd_grant,
  input  logic                   drain_try,
  input  logic [ENTRY_BITS-1:0]  drain_addr,
  output logic                   drain_grant,

  // Return SRAM users
  input  logic                   fill_valid,
  input  logic [ENTRY_BITS-1:0]  fill_entry,
  input  logic [DATA_BITS-1:0]   fill_data,
  input  logic                   grant_read,
  input  logic [ENTRY_BITS-1:0]  grant_entry,
  input  logic                   writeback_request,
  input  logic [ENTRY_BITS-1:0]  stage_entry,
  input  logic [DATA_BITS-1:0]   stage_data,
  output logic                   writeback_go,

  // Self-test
  input  logic                   bist_active,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [5:0]             bist_addr,
  input  logic                   bist_bit,

  // SRAM ports
  output logic                   store_ce,
  output logic                   store_we,
  output logic [5:0]             store_addr,
  output logic [DATA_BITS-1:0]   store_wdata,
  output logic                   return_ce,
  output logic                   return_we,
  output logic [5:0]             return_addr,
  output logic [DATA_BITS-1:0]   return_wdata
);

  // ==========================================================================
  // Store SRAM
  // ==========================================================================

  localparam int LOSS_BITS = 3;

  logic [LOSS_BITS-1:0] drain_losses;
  logic                 drain_first;

  // Allocation writes always win because the dispatch cannot stall. A drain
  // read beats a forward read once it has lost four times in a row.
  assign drain_first = drain_losses >= LOSS_BITS'(4);
  assign drain_grant = !bist_active && !alloc_write && drain_try && (drain_first || !fwd_try);
  assign fwd_grant   = !bist_active && !alloc_write && fwd_try && !(drain_try && drain_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_losses <= '0;
    end else if (drain_grant) begin
      drain_losses <= '0;
    end else if (drain_try && !drain_first) begin
      drain_losses <= drain_losses + LOSS_BITS'(1);
    end
  end

  always_comb begin
    store_ce    = 1'b0;
    store_we    = 1'b0;
    store_addr  = drain_addr;
    store_wdata = alloc_data;
    if (bist_active) begin
      store_ce    = bist_ce;
      store_we    = bist_we;
      store_addr  = bist_addr;
      store_wdata = {DATA_BITS{bist_bit}};
    end else if (alloc_write) begin
      store_ce    = 1'b1;
      store_we    = 1'b1;
      store_addr  = 6'(alloc_entry);
    end else if (fwd_grant) begin
      store_ce    = 1'b1;
      store_addr  = 6'(fwd_addr);
    end else if (drain_grant) begin
      store_ce    = 1'b1;
    end
  end

  // ==========================================================================
  // Return SRAM
  // ==========================================================================

  // The top keeps fills and grant reads apart; a write-back takes what is left
  assign writeback_go = !bist_active && !fill_valid && !grant_read && writeback_request;

  always_comb begin
    return_ce    = 1'b0;
    return_we    = 1'b0;
    return_addr  = 6'(stage_entry);
    return_wdata = stage_data;
    if (bist_active) begin
      return_ce    = bist_ce;
      return_we    = bist_we;
      return_addr  = bist_addr;
      return_wdata = {DATA_BITS{bist_bit}};
    end else if (fill_valid) begin
      return_ce    = 1'b1;
      return_we    = 1'b1;
      return_addr  = 6'(fill_entry);
      return_wdata = fill_data;
    end else if (grant_read) begin
      return_ce    = 1'b1;
      return_addr  = 6'(grant_entry);
    end else if (writeback_go) begin
      return_ce    = 1'b1;
      return_we    = 1'b1;
    end
  end

endmodule
