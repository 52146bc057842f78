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

  // Each pick loads a candidate register one cycle ahead of its take, so
  // the request register and the store SRAM see registered choices. A
  // candidate stays ready until it is taken, since a row never gains a bit.
  logic                  miss_any;
  logic [ENTRIES-1:0]    miss_grant;
  logic [ENTRY_BITS-1:0] miss_index;
  logic                  miss_load;
  logic                  miss_held;
  logic [ENTRIES-1:0]    miss_next;
  logic [ENTRY_BITS-1:0] miss_next_index;
  logic                  drain_any;
  logic [ENTRIES-1:0]    drain_grant_oh;
  logic [ENTRY_BITS-1:0] drain_index;
  logic                  drain_load;
  logic                  drain_held;
  logic [ENTRIES-1:0]    drain_next;
  logic                  miss_go;
  logic                  drain_go;
  logic                  drain_land;
  logic                  drain_turn;
  logic                  can_load;

  lsq_slice_pick u_miss_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (miss_ready & ~miss_next),
    .advance (miss_load),
    .any     (miss_any),
    .grant   (miss_grant),
    .index   (miss_index)
  );

  lsq_slice_pick u_drain_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .request (drain_ready & ~drain_next),
    .advance (drain_load),
    .any     (drain_any),
    .grant   (drain_grant_oh),
    .index   (drain_index)
  );

  assign miss_load  = !miss_held || miss_go;
  assign drain_load = !drain_held || drain_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_held  <= 1'b0;
      drain_held <= 1'b0;
    end else begin
      if (miss_load) begin
        miss_held <= miss_any;
      end
      if (drain_load) begin
        drain_held <= drain_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      miss_next       <= miss_grant;
      miss_next_index <= miss_index;
    end
    if (drain_load) begin
      drain_next <= drain_grant_oh;
      drain_addr <= drain_index;
    end
  end

  // A drain reads the store SRAM while the request register is empty and
  // fills it one cycle later. Misses and drains take turns when both wait.
  assign can_load   = !drain_land && (!mreq_valid || mreq_ready);
  assign miss_go    = miss_held && can_load && !(drain_held && drain_turn);
  assign drain_try  = drain_held && !drain_land && !mreq_valid && (!miss_held || drain_turn);
  assign drain_go   = drain_try && drain_grant;
  assign miss_take  = miss_go ? miss_next : '0;
  assign drain_take = drain_go ? drain_next : '0;
  assign mreq_fire  = mreq_valid && mreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_land <= 1'b0;
      drain_turn <= 1'b0;
    end else begin
      drain_land <= drain_go;
      if (drain_go) begin
        drain_turn <= 1'b0;
      end else if (miss_go && drain_held) begin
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

  // A drain try excludes a miss take, which keeps mreq_ready out of the choice
  assign take_select = drain_try ? drain_next : miss_next;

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

  // Address and mask at the take, data when it arrives
  assign head_enable = miss_go || drain_go || !rst_n;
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

  // mreq_write is reset, so the request kind is never unknown after reset
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      mreq_write <= 1'b0;
    end else begin
      mreq_write <= drain_try;
    end
  end

  always_ff @(posedge head_clk) begin
    mreq_entry <= drain_try ? drain_addr : miss_next_index;
    mreq_addr  <= take_addr;
    mreq_mask  <= take_mask;
  end

  always_ff @(posedge data_clk) begin
    mreq_data <= drain_land ? store_rdata : '0;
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

  a_land_empty: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    drain_land |-> !mreq_valid);

endmodule
