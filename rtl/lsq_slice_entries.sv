// ============================================================================
// lsq_slice_entries.sv
// Entry fields, valid bits, states and forward counts
// ============================================================================

module lsq_slice_entries
  import lsq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Allocation
  input  logic                                    alloc_valid,
  input  logic [ENTRIES-1:0]                      alloc_hit,
  input  logic [2:0]                              alloc_op,
  input  logic [SECTOR_BITS-1:0]                  alloc_addr,
  input  logic [MASK_BITS-1:0]                    alloc_mask,
  input  logic [GROUP_BITS-1:0]                   alloc_group,
  input  logic [TAG_BITS-1:0]                     alloc_tag,

  // Select stage outcome
  input  logic                                    resolve_valid,
  input  logic [ENTRY_BITS-1:0]                   resolve_entry,
  input  logic                                    resolve_forward,
  input  logic                                    resolve_direct,
  input  logic [ENTRIES-1:0]                      resolve_source,
  input  logic [ENTRY_BITS-1:0]                   resolve_source_index,
  input  logic [ENTRIES-1:0]                      protect,

  // Forward path
  input  logic [ENTRIES-1:0]                      backlog_take,
  input  logic                                    fwd_land,
  input  logic [ENTRY_BITS-1:0]                   fwd_land_load,
  input  logic [ENTRY_BITS-1:0]                   fwd_land_source,
  input  logic                                    writeback,
  input  logic [ENTRY_BITS-1:0]                   writeback_entry,

  // Miss path
  input  logic [ENTRIES-1:0]                      miss_take,
  input  logic [ENTRIES-1:0]                      drain_take,
  input  logic                                    mreq_fire,
  input  logic [ENTRY_BITS-1:0]                   mreq_entry,

  // Top events
  input  logic                                    dack_valid,
  input  logic [ENTRY_BITS-1:0]                   dack_entry,
  input  logic                                    fill_valid,
  input  logic [ENTRY_BITS-1:0]                   fill_entry,
  input  logic                                    grant_valid,
  input  logic                                    grant_staged,
  input  logic [ENTRY_BITS-1:0]                   grant_entry,
  input  logic                                    release_valid,
  input  logic [ENTRY_BITS-1:0]                   release_entry,
  input  logic [ENTRIES-1:0]                      fence_done,

  input  logic [ENTRIES-1:0]                      row_empty,

  // Entry view
  output logic [ENTRIES-1:0]                      valid,
  output logic [ENTRIES-1:0]                      free_now,
  output logic [ENTRIES-1:0]                      column_clear,
  output logic [ENTRIES-1:0]                      store_undrained,
  output logic [ENTRIES-1:0]                      load_pending,
  output logic [ENTRIES-1:0]                      fence_any,
  output logic [ENTRIES-1:0]                      barrier,
  output logic [ENTRIES-1:0]                      miss_ready,
  output logic [ENTRIES-1:0]                      drain_ready,
  output logic [ENTRIES-1:0]                      backlog,
  output logic [ENTRIES-1:0]                      fence_pending,
  output logic [ENTRIES-1:0][SECTOR_BITS-1:0]     entry_addr,
  output logic [ENTRIES-1:0][MASK_BITS-1:0]       entry_mask,
  output logic [ENTRIES-1:0][GROUP_BITS-1:0]      entry_group,
  output logic [ENTRIES-1:0][TAG_BITS-1:0]        entry_tag,
  output logic [ENTRIES-1:0][ENTRY_BITS-1:0]      fwd_source
);

  // ==========================================================================
  // Kinds and states
  // ==========================================================================

  localparam logic [1:0] KIND_LOAD    = 2'd0;
  localparam logic [1:0] KIND_STORE   = 2'd1;
  localparam logic [1:0] KIND_BARRIER = 2'd3;

  // Loads use every state. Stores use WAIT, REQ, SENT (drained) and READY
  // (drain accepted). Fences use WAIT and READY (done reported).
  localparam logic [2:0] ST_NEW   = 3'd0;
  localparam logic [2:0] ST_WAIT  = 3'd1;
  localparam logic [2:0] ST_REQ   = 3'd2;
  localparam logic [2:0] ST_SENT  = 3'd3;
  localparam logic [2:0] ST_FWD   = 3'd4;
  localparam logic [2:0] ST_FNEXT = 3'd5;
  localparam logic [2:0] ST_STAGE = 3'd6;
  localparam logic [2:0] ST_READY = 3'd7;

  logic [ENTRIES-1:0][1:0]            kind;
  logic [ENTRIES-1:0][2:0]            state;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] fwd_count;

  // ==========================================================================
  // Event decode
  // ==========================================================================

  logic [ENTRIES-1:0] resolve_hit;
  logic [ENTRIES-1:0] land_source_hit;
  logic [ENTRIES-1:0] land_hit;
  logic [ENTRIES-1:0] writeback_hit;
  logic [ENTRIES-1:0] fire_hit;
  logic [ENTRIES-1:0] dack_hit;
  logic [ENTRIES-1:0] fill_hit;
  logic [ENTRIES-1:0] grant_hit;
  logic [ENTRIES-1:0] release_hit;
  logic [ENTRIES-1:0] release_clear;
  logic [ENTRIES-1:0] count_up;

  lsq_slice_decode u_resolve_decode (
    .enable (resolve_valid),
    .index  (resolve_entry),
    .onehot (resolve_hit)
  );

  lsq_slice_decode u_source_decode (
    .enable (fwd_land),
    .index  (fwd_land_source),
    .onehot (land_source_hit)
  );

  lsq_slice_decode u_land_decode (
    .enable (fwd_land),
    .index  (fwd_land_load),
    .onehot (land_hit)
  );

  lsq_slice_decode u_writeback_decode (
    .enable (writeback),
    .index  (writeback_entry),
    .onehot (writeback_hit)
  );

  lsq_slice_decode u_fire_decode (
    .enable (mreq_fire),
    .index  (mreq_entry),
    .onehot (fire_hit)
  );

  // A drain acceptance takes effect one cycle late. It only frees the
  // store, and the register keeps the port decode out of the state enables.
  logic                  dack_last;
  logic [ENTRY_BITS-1:0] dack_last_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dack_last <= 1'b0;
    end else begin
      dack_last <= dack_valid;
    end
  end

  always_ff @(posedge clk) begin
    dack_last_entry <= dack_entry;
  end

  lsq_slice_decode u_dack_decode (
    .enable (dack_last),
    .index  (dack_last_entry),
    .onehot (dack_hit)
  );

  lsq_slice_decode u_fill_decode (
    .enable (fill_valid),
    .index  (fill_entry),
    .onehot (fill_hit)
  );

  lsq_slice_decode u_grant_decode (
    .enable (grant_valid),
    .index  (grant_entry),
    .onehot (grant_hit)
  );

  lsq_slice_decode u_release_decode (
    .enable (release_valid),
    .index  (release_entry),
    .onehot (release_hit)
  );

  // Released fences clear their columns one cycle late
  logic                  release_last;
  logic [ENTRY_BITS-1:0] release_last_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_last <= 1'b0;
    end else begin
      release_last <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_last_entry <= release_entry;
  end

  lsq_slice_decode u_release_clear_decode (
    .enable (release_last),
    .index  (release_last_entry),
    .onehot (release_clear)
  );

  assign count_up = (resolve_valid && resolve_forward) ? resolve_source : '0;

  // ==========================================================================
  // Per-entry state
  // ==========================================================================

  logic [ENTRIES-1:0] store_free;
  logic [ENTRIES-1:0] live;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry

    logic                   gated_clk;
    logic [1:0]             kind_q;
    logic [SECTOR_BITS-1:0] addr_q;
    logic [MASK_BITS-1:0]   mask_q;
    logic [GROUP_BITS-1:0]  group_q;
    logic [TAG_BITS-1:0]    tag_q;

    // Fields loaded at allocation
    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_hit[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kind_q  <= alloc_op[1:0];
      addr_q  <= alloc_addr;
      mask_q  <= alloc_mask;
      group_q <= alloc_group;
      tag_q   <= alloc_tag;
    end

    assign kind[i]        = kind_q;
    assign entry_addr[i]  = addr_q;
    assign entry_mask[i]  = mask_q;
    assign entry_group[i] = group_q;
    assign entry_tag[i]   = tag_q;

    // State
    always_ff @(posedge clk) begin
      if (alloc_hit[i]) begin
        state[i] <= (alloc_op == OP_LOAD) ? ST_NEW : ST_WAIT;
      end else if (resolve_hit[i]) begin
        if (!resolve_forward) begin
          state[i] <= ST_WAIT;
        end else if (resolve_direct) begin
          state[i] <= ST_FNEXT;
        end else begin
          state[i] <= ST_FWD;
        end
      end else if (backlog_take[i]) begin
        state[i] <= ST_FNEXT;
      end else if (land_hit[i]) begin
        state[i] <= ST_STAGE;
      end else if (miss_take[i] || drain_take[i]) begin
        state[i] <= ST_REQ;
      end else if (fire_hit[i]) begin
        state[i] <= ST_SENT;
      end else if (writeback_hit[i] || fill_hit[i] || dack_hit[i] || fence_done[i]) begin
        state[i] <= ST_READY;
      end
    end

    // Forward source of a load
    always_ff @(posedge clk) begin
      if (resolve_hit[i]) begin
        fwd_source[i] <= resolve_source_index;
      end
    end

    // Forward reads from a store that have not yet landed
    always_ff @(posedge clk) begin
      if (alloc_hit[i]) begin
        fwd_count[i] <= '0;
      end else if (count_up[i] && !land_source_hit[i]) begin
        fwd_count[i] <= fwd_count[i] + ENTRY_BITS'(1);
      end else if (land_source_hit[i] && !count_up[i]) begin
        fwd_count[i] <= fwd_count[i] - ENTRY_BITS'(1);
      end
    end

    // Entry view
    assign store_undrained[i] = valid[i] && (kind[i] == KIND_STORE) && ((state[i] == ST_WAIT) || (state[i] == ST_REQ));
    assign load_pending[i]    = valid[i] && (kind[i] == KIND_LOAD) && ((state[i] == ST_NEW) || (state[i] == ST_WAIT) || (state[i] == ST_REQ) || (state[i] == ST_FWD) || (state[i] == ST_FNEXT));
    assign fence_any[i]       = valid[i] && kind[i][1];
    assign barrier[i]         = valid[i] && (kind[i] == KIND_BARRIER);
    assign miss_ready[i]      = valid[i] && (kind[i] == KIND_LOAD) && (state[i] == ST_WAIT) && row_empty[i];
    assign drain_ready[i]     = valid[i] && (kind[i] == KIND_STORE) && (state[i] == ST_WAIT) && row_empty[i];
    assign backlog[i]         = valid[i] && (state[i] == ST_FWD);
    assign fence_pending[i]   = valid[i] && kind[i][1] && (state[i] == ST_WAIT);
    assign store_free[i]      = (kind[i] == KIND_STORE) && (state[i] == ST_READY) && (fwd_count[i] == '0) && !protect[i];

  end

  // ==========================================================================
  // Valid bits and freeing
  // ==========================================================================

  // Grants only name loads and releases only name fences. A load or store
  // is never set in a row again once it has sent its request or landed its
  // copy, so only a fence needs its column cleared when it leaves. That
  // clear comes from a register, which keeps the release decode out of the
  // dependency matrix, and an entry is never reused within two cycles.
  assign free_now     = valid & (grant_hit | release_hit | store_free);
  assign live         = valid & ~free_now;
  assign column_clear = fire_hit | land_hit | release_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= live | alloc_hit;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [ENTRIES-1:0] word_ready;
  logic [ENTRIES-1:0] load_sent;
  logic [ENTRIES-1:0] store_drained;
  logic [ENTRIES-1:0] fence_reported;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_check
    assign word_ready[i]     = valid[i] && (kind[i] == KIND_LOAD) && (state[i] == ST_READY);
    assign load_sent[i]      = valid[i] && (kind[i] == KIND_LOAD) && (state[i] == ST_SENT);
    assign store_drained[i]  = valid[i] && (kind[i] == KIND_STORE) && (state[i] == ST_SENT);
    assign fence_reported[i] = valid[i] && kind[i][1] && (state[i] == ST_READY);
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

  a_alloc_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    alloc_valid |-> ((alloc_hit & ~valid) != '0));
  a_grant_ready: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    (grant_valid && !grant_staged) |-> ((grant_hit & word_ready) != '0));
  a_fill_sent: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    fill_valid |-> ((fill_hit & load_sent) != '0));
  a_dack_drained: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    dack_last |-> ((dack_hit & store_drained) != '0));
  a_release_done: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    release_valid |-> ((release_hit & fence_reported) != '0));
  a_take_onehot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    ((miss_take | drain_take) & ((miss_take | drain_take) - ENTRIES'(1))) == '0);

endmodule
