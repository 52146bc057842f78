// ============================================================================
// lsq_slice_sram_arb.sv
// Port arbitration of the store and return SRAMs
// ============================================================================

module lsq_slice_sram_arb
  import lsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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
  output logic                   fill_write,
  output logic [ENTRY_BITS-1:0]  fill_write_entry,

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

  // Fill hold
  // A fill that meets a grant read waits here and is written in the next
  // cycle without a grant read, ahead of a newer fill, which then takes its
  // place. The top keeps the same state per slice and grants no read when
  // the hold is full and another fill arrives.
  logic                  held_valid;
  logic [ENTRY_BITS-1:0] held_entry;
  logic [DATA_BITS-1:0]  held_data;
  logic                  held_write;
  logic                  hold_load;
  logic                  hold_clk;

  assign held_write = !bist_active && held_valid && !grant_read;
  assign hold_load  = fill_valid && (grant_read || held_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (hold_load) begin
      held_valid <= 1'b1;
    end else if (held_write) begin
      held_valid <= 1'b0;
    end
  end

  lsq_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_entry <= fill_entry;
    held_data  <= fill_data;
  end

  assign fill_write       = held_write || (!bist_active && fill_valid && !grant_read && !held_valid);
  assign fill_write_entry = held_valid ? held_entry : fill_entry;

  // Grant reads first, then fills, and a write-back takes what is left
  assign writeback_go = !bist_active && !fill_valid && !held_valid && !grant_read && writeback_request;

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
    end else if (grant_read) begin
      return_ce    = 1'b1;
      return_addr  = 6'(grant_entry);
    end else if (held_valid) begin
      return_ce    = 1'b1;
      return_we    = 1'b1;
      return_addr  = 6'(held_entry);
      return_wdata = held_data;
    end else if (fill_valid) begin
      return_ce    = 1'b1;
      return_we    = 1'b1;
      return_addr  = 6'(fill_entry);
      return_wdata = fill_data;
    end else if (writeback_go) begin
      return_ce    = 1'b1;
      return_we    = 1'b1;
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

  a_hold_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    !(fill_valid && grant_read && held_valid));

endmodule
