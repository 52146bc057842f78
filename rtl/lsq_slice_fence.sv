// ============================================================================
// lsq_slice_fence.sv
// Fence completion check, one fence per cycle
// ============================================================================

module lsq_slice_fence
  import lsq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [ENTRIES-1:0]                   valid,
  input  logic [ENTRIES-1:0]                   fence_pending,
  input  logic [ENTRIES-1:0]                   barrier,
  input  logic [ENTRIES-1:0][GROUP_BITS-1:0]   entry_group,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]      age_row,

  output logic [ENTRIES-1:0]                   fence_done,
  output logic                                 fdone_valid,
  output logic [ENTRY_BITS-1:0]                fdone_entry
);

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic                  pick_any;
  logic [ENTRIES-1:0]    pick_grant;
  logic [ENTRY_BITS-1:0] pick_index;
  logic                  check_valid;
  logic [ENTRIES-1:0]    check_select;
  logic [ENTRY_BITS-1:0] check_index;

  lsq_slice_pick u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (fence_pending),
    .advance (1'b1),
    .any     (pick_any),
    .grant   (pick_grant),
    .index   (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    check_select <= pick_grant;
    check_index  <= pick_index;
  end

  // ==========================================================================
  // Older entries and group of the picked fence
  // ==========================================================================

  logic [ENTRIES-1:0]    older;
  logic [GROUP_BITS-1:0] fence_group;
  logic                  older_valid;
  logic [ENTRIES-1:0]    older_q;
  logic [GROUP_BITS-1:0] group_q;
  logic                  barrier_q;
  logic [ENTRIES-1:0]    select_q;
  logic [ENTRY_BITS-1:0] index_q;

  always_comb begin
    older       = '0;
    fence_group = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      older       = older | (check_select[i] ? age_row[i] : '0);
      fence_group = fence_group | (check_select[i] ? entry_group[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
    end else begin
      older_valid <= check_valid;
    end
  end

  // The row is masked with the valid bits here too, because an entry
  // allocated in this cycle still shows the stale bit of its column.
  always_ff @(posedge clk) begin
    older_q   <= older & valid;
    group_q   <= fence_group;
    barrier_q <= (check_select & barrier) != '0;
    select_q  <= check_select;
    index_q   <= check_index;
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic [ENTRIES-1:0] same_group;
  logic               still_pending;
  logic [ENTRIES-1:0] blocking;
  logic               done;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      same_group[j] = entry_group[j] == group_q;
    end
  end

  // The fence may have been reported in the previous cycle
  assign still_pending = (select_q & fence_pending) != '0;
  assign blocking      = older_q & valid & (barrier_q ? '1 : same_group);
  assign done          = older_valid && still_pending && (blocking == '0);
  assign fence_done    = done ? select_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fdone_valid <= 1'b0;
    end else begin
      fdone_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      fdone_entry <= index_q;
    end
  end

endmodule
