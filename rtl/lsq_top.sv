// ============================================================================
// lsq_top.sv
// GRUNDY-LSQ top level with eight slices
// ============================================================================

module lsq_top
  import lsq_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        fab_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  // The top's own chains 7:0 are not stitched yet, so their inputs are unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out,

  // Request
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [2:0]                  req_op,
  // req_addr[1:0] selects nothing: accesses use the sector and CFG uses [7:2]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]        req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MASK_BITS-1:0]        req_mask,
  input  logic [DATA_BITS-1:0]        req_data,
  input  logic [GROUP_BITS-1:0]       req_group,
  input  logic [TAG_BITS-1:0]         req_tag,

  // Return
  output logic                        ret_valid,
  input  logic                        ret_ready,
  output logic [1:0]                  ret_kind,
  output logic [DATA_BITS-1:0]        ret_data,
  output logic [GROUP_BITS-1:0]       ret_group,
  output logic [TAG_BITS-1:0]         ret_tag,

  // L1 request
  output logic                        l1_req_valid,
  input  logic                        l1_req_ready,
  output logic                        l1_req_write,
  output logic [SECTOR_BITS-1:0]      l1_req_addr,
  output logic [MASK_BITS-1:0]        l1_req_mask,
  output logic [DATA_BITS-1:0]        l1_req_data,
  output logic [ID_BITS-1:0]          l1_req_id,

  // L1 response
  input  logic                        l1_rsp_valid,
  output logic                        l1_rsp_ready,
  input  logic [ID_BITS-1:0]          l1_rsp_id,
  input  logic [DATA_BITS-1:0]        l1_rsp_data,

  // Texture bus
  input  logic [TEX_BITS-1:0]         tex_in,
  output logic [TEX_BITS-1:0]         tex_out
);

  localparam int ITEM_BITS = 1 + SLICE_BITS + ENTRY_BITS;
  localparam int TOP_ITEMS = 8;
  localparam int TOP_BITS  = 3;
  localparam int CREDITS   = 6;

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  logic                               rst_n;
  logic                               port_rst_n;

  // ingress
  logic                               ingress_valid;
  logic [2:0]                         ingress_op;
  logic [SLICES-1:0]                  ingress_slices;
  logic [ENTRY_BITS-1:0]              ingress_entry;
  logic [SECTOR_BITS-1:0]             ingress_sector;
  logic [MASK_BITS-1:0]               ingress_mask;
  logic [DATA_BITS-1:0]               ingress_data;
  logic [GROUP_BITS-1:0]              ingress_group;
  logic [TAG_BITS-1:0]                ingress_tag;
  logic [ITEM_BITS-1:0]               ingress_item;
  logic                               ingress_error;
  logic                               fwd_disable;
  logic                               top_take;
  logic                               top_free_any;
  logic [TOP_BITS-1:0]                top_free_index;
  logic                               top_all_free;
  logic [TOP_ITEMS-1:0]               top_busy;
  logic                               credits_full;
  logic                               credit_return;
  logic                               bist_request;
  logic                               bist_busy;
  logic [31:0]                        bist_status;

  // dispatch
  logic [SLICES-1:0]                  disp_valid;
  logic [2:0]                         disp_op;
  logic [ENTRY_BITS-1:0]              disp_entry;
  logic [SECTOR_BITS-1:0]             disp_addr;
  logic [MASK_BITS-1:0]               disp_mask;
  logic [DATA_BITS-1:0]               disp_data;
  logic [GROUP_BITS-1:0]              disp_group;
  logic [TAG_BITS-1:0]                disp_tag;

  // miss path
  logic [SLICES-1:0]                  mreq_valid;
  logic [SLICES-1:0]                  mreq_ready;
  logic [SLICES-1:0]                  mreq_write;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  mreq_entry;
  logic [SLICES-1:0][SECTOR_BITS-1:0] mreq_addr;
  logic [SLICES-1:0][MASK_BITS-1:0]   mreq_mask;
  logic [SLICES-1:0][DATA_BITS-1:0]   mreq_data;
  logic [SLICES-1:0]                  dack_valid;
  logic [ENTRY_BITS-1:0]              dack_entry;

  // fill path
  logic [SLICES-1:0]                  fill_block;
  logic [SLICES-1:0]                  fill_valid;
  logic [ENTRY_BITS-1:0]              fill_entry;
  logic [DATA_BITS-1:0]               fill_data;

  // return path
  logic [SLICES-1:0]                  land_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  land_entry;
  logic [SLICES-1:0][GROUP_BITS-1:0]  land_group;
  logic [SLICES-1:0]                  writeback_pending;
  logic [SLICES-1:0]                  ready_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  ready_entry;
  logic [SLICES-1:0][GROUP_BITS-1:0]  ready_group;
  logic [SLICES-1:0]                  grant_valid;
  logic [ENTRY_BITS-1:0]              grant_entry;
  logic                               grant_staged;
  logic                               fence_grant;
  logic                               top_grant;
  logic [SLICES-1:0]                  rdata_valid;
  logic [SLICES-1:0][DATA_BITS-1:0]   rdata_data;
  logic [SLICES-1:0][GROUP_BITS-1:0]  rdata_group;
  logic [SLICES-1:0][TAG_BITS-1:0]    rdata_tag;
  logic                               top_word_valid;
  logic [1:0]                         top_word_kind;
  logic [GROUP_BITS-1:0]              top_word_group;
  logic [TAG_BITS-1:0]                top_word_tag;
  logic [31:0]                        top_word_data;

  // fences
  logic [SLICES-1:0]                  fdone_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  fdone_entry;
  logic                               release_valid;
  logic                               announce_valid;
  logic [ENTRY_BITS-1:0]              announce_entry;
  logic [GROUP_BITS-1:0]              announce_group;
  logic [GROUP_BITS-1:0]              fence_group;
  logic [TAG_BITS-1:0]                fence_tag;
  logic                               fence_alloc;

  // free reports and BIST
  logic [SLICES-1:0]                  free_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  free_entry;
  logic                               bist_start;
  logic [SLICES-1:0]                  bist_done;
  logic [SLICES-1:0][1:0]             bist_fail;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  lsq_top_reset u_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n)
  );

  // --------------------------------------------------------------------------
  // Ingress and dispatch
  // --------------------------------------------------------------------------

  lsq_top_ingress #(
    .ITEM_BITS (ITEM_BITS),
    .TOP_BITS  (TOP_BITS)
  ) u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_addr       (req_addr[ADDR_BITS-1:2]),
    .req_mask       (req_mask),
    .req_data       (req_data),
    .req_group      (req_group),
    .req_tag        (req_tag),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .top_free_any   (top_free_any),
    .top_free_index (top_free_index),
    .top_all_free   (top_all_free),
    .top_take       (top_take),
    .credits_full   (credits_full),
    .bist_busy      (bist_busy),
    .bist_status    (bist_status),
    .bist_start     (bist_request),
    .fwd_disable    (fwd_disable),
    .ingress_valid  (ingress_valid),
    .ingress_op     (ingress_op),
    .ingress_slices (ingress_slices),
    .ingress_entry  (ingress_entry),
    .ingress_sector (ingress_sector),
    .ingress_mask   (ingress_mask),
    .ingress_data   (ingress_data),
    .ingress_group  (ingress_group),
    .ingress_tag    (ingress_tag),
    .ingress_item   (ingress_item),
    .ingress_error  (ingress_error)
  );

  lsq_top_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ingress_valid  (ingress_valid),
    .ingress_op     (ingress_op),
    .ingress_slices (ingress_slices),
    .ingress_entry  (ingress_entry),
    .ingress_sector (ingress_sector),
    .ingress_mask   (ingress_mask),
    .ingress_data   (ingress_data),
    .ingress_group  (ingress_group),
    .ingress_tag    (ingress_tag),
    .disp_valid     (disp_valid),
    .disp_op        (disp_op),
    .disp_entry     (disp_entry),
    .disp_addr      (disp_addr),
    .disp_mask      (disp_mask),
    .disp_data      (disp_data),
    .disp_group     (disp_group),
    .disp_tag       (disp_tag)
  );

  // --------------------------------------------------------------------------
  // Return order and top-generated returns
  // --------------------------------------------------------------------------

  logic                               append_valid;
  logic                               top_write;

  // Everything but STORE returns in group order. CFG_WRITE never reaches the
  // ingress register, so op[2] marks the top-generated returns.
  assign append_valid = ingress_valid && ingress_op != OP_STORE;
  assign top_write    = ingress_valid && ingress_op[2];
  assign fence_alloc  = ingress_valid && (ingress_op == OP_FENCE || ingress_op == OP_BARRIER);

  lsq_top_order #(
    .ITEM_BITS (ITEM_BITS),
    .TOP_ITEMS (TOP_ITEMS),
    .CREDITS   (CREDITS)
  ) u_order (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .append_valid      (append_valid),
    .append_item       (ingress_item),
    .append_group      (ingress_group),
    .land_valid        (land_valid),
    .land_entry        (land_entry),
    .land_group        (land_group),
    .ready_valid       (ready_valid),
    .ready_entry       (ready_entry),
    .ready_group       (ready_group),
    .writeback_pending (writeback_pending),
    .announce_valid    (announce_valid),
    .announce_entry    (announce_entry),
    .announce_group    (announce_group),
    .fill_block        (fill_block),
    .credit_return     (credit_return),
    .credits_full      (credits_full),
    .grant_valid       (grant_valid),
    .grant_entry       (grant_entry),
    .grant_staged      (grant_staged),
    .fence_grant       (fence_grant),
    .top_grant         (top_grant)
  );

  lsq_top_items #(
    .TOP_ITEMS (TOP_ITEMS),
    .TOP_BITS  (TOP_BITS)
  ) u_items (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .take        (top_take),
    .free_any    (top_free_any),
    .free_index  (top_free_index),
    .all_free    (top_all_free),
    .busy        (top_busy),
    .write_valid (top_write),
    .write_index (ingress_item[TOP_BITS-1:0]),
    .write_error (ingress_error),
    .write_group (ingress_group),
    .write_tag   (ingress_tag),
    .write_data  (ingress_data[31:0]),
    .top_grant   (top_grant),
    .fence_grant (fence_grant),
    .grant_entry (grant_entry),
    .fence_group (fence_group),
    .fence_tag   (fence_tag),
    .word_valid  (top_word_valid),
    .word_kind   (top_word_kind),
    .word_group  (top_word_group),
    .word_tag    (top_word_tag),
    .word_data   (top_word_data)
  );

  lsq_top_fence #(
    .TOP_ITEMS (TOP_ITEMS)
  ) u_fence (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (fence_alloc),
    .alloc_barrier  (ingress_op == OP_BARRIER),
    .alloc_entry    (ingress_entry),
    .alloc_group    (ingress_group),
    .alloc_tag      (ingress_tag),
    .top_busy       (top_busy),
    .top_grant      (top_grant),
    .grant_entry    (grant_entry),
    .fdone_valid    (fdone_valid),
    .fdone_entry    (fdone_entry),
    .announce_valid (announce_valid),
    .announce_entry (announce_entry),
    .announce_group (announce_group),
    .lookup_entry   (grant_entry),
    .lookup_group   (fence_group),
    .lookup_tag     (fence_tag)
  );

  // the fence's release goes out with its acknowledge grant
  assign release_valid = fence_grant;

  lsq_top_return #(
    .DEPTH (CREDITS - 1)
  ) u_return (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .rdata_valid   (rdata_valid),
    .rdata_data    (rdata_data),
    .rdata_group   (rdata_group),
    .rdata_tag     (rdata_tag),
    .top_valid     (top_word_valid),
    .top_kind      (top_word_kind),
    .top_group     (top_word_group),
    .top_tag       (top_word_tag),
    .top_data      (top_word_data),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_kind      (ret_kind),
    .ret_data      (ret_data),
    .ret_group     (ret_group),
    .ret_tag       (ret_tag),
    .credit_return (credit_return)
  );

  // --------------------------------------------------------------------------
  // Miss and fill paths
  // --------------------------------------------------------------------------

  lsq_top_miss u_miss (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .mreq_valid   (mreq_valid),
    .mreq_ready   (mreq_ready),
    .mreq_write   (mreq_write),
    .mreq_entry   (mreq_entry),
    .mreq_addr    (mreq_addr),
    .mreq_mask    (mreq_mask),
    .mreq_data    (mreq_data),
    .dack_valid   (dack_valid),
    .dack_entry   (dack_entry),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_write (l1_req_write),
    .l1_req_addr  (l1_req_addr),
    .l1_req_mask  (l1_req_mask),
    .l1_req_data  (l1_req_data),
    .l1_req_id    (l1_req_id)
  );

  lsq_top_fill u_fill (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_id    (l1_rsp_id),
    .l1_rsp_data  (l1_rsp_data),
    .fill_block   (fill_block),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data)
  );

  // --------------------------------------------------------------------------
  // BIST and texture
  // --------------------------------------------------------------------------

  lsq_top_bist u_bist (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .start      (bist_request),
    .busy       (bist_busy),
    .status     (bist_status),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  lsq_top_texture u_texture (
    .fab_clk (fab_clk),
    .tex_in  (tex_in),
    .tex_out (tex_out)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // the top's own chains are not stitched yet
  assign scan_out[TOP_OWN_CHAINS-1:0] = '0;

  lsq_slice u_slice_0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[0]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[0]),
    .mreq_ready    (mreq_ready[0]),
    .mreq_write    (mreq_write[0]),
    .mreq_entry    (mreq_entry[0]),
    .mreq_addr     (mreq_addr[0]),
    .mreq_mask     (mreq_mask[0]),
    .mreq_data     (mreq_data[0]),
    .dack_valid    (dack_valid[0]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[0]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[0]),
    .land_entry    (land_entry[0]),
    .land_group    (land_group[0]),
    .writeback_pending (writeback_pending[0]),
    .ready_valid   (ready_valid[0]),
    .ready_entry   (ready_entry[0]),
    .ready_group   (ready_group[0]),
    .grant_valid   (grant_valid[0]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[0]),
    .rdata_data    (rdata_data[0]),
    .rdata_group   (rdata_group[0]),
    .rdata_tag     (rdata_tag[0]),
    .fdone_valid   (fdone_valid[0]),
    .fdone_entry   (fdone_entry[0]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[0]),
    .free_entry    (free_entry[0]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0])
  );

  lsq_slice u_slice_1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[1]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[1]),
    .mreq_ready    (mreq_ready[1]),
    .mreq_write    (mreq_write[1]),
    .mreq_entry    (mreq_entry[1]),
    .mreq_addr     (mreq_addr[1]),
    .mreq_mask     (mreq_mask[1]),
    .mreq_data     (mreq_data[1]),
    .dack_valid    (dack_valid[1]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[1]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[1]),
    .land_entry    (land_entry[1]),
    .land_group    (land_group[1]),
    .writeback_pending (writeback_pending[1]),
    .ready_valid   (ready_valid[1]),
    .ready_entry   (ready_entry[1]),
    .ready_group   (ready_group[1]),
    .grant_valid   (grant_valid[1]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[1]),
    .rdata_data    (rdata_data[1]),
    .rdata_group   (rdata_group[1]),
    .rdata_tag     (rdata_tag[1]),
    .fdone_valid   (fdone_valid[1]),
    .fdone_entry   (fdone_entry[1]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[1]),
    .free_entry    (free_entry[1]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1])
  );

  lsq_slice u_slice_2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[2]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[2]),
    .mreq_ready    (mreq_ready[2]),
    .mreq_write    (mreq_write[2]),
    .mreq_entry    (mreq_entry[2]),
    .mreq_addr     (mreq_addr[2]),
    .mreq_mask     (mreq_mask[2]),
    .mreq_data     (mreq_data[2]),
    .dack_valid    (dack_valid[2]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[2]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[2]),
    .land_entry    (land_entry[2]),
    .land_group    (land_group[2]),
    .writeback_pending (writeback_pending[2]),
    .ready_valid   (ready_valid[2]),
    .ready_entry   (ready_entry[2]),
    .ready_group   (ready_group[2]),
    .grant_valid   (grant_valid[2]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[2]),
    .rdata_data    (rdata_data[2]),
    .rdata_group   (rdata_group[2]),
    .rdata_tag     (rdata_tag[2]),
    .fdone_valid   (fdone_valid[2]),
    .fdone_entry   (fdone_entry[2]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[2]),
    .free_entry    (free_entry[2]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2])
  );

  lsq_slice u_slice_3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[3]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[3]),
    .mreq_ready    (mreq_ready[3]),
    .mreq_write    (mreq_write[3]),
    .mreq_entry    (mreq_entry[3]),
    .mreq_addr     (mreq_addr[3]),
    .mreq_mask     (mreq_mask[3]),
    .mreq_data     (mreq_data[3]),
    .dack_valid    (dack_valid[3]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[3]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[3]),
    .land_entry    (land_entry[3]),
    .land_group    (land_group[3]),
    .writeback_pending (writeback_pending[3]),
    .ready_valid   (ready_valid[3]),
    .ready_entry   (ready_entry[3]),
    .ready_group   (ready_group[3]),
    .grant_valid   (grant_valid[3]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[3]),
    .rdata_data    (rdata_data[3]),
    .rdata_group   (rdata_group[3]),
    .rdata_tag     (rdata_tag[3]),
    .fdone_valid   (fdone_valid[3]),
    .fdone_entry   (fdone_entry[3]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[3]),
    .free_entry    (free_entry[3]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3])
  );

  lsq_slice u_slice_4 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[4]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[4]),
    .mreq_ready    (mreq_ready[4]),
    .mreq_write    (mreq_write[4]),
    .mreq_entry    (mreq_entry[4]),
    .mreq_addr     (mreq_addr[4]),
    .mreq_mask     (mreq_mask[4]),
    .mreq_data     (mreq_data[4]),
    .dack_valid    (dack_valid[4]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[4]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[4]),
    .land_entry    (land_entry[4]),
    .land_group    (land_group[4]),
    .writeback_pending (writeback_pending[4]),
    .ready_valid   (ready_valid[4]),
    .ready_entry   (ready_entry[4]),
    .ready_group   (ready_group[4]),
    .grant_valid   (grant_valid[4]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[4]),
    .rdata_data    (rdata_data[4]),
    .rdata_group   (rdata_group[4]),
    .rdata_tag     (rdata_tag[4]),
    .fdone_valid   (fdone_valid[4]),
    .fdone_entry   (fdone_entry[4]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[4]),
    .free_entry    (free_entry[4]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[4]),
    .bist_fail     (bist_fail[4])
  );

  lsq_slice u_slice_5 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[5]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[5]),
    .mreq_ready    (mreq_ready[5]),
    .mreq_write    (mreq_write[5]),
    .mreq_entry    (mreq_entry[5]),
    .mreq_addr     (mreq_addr[5]),
    .mreq_mask     (mreq_mask[5]),
    .mreq_data     (mreq_data[5]),
    .dack_valid    (dack_valid[5]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[5]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[5]),
    .land_entry    (land_entry[5]),
    .land_group    (land_group[5]),
    .writeback_pending (writeback_pending[5]),
    .ready_valid   (ready_valid[5]),
    .ready_entry   (ready_entry[5]),
    .ready_group   (ready_group[5]),
    .grant_valid   (grant_valid[5]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[5]),
    .rdata_data    (rdata_data[5]),
    .rdata_group   (rdata_group[5]),
    .rdata_tag     (rdata_tag[5]),
    .fdone_valid   (fdone_valid[5]),
    .fdone_entry   (fdone_entry[5]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[5]),
    .free_entry    (free_entry[5]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[5]),
    .bist_fail     (bist_fail[5])
  );

  lsq_slice u_slice_6 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[6]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[6]),
    .mreq_ready    (mreq_ready[6]),
    .mreq_write    (mreq_write[6]),
    .mreq_entry    (mreq_entry[6]),
    .mreq_addr     (mreq_addr[6]),
    .mreq_mask     (mreq_mask[6]),
    .mreq_data     (mreq_data[6]),
    .dack_valid    (dack_valid[6]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[6]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[6]),
    .land_entry    (land_entry[6]),
    .land_group    (land_group[6]),
    .writeback_pending (writeback_pending[6]),
    .ready_valid   (ready_valid[6]),
    .ready_entry   (ready_entry[6]),
    .ready_group   (ready_group[6]),
    .grant_valid   (grant_valid[6]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[6]),
    .rdata_data    (rdata_data[6]),
    .rdata_group   (rdata_group[6]),
    .rdata_tag     (rdata_tag[6]),
    .fdone_valid   (fdone_valid[6]),
    .fdone_entry   (fdone_entry[6]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[6]),
    .free_entry    (free_entry[6]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[6]),
    .bist_fail     (bist_fail[6])
  );

  lsq_slice u_slice_7 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_CHAINS + 7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_CHAINS + 7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .fwd_disable   (fwd_disable),
    .disp_valid    (disp_valid[7]),
    .disp_op       (disp_op),
    .disp_entry    (disp_entry),
    .disp_addr     (disp_addr),
    .disp_mask     (disp_mask),
    .disp_data     (disp_data),
    .disp_group    (disp_group),
    .disp_tag      (disp_tag),
    .mreq_valid    (mreq_valid[7]),
    .mreq_ready    (mreq_ready[7]),
    .mreq_write    (mreq_write[7]),
    .mreq_entry    (mreq_entry[7]),
    .mreq_addr     (mreq_addr[7]),
    .mreq_mask     (mreq_mask[7]),
    .mreq_data     (mreq_data[7]),
    .dack_valid    (dack_valid[7]),
    .dack_entry    (dack_entry),
    .fill_valid    (fill_valid[7]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .land_valid    (land_valid[7]),
    .land_entry    (land_entry[7]),
    .land_group    (land_group[7]),
    .writeback_pending (writeback_pending[7]),
    .ready_valid   (ready_valid[7]),
    .ready_entry   (ready_entry[7]),
    .ready_group   (ready_group[7]),
    .grant_valid   (grant_valid[7]),
    .grant_entry   (grant_entry),
    .grant_staged  (grant_staged),
    .rdata_valid   (rdata_valid[7]),
    .rdata_data    (rdata_data[7]),
    .rdata_group   (rdata_group[7]),
    .rdata_tag     (rdata_tag[7]),
    .fdone_valid   (fdone_valid[7]),
    .fdone_entry   (fdone_entry[7]),
    .release_valid (release_valid),
    .release_entry (grant_entry),
    .free_valid    (free_valid[7]),
    .free_entry    (free_entry[7]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[7]),
    .bist_fail     (bist_fail[7])
  );

endmodule
