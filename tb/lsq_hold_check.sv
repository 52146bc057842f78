// ============================================================================
// lsq_hold_check.sv
// Fill hold copies and BARRIER record timing, inside lsq_top
// ============================================================================

// This file reads registers inside the design, so it is compiled with the
// bench only for simulator runs on the RTL. The sign-off bench is kept to
// the ports, and a netlist does not keep these names.

module lsq_hold_check
  import lsq_pkg::*;
#(
  parameter int ITEM_BITS = 1 + SLICE_BITS + ENTRY_BITS,
  parameter int TOP_ITEMS = 8
) (
  input logic                              clk,
  input logic                              pin_rst_n,
  input logic                              scan_en,

  // Fill hold, top copy and slices
  input logic [SLICES-1:0]                 top_held,
  input logic [SLICES-1:0]                 top_held_next,
  input logic [SLICES-1:0]                 slice_held,
  input logic [SLICES-1:0]                 slice_fill,
  input logic [SLICES-1:0]                 slice_grant_read,

  // Return arbiter
  input logic [SLICES-1:0]                 fill_block,
  input logic [SLICES-1:0]                 hold_busy,
  input logic [GROUPS-1:0]                 head_valid,
  input logic [GROUPS-1:0]                 head_ready,
  input logic [GROUPS-1:0]                 head_patch,
  input logic [GROUPS-1:0][ITEM_BITS-1:0]  head_item,
  input logic                              credit_ok,

  // BARRIER allocation and top item grants
  input logic                              barrier_alloc,
  input logic [TOP_ITEMS-1:0]              top_busy,
  input logic [TOP_ITEMS-1:0]              items_freed
);

  longint unsigned cycles        = 0;
  longint unsigned hold_takes    = 0;
  longint unsigned fills_on_full = 0;
  longint unsigned withheld      = 0;
  longint unsigned withheld_full = 0;
  longint unsigned barrier_meets = 0;
  int unsigned     mismatches    = 0;

  // Checks start once the pin has been low for four edges and high for
  // four, because the slices take the reset one register later than the
  // top. Shift mode stops them until the next reset.
  int unsigned     low_edges     = 0;
  int unsigned     high_edges    = 0;
  bit              checks_on     = 1'b0;

  always @(negedge pin_rst_n) begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      checks_on  = 1'b0;
      low_edges  = 0;
      high_edges = 0;
    end else if (!pin_rst_n) begin
      checks_on  = 1'b0;
      high_edges = 0;
      low_edges++;
    end else if (low_edges >= 4 && !checks_on) begin
      high_edges++;
      if (high_edges >= 4) begin
        checks_on = 1'b1;
        low_edges = 0;
      end
    end
  end

  // Slices whose group head waits for a return SRAM read
  function automatic logic [SLICES-1:0] waiting_heads();
    logic [SLICES-1:0] slices;
    slices = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (head_valid[g] && (head_ready[g] || head_patch[g]) && !head_item[g][ITEM_BITS-1] && credit_ok) begin
        slices[head_item[g][ENTRY_BITS +: SLICE_BITS]] = 1'b1;
      end
    end
    return slices;
  endfunction

  always @(posedge clk) begin
    if (checks_on && pin_rst_n && !scan_en) begin
      cycles++;
      if (top_held !== slice_held) begin
        mismatches++;
        $display("BENCH FAIL %0t: fill hold of the top %b, of the slices %b", $time, top_held, slice_held);
        $error("fill hold copy differs from the slices");
      end
      hold_takes    += $countones(slice_fill & slice_grant_read & ~slice_held);
      fills_on_full += $countones(slice_fill & slice_held);
      withheld      += $countones(fill_block & hold_busy & waiting_heads());
      withheld_full += $countones(fill_block & top_held_next & waiting_heads());
      if (barrier_alloc && (top_busy & items_freed) != '0) begin
        barrier_meets++;
      end
    end
  end

  // The bench has printed its verdict by now, so a mismatch is repeated
  // as the last line
  final begin
    $display("INFO fill hold: %0d fills met a grant read, %0d met a full hold, %0d grants withheld (%0d for a full hold), %0d cycles checked",
             hold_takes, fills_on_full, withheld, withheld_full, cycles);
    $display("INFO BARRIER allocated in the grant cycle of an older top item %0d times", barrier_meets);
    if (mismatches != 0) begin
      $display("BENCH FAIL: fill hold copy differed from the slices in %0d cycles", mismatches);
    end
  end

endmodule

bind lsq_top lsq_hold_check u_hold_check (
  .clk              (core_clk),
  .pin_rst_n        (core_rst_n),
  .scan_en          (scan_en),
  .top_held         (u_order.fill_held_q),
  .top_held_next    (u_order.fill_held_next),
  .slice_held       ({u_slice_7.u_sram_arb.held_valid, u_slice_6.u_sram_arb.held_valid,
                      u_slice_5.u_sram_arb.held_valid, u_slice_4.u_sram_arb.held_valid,
                      u_slice_3.u_sram_arb.held_valid, u_slice_2.u_sram_arb.held_valid,
                      u_slice_1.u_sram_arb.held_valid, u_slice_0.u_sram_arb.held_valid}),
  .slice_fill       ({u_slice_7.u_sram_arb.fill_valid, u_slice_6.u_sram_arb.fill_valid,
                      u_slice_5.u_sram_arb.fill_valid, u_slice_4.u_sram_arb.fill_valid,
                      u_slice_3.u_sram_arb.fill_valid, u_slice_2.u_sram_arb.fill_valid,
                      u_slice_1.u_sram_arb.fill_valid, u_slice_0.u_sram_arb.fill_valid}),
  .slice_grant_read ({u_slice_7.u_sram_arb.grant_read, u_slice_6.u_sram_arb.grant_read,
                      u_slice_5.u_sram_arb.grant_read, u_slice_4.u_sram_arb.grant_read,
                      u_slice_3.u_sram_arb.grant_read, u_slice_2.u_sram_arb.grant_read,
                      u_slice_1.u_sram_arb.grant_read, u_slice_0.u_sram_arb.grant_read}),
  .fill_block       (u_order.fill_block),
  .hold_busy        (u_order.hold_busy_q),
  .head_valid       (u_order.head_valid_q),
  .head_ready       (u_order.head_ready_q),
  .head_patch       (u_order.refill_head_patch),
  .head_item        (u_order.head_q),
  .credit_ok        (u_order.credit_ok),
  .barrier_alloc    (u_fence.alloc_valid && u_fence.alloc_barrier),
  .top_busy         (u_fence.top_busy),
  .items_freed      (u_fence.items_freed)
);
