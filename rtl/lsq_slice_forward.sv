// ============================================================================
// lsq_slice_forward.sv
// Forward read scheduler and staging register
// ============================================================================

module lsq_slice_forward
  import lsq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Select stage outcome
  input  logic                                 resolve_valid,
  input  logic                                 resolve_forward,
  input  logic [ENTRY_BITS-1:0]                resolve_entry,
  input  logic [GROUP_BITS-1:0]                resolve_group,
  input  logic [ENTRY_BITS-1:0]                resolve_source_index,
  output logic                                 resolve_direct,

  // Waiting forwards
  input  logic [ENTRIES-1:0]                   backlog,
  input  logic [ENTRIES-1:0][ENTRY_BITS-1:0]   fwd_source,
  input  logic [ENTRIES-1:0][GROUP_BITS-1:0]   entry_group,
  output logic [ENTRIES-1:0]                   backlog_take,

  // Store SRAM read
  output logic                                 fwd_try,
  output logic [ENTRY_BITS-1:0]                fwd_addr,
  input  logic                                 fwd_grant,
  input  logic [DATA_BITS-1:0]                 store_rdata,
  output logic                                 fwd_land,
  output logic [ENTRY_BITS-1:0]                fwd_land_load,
  output logic [ENTRY_BITS-1:0]                fwd_land_source,

  // Staging register
  input  logic                                 grant_valid,
  input  logic                                 grant_staged,
  input  logic                                 writeback_go,
  output logic                                 writeback_request,
  output logic [DATA_BITS-1:0]                 stage_data,
  output logic [ENTRY_BITS-1:0]                stage_entry,
  output logic [GROUP_BITS-1:0]                stage_group,

  // Offer to the top
  output logic                                 offer_valid,
  output logic [ENTRY_BITS-1:0]                offer_entry,
  output logic [GROUP_BITS-1:0]                offer_group
);

  // ==========================================================================
  // Next forward register
  // ==========================================================================

  logic                  next_valid;
  logic [ENTRY_BITS-1:0] next_load;
  logic [ENTRY_BITS-1:0] next_source;
  logic [GROUP_BITS-1:0] next_group;
  logic                  next_free;
  logic                  fwd_issue;
  logic                  backlog_any;
  logic [ENTRIES-1:0]    backlog_grant;
  logic [ENTRY_BITS-1:0] backlog_index;
  logic                  backlog_load;
  logic                  backlog_held;
  logic [ENTRIES-1:0]    backlog_next;
  logic [ENTRY_BITS-1:0] backlog_next_index;
  logic                  backlog_go;
  logic [ENTRY_BITS-1:0] backlog_source;
  logic [GROUP_BITS-1:0] backlog_group;

  // A waiting forward is picked into a candidate register one cycle before
  // it moves on. It stays in its waiting state until then.
  lsq_slice_pick u_backlog_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (backlog & ~backlog_next),
    .advance (backlog_load),
    .any     (backlog_any),
    .grant   (backlog_grant),
    .index   (backlog_index)
  );

  assign backlog_load = !backlog_held || backlog_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_held <= 1'b0;
    end else if (backlog_load) begin
      backlog_held <= backlog_any;
    end
  end

  always_ff @(posedge clk) begin
    if (backlog_load) begin
      backlog_next       <= backlog_grant;
      backlog_next_index <= backlog_index;
    end
  end

  always_comb begin
    backlog_source = '0;
    backlog_group  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      backlog_source = backlog_source | (backlog_next[i] ? fwd_source[i] : '0);
      backlog_group  = backlog_group | (backlog_next[i] ? entry_group[i] : '0);
    end
  end

  // The candidate goes first, and a fresh forward joins the waiting ones
  // when it cannot go. The register refills only when empty, which keeps
  // the grant inputs out of the entry state logic; the staging register
  // allows one read in three cycles anyway.
  assign next_free      = !next_valid;
  assign backlog_go     = next_free && backlog_held;
  assign resolve_direct = next_free && !backlog_held;
  assign backlog_take   = backlog_go ? backlog_next : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_free) begin
      next_valid <= backlog_held || (resolve_valid && resolve_forward);
    end else if (fwd_issue) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (backlog_go) begin
      next_load   <= backlog_next_index;
      next_source <= backlog_source;
      next_group  <= backlog_group;
    end else if (resolve_direct) begin
      next_load   <= resolve_entry;
      next_source <= resolve_source_index;
      next_group  <= resolve_group;
    end
  end

  // ==========================================================================
  // Store SRAM read
  // ==========================================================================

  logic                  stage_valid;
  logic                  stage_leave;
  logic                  staged_grant;
  logic [GROUP_BITS-1:0] land_group;

  // Read only when the staging register is empty after this edge
  assign fwd_try   = next_valid && !fwd_land && (!stage_valid || stage_leave);
  assign fwd_addr  = next_source;
  assign fwd_issue = fwd_try && fwd_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_land <= 1'b0;
    end else begin
      fwd_land <= fwd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_issue) begin
      fwd_land_load   <= next_load;
      fwd_land_source <= next_source;
      land_group      <= next_group;
    end
  end

  // ==========================================================================
  // Staging register
  // ==========================================================================

  logic gated_clk;

  // A staged word leaves by the grant in the cycle after its offer, or else
  // by a write-back into the return SRAM
  assign staged_grant      = grant_valid && grant_staged;
  assign stage_leave       = stage_valid && (staged_grant || writeback_go);
  assign writeback_request = stage_valid && !offer_valid && !staged_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      stage_valid <= fwd_land || (stage_valid && !stage_leave);
      offer_valid <= fwd_land;
    end
  end

  lsq_clock_gate u_gate (
    .clk       (clk),
    .enable    (fwd_land),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stage_data  <= store_rdata;
    stage_entry <= fwd_land_load;
    stage_group <= land_group;
  end

  assign offer_entry = stage_entry;
  assign offer_group = stage_group;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic offer_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_last <= 1'b0;
    end else begin
      offer_last <= offer_valid;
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

  a_staged_grant_window: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    staged_grant |-> (stage_valid && offer_last));
  a_land_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    fwd_land |-> !stage_valid);

endmodule
