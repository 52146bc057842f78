// ============================================================================
// lsq_reset_tb.sv
// Four-state reset check of lsq_top from an unknown start
// ============================================================================

module lsq_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsq_pkg::*;

  localparam real CORE_PERIOD_NS = 0.8333;
  localparam real FAB_PERIOD_NS  = 1.0;
  localparam int  FILL_LATENCY   = 20;
  localparam int  SETTLE_CYCLES  = 300;
  localparam int  OFFER_LIMIT    = 100;

  logic                       core_clk     = 1'b0;
  logic                       fab_clk      = 1'b0;
  logic                       core_rst_n   = 1'b0;

  logic                       req_valid    = 1'b0;
  logic                       req_ready;
  logic [2:0]                 req_op       = '0;
  logic [ADDR_BITS-1:0]       req_addr     = '0;
  logic [MASK_BITS-1:0]       req_mask     = '0;
  logic [DATA_BITS-1:0]       req_data     = '0;
  logic [GROUP_BITS-1:0]      req_group    = '0;
  logic [TAG_BITS-1:0]        req_tag      = '0;

  logic                       ret_valid;
  logic [1:0]                 ret_kind;
  logic [DATA_BITS-1:0]       ret_data;
  logic [GROUP_BITS-1:0]      ret_group;
  logic [TAG_BITS-1:0]        ret_tag;

  logic                       l1_req_valid;
  logic                       l1_req_write;
  logic [SECTOR_BITS-1:0]     l1_req_addr;
  logic [MASK_BITS-1:0]       l1_req_mask;
  logic [DATA_BITS-1:0]       l1_req_data;
  logic [ID_BITS-1:0]         l1_req_id;
  logic                       l1_rsp_valid = 1'b0;
  logic                       l1_rsp_ready;
  logic [ID_BITS-1:0]         l1_rsp_id    = '0;
  logic [DATA_BITS-1:0]       l1_rsp_data  = '0;

  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic [TEX_BITS-1:0]        tex_out;

  lsq_top dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_op       (req_op),
    .req_addr     (req_addr),
    .req_mask     (req_mask),
    .req_data     (req_data),
    .req_group    (req_group),
    .req_tag      (req_tag),
    .ret_valid    (ret_valid),
    .ret_ready    (1'b1),
    .ret_kind     (ret_kind),
    .ret_data     (ret_data),
    .ret_group    (ret_group),
    .ret_tag      (ret_tag),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (1'b1),
    .l1_req_write (l1_req_write),
    .l1_req_addr  (l1_req_addr),
    .l1_req_mask  (l1_req_mask),
    .l1_req_data  (l1_req_data),
    .l1_req_id    (l1_req_id),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_id    (l1_rsp_id),
    .l1_rsp_data  (l1_rsp_data),
    .tex_in       ('0),
    .tex_out      (tex_out)
  );

  int                 reset_cycles  = 4;
  int                 errors        = 0;
  int                 edges         = 0;
  int                 first_unknown = 0;
  int                 last_unknown  = 0;
  int                 checked       = 0;
  bit                 released      = 1'b0;
  int                 returns [4]   = '{0, 0, 0, 0};
  int                 reads         = 0;
  int                 writes        = 0;
  int                 fill_due [$];
  logic [ID_BITS-1:0] fill_id [$];

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.137;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // ==========================================================================
  // Control outputs known after reset
  // ==========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("RESET FAIL %0t: %s", $time, message);
    end
  endfunction

  always @(posedge core_clk) begin
    edges++;
    if (released) begin
      checked++;
      if ($isunknown({req_ready, ret_valid, ret_kind, l1_req_valid, l1_req_write, l1_rsp_ready})) begin
        if (first_unknown == 0) begin
          first_unknown = edges;
        end
        last_unknown = edges;
        fail($sformatf("edge %0d: req_ready %b ret_valid %b ret_kind %b l1_req_valid %b l1_req_write %b l1_rsp_ready %b",
                       edges, req_ready, ret_valid, ret_kind, l1_req_valid, l1_req_write, l1_rsp_ready));
      end
      if (ret_valid === 1'b1 && !$isunknown(ret_kind)) begin
        returns[ret_kind]++;
      end
      if (l1_req_valid === 1'b1 && !$isunknown(l1_req_write)) begin
        if (l1_req_write) begin
          writes++;
        end else begin
          reads++;
          fill_due.push_back(edges + FILL_LATENCY);
          fill_id.push_back(l1_req_id);
        end
      end
    end
  end

  // ==========================================================================
  // L1 partner, always ready, one fill per read
  // ==========================================================================
  always @(negedge core_clk) begin
    l1_rsp_valid <= 1'b0;
    if (fill_due.size() != 0 && fill_due[0] <= edges && l1_rsp_ready === 1'b1) begin
      void'(fill_due.pop_front());
      l1_rsp_valid <= 1'b1;
      l1_rsp_id    <= fill_id.pop_front();
      l1_rsp_data  <= {8{32'hC0DE_0000 + 32'(reads)}};
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  task automatic offer(logic [2:0] op, logic [SECTOR_BITS-1:0] sector, logic [MASK_BITS-1:0] mask,
                       logic [GROUP_BITS-1:0] group);
    int waited;
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op    = op;
    req_addr  = {sector, 5'd0};
    req_mask  = mask;
    req_data  = {8{32'h5A5A_0000 + 32'(op)}};
    req_group = group;
    req_tag   = 8'(edges);
    waited    = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < OFFER_LIMIT);
    if (req_ready !== 1'b1) begin
      fail($sformatf("access with op %0d not accepted within %0d cycles", op, OFFER_LIMIT));
    end
    #0.05;
    req_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Reset from the unknown start, at the shortest length the interface allows
    core_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    released   = 1'b1;

    // One access of each kind, so that registers without a reset are loaded
    // once and their unknown start cannot reach a control output
    offer(OP_CFG_READ, SECTOR_BITS'(0), '1, 6'd1);
    offer(OP_STORE, SECTOR_BITS'(35'h123), '1, 6'd2);
    offer(OP_LOAD, SECTOR_BITS'(35'h123), 32'h0000_FFFF, 6'd3);
    offer(OP_LOAD, SECTOR_BITS'(35'h456), '1, 6'd3);
    offer(OP_FENCE, SECTOR_BITS'(0), '0, 6'd3);
    offer(OP_BARRIER, SECTOR_BITS'(0), '0, 6'd4);
    offer(3'd6, SECTOR_BITS'(0), '0, 6'd5);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Returns of each kind and the L1 traffic that the accesses ask for
    if (returns[RET_LOAD] != 2 || returns[RET_ACK] != 2 || returns[RET_CFG] != 1 || returns[RET_ERROR] != 1) begin
      fail($sformatf("returns LOAD %0d ACK %0d CFG %0d ERROR %0d, expected 2, 2, 1 and 1",
                     returns[RET_LOAD], returns[RET_ACK], returns[RET_CFG], returns[RET_ERROR]));
    end
    if (reads != 1 || writes != 1) begin
      fail($sformatf("%0d L1 reads and %0d L1 writes, expected one of each", reads, writes));
    end

    if (first_unknown != 0) begin
      $display("RESET FAIL: a control output was unknown from edge %0d to edge %0d (reset released before edge %0d)",
               first_unknown, last_unknown, reset_cycles + 1);
    end
    $display("INFO reset %0d cycles, %0d edges checked after its release, %0d errors", reset_cycles, checked, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
