// ============================================================================
// lsq_slice_miss.sv
// Miss and drain scheduler with request register
// ============================================================================

module lsq_slice_miss
  import lsq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Candidates
  input  logic [ENTRIES-1:0]                   miss_ready,
  input  logic [ENTRIES-1:0]                   drain_ready,
  input  logic [ENTRIES-1:0][SECTOR_BITS-1:0]  entry_addr,
  input  logic [ENTRIES-1:0][MASK_BITS-1:0]    entry_mask,
  output logic [ENTRIES-1:0]                   miss_take,
  output logic [ENTRIES-1:0]                   drain_take,

  // Store SRAM read for drains
  output logic                                 drain_try,
  output logic [ENTRY_BITS-1:0]                drain_addr,
  input  logic                                 drain_grant,
  input  logic [DATA_BITS-1:0]                 store_rdata,

  // Request register
  output logic                                 mreq_valid,
  input  logic                                 mreq_ready,
  output logic                                 mreq_write,
  output logic [ENTRY_BITS-1:0]                mreq_entry,
  output logic [SECTOR_BITS-1:0]               mreq_addr,
  output logic [MASK_BITS-1:0]                 mreq_mask,
  output logic [DATA_BITS-1:0]                 mreq_data,
  output logic                                 mreq_fire
);

  // ==========================================================================
  // Picks
  // ==========================================================================

  logic                  miss_any;
  logic [ENTRIES-1:0]    miss_grant;
  logic [ENTRY_BITS-1:0] miss_index;
  logic                  drain_any;
  logic [ENTRIES-1:0]    drain_oh;
  logic                  miss_go;
  logic                  drain_go;
  logic                  drain_land;
  logic                  drain_turn;
  logic                  can_load;

  lsq_slice_pick u_miss_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (miss_ready),
    .advance (miss_go),
    .any     (miss_any),
    .grant   (miss_grant),
    .index   (miss_index)
  );

  lsq_slice_pick u_drain_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drain_ready),
    .advance (drain_go),
    .any     (drain_any),
    .grant   (drain_oh),
    .index   (drain_addr)
  );

  // A drain reads the store SRAM while the request register is empty and
  // fills it one cycle later. Misses and drains take turns when both wait.
  assign can_load   = !drain_land && (!mreq_valid || mreq_ready);
  assign miss_go    = miss_any && can_load && !(drain_any && drain_turn);
  assign drain_try  = drain_any && !drain_land && !mreq_valid && !miss_go;
  assign drain_go   = drain_try && drain_grant;
  assign miss_take  = miss_go ? miss_grant : '0;
  assign drain_take = drain_go ? drain_oh : '0;
  assign mreq_fire  = mreq_valid && mreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_land <= 1'b0;
      drain_turn <= 1'b0;
    end else begin
      drain_land <= drain_go;
      if (drain_go) begin
        drain_turn <= 1'b0;
      end else if (miss_go && drain_any) begin
        drain_turn <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic [ENTRIES-1:0]     take_select;
  logic [SECTOR_BITS-1:0] take_addr;
  logic [MASK_BITS-1:0]   take_mask;
  logic                   head_enable;
  logic                   data_enable;
  logic                   head_clk;
  logic                   data_clk;

  assign take_select = miss_go ? miss_grant : drain_oh;

  always_comb begin
    take_addr = '0;
    take_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      take_addr = take_addr | (take_select[i] ? entry_addr[i] : '0);
      take_mask = take_mask | (take_select[i] ? entry_mask[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
    end else begin
      mreq_valid <= miss_go || drain_land || (mreq_valid && !mreq_ready);
    end
  end

  // Address and mask at the pick, data when it arrives
  assign head_enable = miss_go || drain_go;
  assign data_enable = miss_go || drain_land;

  lsq_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  lsq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge head_clk) begin
    mreq_write <= !miss_go;
    mreq_entry <= miss_go ? miss_index : drain_addr;
    mreq_addr  <= take_addr;
    mreq_mask  <= take_mask;
  end

  always_ff @(posedge data_clk) begin
    mreq_data <= drain_land ? store_rdata : '0;
  end

  a_land_empty: assert property (@(posedge clk) disable iff (!rst_n)
    drain_land |-> !mreq_valid);

endmodule
