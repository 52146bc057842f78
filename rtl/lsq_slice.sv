// ============================================================================
// lsq_slice.sv
// Load-store queue slice partition
// ============================================================================

module lsq_slice
  import lsq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         fwd_disable,

  // Dispatch
  input  logic                         disp_valid,
  input  logic [2:0]                   disp_op,
  input  logic [ENTRY_BITS-1:0]        disp_entry,
  input  logic [SECTOR_BITS-1:0]       disp_addr,
  input  logic [MASK_BITS-1:0]         disp_mask,
  input  logic [DATA_BITS-1:0]         disp_data,
  input  logic [GROUP_BITS-1:0]        disp_group,
  input  logic [TAG_BITS-1:0]          disp_tag,

  // Miss and drain requests
  output logic                         mreq_valid,
  input  logic                         mreq_ready,
  output logic                         mreq_write,
  output logic [ENTRY_BITS-1:0]        mreq_entry,
  output logic [SECTOR_BITS-1:0]       mreq_addr,
  output logic [MASK_BITS-1:0]         mreq_mask,
  output logic [DATA_BITS-1:0]         mreq_data,
  input  logic                         dack_valid,
  input  logic [ENTRY_BITS-1:0]        dack_entry,

  // Fills
  input  logic                         fill_valid,
  input  logic [ENTRY_BITS-1:0]        fill_entry,
  input  logic [DATA_BITS-1:0]         fill_data,

  // Returns
  output logic                         land_valid,
  output logic [ENTRY_BITS-1:0]        land_entry,
  output logic [GROUP_BITS-1:0]        land_group,
  output logic                         writeback_pending,
  output logic                         ready_valid,
  output logic [ENTRY_BITS-1:0]        ready_entry,
  output logic [GROUP_BITS-1:0]        ready_group,
  input  logic                         grant_valid,
  input  logic [ENTRY_BITS-1:0]        grant_entry,
  input  logic                         grant_staged,
  output logic                         rdata_valid,
  output logic [DATA_BITS-1:0]         rdata_data,
  output logic [GROUP_BITS-1:0]        rdata_group,
  output logic [TAG_BITS-1:0]          rdata_tag,

  // Fences
  output logic                         fdone_valid,
  output logic [ENTRY_BITS-1:0]        fdone_entry,
  input  logic                         release_valid,
  input  logic [ENTRY_BITS-1:0]        release_entry,

  // Freed entries
  output logic                         free_valid,
  output logic [ENTRY_BITS-1:0]        free_entry,

  // Self-test
  input  logic                         bist_start,
  output logic                         bist_done,
  output logic [1:0]                   bist_fail
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // Chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICE_SCAN_CHAINS-1:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                   in_valid;
  logic [ENTRIES-1:0]     alloc_hit;
  logic [2:0]             in_op;
  logic [ENTRY_BITS-1:0]  in_entry;
  logic [SECTOR_BITS-1:0] in_addr;
  logic [MASK_BITS-1:0]   in_mask;
  logic [DATA_BITS-1:0]   in_data;
  logic [GROUP_BITS-1:0]  in_group;
  logic [TAG_BITS-1:0]    in_tag;

  lsq_slice_input u_input (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .disp_valid (disp_valid),
    .disp_op    (disp_op),
    .disp_entry (disp_entry),
    .disp_addr  (disp_addr),
    .disp_mask  (disp_mask),
    .disp_data  (disp_data),
    .disp_group (disp_group),
    .disp_tag   (disp_tag),
    .in_valid   (in_valid),
    .in_hit     (alloc_hit),
    .in_op      (in_op),
    .in_entry   (in_entry),
    .in_addr    (in_addr),
    .in_mask    (in_mask),
    .in_data    (in_data),
    .in_group   (in_group),
    .in_tag     (in_tag)
  );

  // ==========================================================================
  // Entry array
  // ==========================================================================

  logic [ENTRIES-1:0]                   valid;
  logic [ENTRIES-1:0]                   free_now;
  logic [ENTRIES-1:0]                   column_clear;
  logic [ENTRIES-1:0]                   store_undrained;
  logic [ENTRIES-1:0]                   load_pending;
  logic [ENTRIES-1:0]                   fence_any;
  logic [ENTRIES-1:0]                   barrier;
  logic [ENTRIES-1:0]                   miss_ready;
  logic [ENTRIES-1:0]                   drain_ready;
  logic [ENTRIES-1:0]                   backlog;
  logic [ENTRIES-1:0]                   fence_pending;
  logic [ENTRIES-1:0][SECTOR_BITS-1:0]  entry_addr;
  logic [ENTRIES-1:0][MASK_BITS-1:0]    entry_mask;
  logic [ENTRIES-1:0][GROUP_BITS-1:0]   entry_group;
  logic [ENTRIES-1:0][TAG_BITS-1:0]     entry_tag;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]   fwd_source;
  logic [ENTRIES-1:0][ENTRIES-1:0]      age_row;
  logic [ENTRIES-1:0]                   row_empty;

  logic                                 resolve_valid;
  logic [ENTRY_BITS-1:0]                resolve_entry;
  logic [GROUP_BITS-1:0]                resolve_group;
  logic                                 resolve_forward;
  logic                                 resolve_direct;
  logic [ENTRIES-1:0]                   resolve_source;
  logic [ENTRY_BITS-1:0]                resolve_source_index;
  logic [ENTRIES-1:0]                   protect;

  logic [ENTRIES-1:0]                   backlog_take;
  logic                                 fwd_try;
  logic [ENTRY_BITS-1:0]                fwd_addr;
  logic                                 fwd_grant;
  logic                                 fwd_land;
  logic [ENTRY_BITS-1:0]                fwd_land_load;
  logic [ENTRY_BITS-1:0]                fwd_land_source;
  logic                                 writeback_request;
  logic                                 writeback_go;
  logic                                 fill_write;
  logic [ENTRY_BITS-1:0]                fill_write_entry;
  logic [DATA_BITS-1:0]                 stage_data;
  logic [ENTRY_BITS-1:0]                stage_entry;
  logic [GROUP_BITS-1:0]                stage_group;

  // Write-back pending
  // The top stops return SRAM grants to this slice while a staged word
  // waits for its write-back, which would otherwise starve behind grants.
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= writeback_request && !writeback_go;
    end
  end

  logic [ENTRIES-1:0]                   miss_take;
  logic [ENTRIES-1:0]                   drain_take;
  logic                                 drain_try;
  logic [ENTRY_BITS-1:0]                drain_addr;
  logic                                 drain_grant;
  logic                                 mreq_fire;

  logic                                 grant_read;
  logic [ENTRIES-1:0]                   fence_done;

  logic [DATA_BITS-1:0]                 store_rdata;
  logic [DATA_BITS-1:0]                 return_rdata;

  lsq_slice_entries u_entries (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .scan_en              (scan_en),
    .alloc_valid          (in_valid),
    .alloc_hit            (alloc_hit),
    .alloc_op             (in_op),
    .alloc_addr           (in_addr),
    .alloc_mask           (in_mask),
    .alloc_group          (in_group),
    .alloc_tag            (in_tag),
    .resolve_valid        (resolve_valid),
    .resolve_entry        (resolve_entry),
    .resolve_forward      (resolve_forward),
    .resolve_direct       (resolve_direct),
    .resolve_source       (resolve_source),
    .resolve_source_index (resolve_source_index),
    .protect              (protect),
    .backlog_take         (backlog_take),
    .fwd_land             (fwd_land),
    .fwd_land_load        (fwd_land_load),
    .fwd_land_source      (fwd_land_source),
    .writeback            (writeback_go),
    .writeback_entry      (stage_entry),
    .miss_take            (miss_take),
    .drain_take           (drain_take),
    .mreq_fire            (mreq_fire),
    .mreq_entry           (mreq_entry),
    .dack_valid           (dack_valid),
    .dack_entry           (dack_entry),
    .fill_valid           (fill_write),
    .fill_entry           (fill_write_entry),
    .grant_valid          (grant_valid),
    .grant_staged         (grant_staged),
    .grant_entry          (grant_entry),
    .release_valid        (release_valid),
    .release_entry        (release_entry),
    .fence_done           (fence_done),
    .row_empty            (row_empty),
    .valid                (valid),
    .free_now             (free_now),
    .column_clear         (column_clear),
    .store_undrained      (store_undrained),
    .load_pending         (load_pending),
    .fence_any            (fence_any),
    .barrier              (barrier),
    .miss_ready           (miss_ready),
    .drain_ready          (drain_ready),
    .backlog              (backlog),
    .fence_pending        (fence_pending),
    .entry_addr           (entry_addr),
    .entry_mask           (entry_mask),
    .entry_group          (entry_group),
    .entry_tag            (entry_tag),
    .fwd_source           (fwd_source)
  );

  lsq_slice_age u_age (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .scan_en   (scan_en),
    .alloc_hit (alloc_hit),
    .valid     (valid),
    .age_row   (age_row)
  );

  // ==========================================================================
  // Compare, allocation and select
  // ==========================================================================

  logic [ENTRIES-1:0] store_match;
  logic [ENTRIES-1:0] covering;
  logic [ENTRIES-1:0] dep_candidate;
  logic [ENTRIES-1:0] dep_qualify;

  lsq_slice_match u_match (
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_addr         (in_addr),
    .in_mask         (in_mask),
    .in_group        (in_group),
    .entry_addr      (entry_addr),
    .entry_mask      (entry_mask),
    .entry_group     (entry_group),
    .store_undrained (store_undrained),
    .load_pending    (load_pending),
    .fence_any       (fence_any),
    .store_match     (store_match),
    .covering        (covering),
    .dep_candidate   (dep_candidate),
    .dep_qualify     (dep_qualify)
  );

  lsq_slice_dep u_dep (
    .clk             (clk),
    .alloc_hit       (alloc_hit),
    .alloc_candidate (dep_candidate),
    .alloc_qualify   (dep_qualify),
    .column_clear    (column_clear),
    .row_empty       (row_empty)
  );

  lsq_slice_select u_select (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .scan_en              (scan_en),
    .fwd_disable          (fwd_disable),
    .in_valid             (in_valid),
    .in_op                (in_op),
    .in_entry             (in_entry),
    .in_group             (in_group),
    .store_match          (store_match),
    .covering             (covering),
    .age_row              (age_row),
    .resolve_valid        (resolve_valid),
    .resolve_entry        (resolve_entry),
    .resolve_group        (resolve_group),
    .resolve_forward      (resolve_forward),
    .resolve_source       (resolve_source),
    .resolve_source_index (resolve_source_index),
    .protect              (protect)
  );

  // ==========================================================================
  // Forwarding and return
  // ==========================================================================

  lsq_slice_forward u_forward (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .scan_en              (scan_en),
    .resolve_valid        (resolve_valid),
    .resolve_forward      (resolve_forward),
    .resolve_entry        (resolve_entry),
    .resolve_group        (resolve_group),
    .resolve_source_index (resolve_source_index),
    .resolve_direct       (resolve_direct),
    .backlog              (backlog),
    .fwd_source           (fwd_source),
    .entry_group          (entry_group),
    .backlog_take         (backlog_take),
    .fwd_try              (fwd_try),
    .fwd_addr             (fwd_addr),
    .fwd_grant            (fwd_grant),
    .store_rdata          (store_rdata),
    .fwd_land             (fwd_land),
    .fwd_land_load        (fwd_land_load),
    .fwd_land_source      (fwd_land_source),
    .grant_valid          (grant_valid),
    .grant_staged         (grant_staged),
    .writeback_go         (writeback_go),
    .writeback_request    (writeback_request),
    .stage_data           (stage_data),
    .stage_entry          (stage_entry),
    .stage_group          (stage_group),
    .offer_valid          (),
    .offer_entry          (),
    .offer_group          ()
  );

  lsq_slice_return u_return (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .entry_mask   (entry_mask),
    .entry_group  (entry_group),
    .entry_tag    (entry_tag),
    .grant_valid  (grant_valid),
    .grant_entry  (grant_entry),
    .grant_staged (grant_staged),
    .grant_read   (grant_read),
    .stage_data   (stage_data),
    .stage_entry  (stage_entry),
    .stage_group  (stage_group),
    .return_rdata (return_rdata),
    .fwd_land     (fwd_land),
    .fwd_land_load (fwd_land_load),
    .fill_valid   (fill_write),
    .fill_entry   (fill_write_entry),
    .writeback_go (writeback_go),
    .rdata_valid  (rdata_valid),
    .rdata_data   (rdata_data),
    .rdata_group  (rdata_group),
    .rdata_tag    (rdata_tag),
    .land_valid   (land_valid),
    .land_entry   (land_entry),
    .land_group   (land_group),
    .ready_valid  (ready_valid),
    .ready_entry  (ready_entry),
    .ready_group  (ready_group)
  );

  // ==========================================================================
  // Misses and drains
  // ==========================================================================

  lsq_slice_miss u_miss (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .miss_ready  (miss_ready),
    .drain_ready (drain_ready),
    .entry_addr  (entry_addr),
    .entry_mask  (entry_mask),
    .miss_take   (miss_take),
    .drain_take  (drain_take),
    .drain_try   (drain_try),
    .drain_addr  (drain_addr),
    .drain_grant (drain_grant),
    .store_rdata (store_rdata),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_write  (mreq_write),
    .mreq_entry  (mreq_entry),
    .mreq_addr   (mreq_addr),
    .mreq_mask   (mreq_mask),
    .mreq_data   (mreq_data),
    .mreq_fire   (mreq_fire)
  );

  // ==========================================================================
  // Fences and freed entries
  // ==========================================================================

  lsq_slice_fence u_fence (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .valid         (valid),
    .fence_pending (fence_pending),
    .barrier       (barrier),
    .entry_group   (entry_group),
    .age_row       (age_row),
    .fence_done    (fence_done),
    .fdone_valid   (fdone_valid),
    .fdone_entry   (fdone_entry)
  );

  lsq_slice_free u_free (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .free_now    (free_now),
    .alloc_valid (in_valid),
    .alloc_entry (in_entry),
    .free_valid  (free_valid),
    .free_entry  (free_entry)
  );

  // ==========================================================================
  // SRAMs and self-test
  // ==========================================================================

  logic                 bist_active;
  logic                 bist_ce;
  logic                 bist_we;
  logic [5:0]           bist_addr;
  logic                 bist_bit;
  logic                 store_ce;
  logic                 store_we;
  logic [5:0]           store_addr;
  logic [DATA_BITS-1:0] store_wdata;
  logic                 return_ce;
  logic                 return_we;
  logic [5:0]           return_addr;
  logic [DATA_BITS-1:0] return_wdata;

  lsq_slice_bist u_bist (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .bist_start   (bist_start),
    .store_rdata  (store_rdata),
    .return_rdata (return_rdata),
    .active       (bist_active),
    .sram_ce      (bist_ce),
    .sram_we      (bist_we),
    .sram_addr    (bist_addr),
    .sram_bit     (bist_bit),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  lsq_slice_sram_arb u_sram_arb (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .alloc_write       (in_valid && (in_op == OP_STORE)),
    .alloc_entry       (in_entry),
    .alloc_data        (in_data),
    .fwd_try           (fwd_try),
    .fwd_addr          (fwd_addr),
    .fwd_grant         (fwd_grant),
    .drain_try         (drain_try),
    .drain_addr        (drain_addr),
    .drain_grant       (drain_grant),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .grant_read        (grant_read),
    .grant_entry       (grant_entry),
    .writeback_request (writeback_request),
    .stage_entry       (stage_entry),
    .stage_data        (stage_data),
    .writeback_go      (writeback_go),
    .fill_write        (fill_write),
    .fill_write_entry  (fill_write_entry),
    .bist_active       (bist_active),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_bit          (bist_bit),
    .store_ce          (store_ce),
    .store_we          (store_we),
    .store_addr        (store_addr),
    .store_wdata       (store_wdata),
    .return_ce         (return_ce),
    .return_we         (return_we),
    .return_addr       (return_addr),
    .return_wdata      (return_wdata)
  );

  lsq_sram_64x256 u_store_ram (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  lsq_sram_64x256 u_return_ram (
    .clk   (clk),
    .ce    (return_ce),
    .we    (return_we),
    .addr  (return_addr),
    .wdata (return_wdata),
    .rdata (return_rdata)
  );

endmodule
