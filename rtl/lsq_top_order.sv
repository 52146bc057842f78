// ============================================================================
// lsq_top_order.sv
// Group return order chain and return arbiter
// ============================================================================

module lsq_top_order
  import lsq_pkg::*;
#(
  parameter int ITEM_BITS = 1 + SLICE_BITS + ENTRY_BITS,
  parameter int TOP_ITEMS = 8,
  parameter int CREDITS   = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Append from the ingress register
  input  logic                               append_valid,
  input  logic [ITEM_BITS-1:0]               append_item,
  input  logic [GROUP_BITS-1:0]              append_group,

  // Slice landing notices, ready reports and write-back requests
  input  logic [SLICES-1:0]                  land_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]  land_entry,
  input  logic [SLICES-1:0][GROUP_BITS-1:0]  land_group,
  input  logic [SLICES-1:0]                  ready_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]  ready_entry,
  input  logic [SLICES-1:0][GROUP_BITS-1:0]  ready_group,
  input  logic [SLICES-1:0]                  writeback_pending,

  // Fence completion
  input  logic                               announce_valid,
  input  logic [ENTRY_BITS-1:0]              announce_entry,
  input  logic [GROUP_BITS-1:0]              announce_group,

  // Return path resources
  input  logic [SLICES-1:0]                  fill_block,
  input  logic                               credit_return,
  output logic                               credits_full,

  // Grant register
  output logic [SLICES-1:0]                  grant_valid,
  output logic [ENTRY_BITS-1:0]              grant_entry,
  output logic                               grant_staged,
  output logic                               fence_grant,
  output logic                               top_grant
);

  localparam int CREDIT_BITS  = 3;
  localparam int STARVE_BITS  = 3;
  localparam int STARVE_LIMIT = 7;

  // Item identifiers: {0, slice, entry} slice item, {1, 000, entry} fence,
  // {1, 001, index} top item
  localparam logic [2:0] KIND_FENCE = 3'b000;
  localparam logic [2:0] KIND_TOP   = 3'b001;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // per group window: head, one-ahead next, tail
  logic [GROUPS-1:0]                               head_valid_q;
  logic [GROUPS-1:0]                               head_ready_q;
  logic [GROUPS-1:0]                               next_valid_q;
  logic [GROUPS-1:0]                               next_ready_q;
  logic [GROUPS-1:0]                               deep_q;
  logic [GROUPS-1:0][ITEM_BITS-1:0]                head_q;
  logic [GROUPS-1:0][ITEM_BITS-1:0]                next_q;
  logic [GROUPS-1:0][ITEM_BITS-1:0]                tail_q;

  // per item flags
  logic [SLICES-1:0][ENTRIES-1:0]                  slice_head_q;
  logic [SLICES-1:0][ENTRIES-1:0]                  slice_next_q;
  logic [SLICES-1:0][ENTRIES-1:0]                  word_ready_q;
  logic [ENTRIES-1:0]                              fence_head_q;
  logic [ENTRIES-1:0]                              fence_next_q;
  logic [ENTRIES-1:0]                              fence_ready_q;

  // successor table
  logic [SLICES-1:0][ENTRIES-1:0][ITEM_BITS-1:0]   slice_succ_q;
  logic [ENTRIES-1:0][ITEM_BITS-1:0]               fence_succ_q;
  logic [TOP_ITEMS-1:0][ITEM_BITS-1:0]             top_succ_q;

  // refill lookup, promotion and arbiter state
  logic                                            refill_valid_q;
  logic [GROUP_BITS-1:0]                           refill_group_q;
  logic [SLICES:0][ITEM_BITS-1:0]                  refill_item_q;
  logic                                            promote_valid_q;
  logic [ITEM_BITS-1:0]                            promote_item_q;
  logic                                            sram_last_q;
  logic [SLICES-1:0]                               stage_mask_q;
  logic [GROUPS-1:0]                               group_mask_q;
  logic [CREDIT_BITS-1:0]                          credit_q;
  logic [STARVE_BITS-1:0]                          starve_q;

  // grant register
  logic [SLICES-1:0]                               grant_valid_q;
  logic [ENTRY_BITS-1:0]                           grant_entry_q;
  logic                                            grant_staged_q;
  logic                                            fence_grant_q;
  logic                                            top_grant_q;

  // --------------------------------------------------------------------------
  // Effective head and next flags
  // --------------------------------------------------------------------------
  // The flags follow the window one cycle late, so that the arbiter never
  // drives the wide flag vectors. The promotion, placement and grant
  // registers are folded in here, and every user sees the current window.

  logic                                            refill_placed_q;
  logic                                            refill_placed_head_q;
  logic [ITEM_BITS-1:0]                            refill_placed_item_q;
  logic                                            append_placed_q;
  logic [ITEM_BITS-1:0]                            append_placed_item_q;
  logic [GROUP_BITS-1:0]                           append_placed_group_q;
  logic                                            append_was_empty_q;
  logic                                            append_was_single_q;
  logic                                            append_behind_next_q;
  logic                                            append_popped;
  logic                                            append_placed_head;
  logic                                            append_placed_next;
  logic [SLICES-1:0][ENTRIES-1:0]                  slice_head_now;
  logic [SLICES-1:0][ENTRIES-1:0]                  slice_next_now;
  logic [ENTRIES-1:0]                              fence_head_now;
  logic [ENTRIES-1:0]                              fence_next_now;

  // where the item appended in the previous cycle went, now that the pop of
  // that cycle is known
  assign append_popped      = (grant_valid_q != '0 || fence_grant_q || top_grant_q) && refill_group_q == append_placed_group_q;
  assign append_placed_head = append_placed_q && (append_was_empty_q || (append_popped && append_was_single_q));
  assign append_placed_next = append_placed_q && (append_popped ? append_behind_next_q : append_was_single_q);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [ITEM_BITS-1:0] item;
        logic promoted;
        logic refilled;
        logic appended;
        logic granted;
        item = {1'b0, SLICE_BITS'(s), ENTRY_BITS'(e)};
        promoted = promote_valid_q && promote_item_q == item;
        refilled = refill_placed_q && refill_placed_item_q == item;
        appended = append_placed_q && append_placed_item_q == item;
        granted = grant_valid_q[s] && grant_entry_q == ENTRY_BITS'(e);
        slice_head_now[s][e] = (slice_head_q[s][e] || promoted || (refilled && refill_placed_head_q) || (appended && append_placed_head)) && !granted;
        slice_next_now[s][e] = (slice_next_q[s][e] || (refilled && !refill_placed_head_q) || (appended && append_placed_next)) && !promoted;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      logic [ITEM_BITS-1:0] item;
      logic promoted;
      logic refilled;
      logic appended;
      logic granted;
      item = {1'b1, KIND_FENCE, ENTRY_BITS'(e)};
      promoted = promote_valid_q && promote_item_q == item;
      refilled = refill_placed_q && refill_placed_item_q == item;
      appended = append_placed_q && append_placed_item_q == item;
      granted = fence_grant_q && grant_entry_q == ENTRY_BITS'(e);
      fence_head_now[e] = (fence_head_q[e] || promoted || (refilled && refill_placed_head_q) || (appended && append_placed_head)) && !granted;
      fence_next_now[e] = (fence_next_q[e] || (refilled && !refill_placed_head_q) || (appended && append_placed_next)) && !promoted;
    end
  end

  function automatic logic pending_head(input logic [ITEM_BITS-1:0] item);
    return (promote_valid_q && promote_item_q == item)
        || (refill_placed_q && refill_placed_head_q && refill_placed_item_q == item)
        || (append_placed_head && append_placed_item_q == item);
  endfunction

  function automatic logic pending_next(input logic [ITEM_BITS-1:0] item);
    return (refill_placed_q && !refill_placed_head_q && refill_placed_item_q == item)
        || (append_placed_next && append_placed_item_q == item);
  endfunction

  // --------------------------------------------------------------------------
  // Slice input registers
  // --------------------------------------------------------------------------
  // Every slice output is registered before it meets the wide logic. A
  // landing notice comes one cycle ahead of its offer, so the offer
  // registers line up with the offer cycle. Ready reports and write-back
  // requests act one cycle after the slice raises them. The head and next
  // flags of the noticed and reported entries are read from the flags'
  // next state, which is what the flag registers hold in the following
  // cycle.

  logic [SLICES-1:0]                               offer_valid_q;
  logic [SLICES-1:0][ENTRY_BITS-1:0]               offer_entry_q;
  logic [SLICES-1:0][GROUP_BITS-1:0]               offer_group_q;
  logic [SLICES-1:0]                               offer_head_q;
  logic [SLICES-1:0]                               report_valid_q;
  logic [SLICES-1:0][ENTRY_BITS-1:0]               report_entry_q;
  logic [SLICES-1:0][GROUP_BITS-1:0]               report_group_q;
  logic [SLICES-1:0]                               report_head_q;
  logic [SLICES-1:0]                               report_next_q;
  logic [SLICES-1:0]                               writeback_block_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q     <= '0;
      report_valid_q    <= '0;
      writeback_block_q <= '0;
    end else begin
      offer_valid_q     <= land_valid;
      report_valid_q    <= ready_valid;
      writeback_block_q <= writeback_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic land_head;
      logic ready_head;
      logic ready_next;
      land_head = 1'b0;
      ready_head = 1'b0;
      ready_next = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        land_head = land_head | (land_entry[s] == ENTRY_BITS'(e) && slice_head_now[s][e]);
        ready_head = ready_head | (ready_entry[s] == ENTRY_BITS'(e) && slice_head_now[s][e]);
        ready_next = ready_next | (ready_entry[s] == ENTRY_BITS'(e) && slice_next_now[s][e]);
      end
      offer_entry_q[s]  <= land_entry[s];
      offer_group_q[s]  <= land_group[s];
      offer_head_q[s]   <= land_head;
      report_entry_q[s] <= ready_entry[s];
      report_group_q[s] <= ready_group[s];
      report_head_q[s]  <= ready_head;
      report_next_q[s]  <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ready events against the window
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]                               offer_is_head;
  logic [SLICES-1:0]                               ready_is_head;
  logic [SLICES-1:0]                               ready_is_next;
  logic                                            announce_is_head;
  logic                                            announce_is_next;
  logic [GROUPS-1:0]                               head_hit;
  logic [GROUPS-1:0]                               next_hit;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [ITEM_BITS-1:0] offered;
      logic [ITEM_BITS-1:0] reported;
      offered = {1'b0, SLICE_BITS'(s), offer_entry_q[s]};
      reported = {1'b0, SLICE_BITS'(s), report_entry_q[s]};
      offer_is_head[s] = (offer_head_q[s] || pending_head(offered)) && !(grant_valid_q[s] && grant_entry_q == offer_entry_q[s]);
      ready_is_head[s] = (report_head_q[s] || pending_head(reported)) && !(grant_valid_q[s] && grant_entry_q == report_entry_q[s]);
      ready_is_next[s] = (report_next_q[s] || pending_next(reported)) && !(promote_valid_q && promote_item_q == reported);
    end
  end

  always_comb begin
    logic [ITEM_BITS-1:0] announced;
    logic head_flag;
    logic next_flag;
    announced = {1'b1, KIND_FENCE, announce_entry};
    head_flag = 1'b0;
    next_flag = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_flag = head_flag | (announce_entry == ENTRY_BITS'(e) && fence_head_q[e]);
      next_flag = next_flag | (announce_entry == ENTRY_BITS'(e) && fence_next_q[e]);
    end
    announce_is_head = (head_flag || pending_head(announced)) && !(fence_grant_q && grant_entry_q == announce_entry);
    announce_is_next = (next_flag || pending_next(announced)) && !(promote_valid_q && promote_item_q == announced);
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_hit[g] = announce_valid && announce_is_head && announce_group == GROUP_BITS'(g);
      next_hit[g] = announce_valid && announce_is_next && announce_group == GROUP_BITS'(g);
      for (int s = 0; s < SLICES; s++) begin
        head_hit[g] = head_hit[g] | (report_valid_q[s] && ready_is_head[s] && report_group_q[s] == GROUP_BITS'(g));
        next_hit[g] = next_hit[g] | (report_valid_q[s] && ready_is_next[s] && report_group_q[s] == GROUP_BITS'(g));
      end
    end
  end

  // The readiness of a refilled item is registered and patched in one cycle
  // later, which takes the second table lookup off the window registers.
  // The placed group is held decoded, so the patch reaches the arbiter
  // through one gate.
  logic                                            refill_ready_q;
  logic [GROUPS-1:0]                               refill_placed_group_q;
  logic [GROUPS-1:0]                               refill_head_patch;
  logic [GROUPS-1:0]                               refill_next_patch;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic patch;
      patch = refill_placed_group_q[g] && refill_ready_q;
      refill_head_patch[g] = patch && refill_placed_head_q;
      refill_next_patch[g] = patch && !refill_placed_head_q;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // Staged offers go first because they are only grantable in their offer
  // cycle. A staged grant right after an SRAM, fence or top grant would land
  // in the same return slot, so it waits for the write-back instead. After
  // STARVE_LIMIT cycles in which staged offers kept a ready head waiting, the
  // offers are held back for one cycle.

  logic                                            credit_ok;
  logic [SLICES-1:0]                               stage_request;
  logic [SLICES-1:0]                               return_busy;
  logic [SLICES-1:0]                               stage_masked;
  logic [SLICES-1:0]                               stage_masked_below;
  logic [SLICES-1:0]                               stage_request_below;
  logic [SLICES-1:0]                               stage_win;
  logic                                            stage_any;
  logic [GROUPS-1:0]                               head_blocked;
  logic [GROUPS-1:0]                               group_request;
  logic [GROUPS-1:0]                               group_masked;
  logic [GROUPS-1:0]                               group_masked_below;
  logic [GROUPS-1:0]                               group_request_below;
  logic                                            group_masked_any;
  logic [GROUPS-1:0]                               group_pick;
  logic [GROUPS-1:0]                               group_win;
  logic                                            group_any;
  logic                                            grant_any;
  logic [GROUPS-1:0]                               pop;

  logic                                            starved;

  // set bits below each position, in log depth
  function automatic logic [GROUPS-1:0] below_groups(input logic [GROUPS-1:0] vector);
    logic [GROUPS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  // set bits below each position, among the slices
  function automatic logic [SLICES-1:0] below_slices(input logic [SLICES-1:0] vector);
    logic [SLICES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < SLICES; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  assign credit_ok   = credit_q != '0;
  assign starved     = starve_q == STARVE_BITS'(STARVE_LIMIT);

  // Fill hold of each slice
  // A slice holds a fill that meets a grant read and writes it in its next
  // cycle without one. This copy of the holds' state stops a grant where
  // the next fill could find the hold full. The hold can be full in the
  // grant's cycle only if it is full or takes a fill in this one, and that
  // is registered a cycle ahead, which keeps the grant register's own
  // outputs off the arbiter's path.
  logic [SLICES-1:0]                               fill_now_q;
  logic [SLICES-1:0]                               grant_read_now;
  logic [SLICES-1:0]                               fill_held_q;
  logic [SLICES-1:0]                               fill_held_next;
  logic [SLICES-1:0]                               hold_busy_q;

  assign grant_read_now = grant_valid_q & ~{SLICES{grant_staged_q}};
  assign fill_held_next = (fill_held_q & grant_read_now) | (fill_held_q & fill_now_q) | (grant_read_now & fill_now_q);
  assign return_busy    = (fill_block & hold_busy_q) | writeback_block_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_now_q  <= '0;
      fill_held_q <= '0;
      hold_busy_q <= '0;
    end else begin
      fill_now_q  <= fill_block;
      fill_held_q <= fill_held_next;
      hold_busy_q <= fill_held_next | fill_block;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      stage_request[s] = offer_valid_q[s] && offer_is_head[s] && !sram_last_q && !starved && credit_ok;
    end
    for (int g = 0; g < GROUPS; g++) begin
      head_blocked[g] = !head_q[g][ITEM_BITS-1] && return_busy[head_q[g][ENTRY_BITS+:SLICE_BITS]];
      group_request[g] = head_valid_q[g] && (head_ready_q[g] || refill_head_patch[g]) && !head_blocked[g] && credit_ok;
    end
  end

  assign stage_masked        = stage_request & stage_mask_q;
  assign stage_masked_below  = below_slices(stage_masked);
  assign stage_request_below = below_slices(stage_request);
  assign stage_win           = (stage_masked != '0) ? (stage_masked & ~stage_masked_below) : (stage_request & ~stage_request_below);
  assign stage_any           = stage_request != '0;

  assign group_masked        = group_request & group_mask_q;
  assign group_masked_below  = below_groups(group_masked);
  assign group_request_below = below_groups(group_request);
  assign group_masked_any    = group_masked != '0;
  assign group_pick          = group_masked_any ? (group_masked & ~group_masked_below) : (group_request & ~group_request_below);
  assign group_any           = !stage_any && group_request != '0;
  assign group_win           = group_any ? group_pick : '0;
  assign grant_any           = stage_any || group_any;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pop[g] = group_win[g];
      for (int s = 0; s < SLICES; s++) begin
        pop[g] = pop[g] | (stage_win[s] && offer_group_q[s] == GROUP_BITS'(g));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Granted item and its group
  // --------------------------------------------------------------------------

  logic [ITEM_BITS-1:0]                            granted_head;
  logic [ITEM_BITS-1:0]                            popped_next;
  logic                                            popped_next_valid;
  logic                                            popped_next_deep;
  logic [GROUP_BITS-1:0]                           popped_group;
  logic [ENTRY_BITS-1:0]                           staged_entry;

  always_comb begin
    granted_head = '0;
    popped_next = '0;
    popped_next_valid = 1'b0;
    popped_next_deep = 1'b0;
    popped_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      granted_head = granted_head | (group_win[g] ? head_q[g] : '0);
      popped_next = popped_next | (pop[g] ? next_q[g] : '0);
      popped_next_valid = popped_next_valid | (pop[g] && next_valid_q[g]);
      popped_next_deep = popped_next_deep | (pop[g] && next_valid_q[g] && deep_q[g]);
      popped_group = popped_group | (pop[g] ? GROUP_BITS'(g) : '0);
    end
    staged_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      staged_entry = staged_entry | (stage_win[s] ? offer_entry_q[s] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Refill lookup
  // --------------------------------------------------------------------------
  // One group per cycle, the one popped in the previous cycle, reads the
  // successor of its new head. The result becomes its next item, or its head
  // if the group is popped again in this cycle. The item read is held in one
  // copy for each slice's rows and one for the fence and top rows, which
  // keeps the row selects off a single register of large fanout.

  logic [ITEM_BITS-1:0]                            refill_item;
  logic                                            refill_ready;
  logic [ITEM_BITS-1:0]                            refill_tail;
  logic                                            refill_is_tail;
  logic                                            refill_popped;
  logic                                            refill_group_picked;
  logic                                            refill_offer_won;

  always_comb begin
    refill_item = '0;
    refill_ready = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (refill_item_q[s] == {1'b0, SLICE_BITS'(s), ENTRY_BITS'(e)}) begin
          refill_item = refill_item | slice_succ_q[s][e];
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (refill_item_q[SLICES] == {1'b1, KIND_FENCE, ENTRY_BITS'(e)}) begin
        refill_item = refill_item | fence_succ_q[e];
      end
    end
    for (int k = 0; k < TOP_ITEMS; k++) begin
      if (refill_item_q[SLICES] == {1'b1, KIND_TOP, ENTRY_BITS'(k)}) begin
        refill_item = refill_item | top_succ_q[k];
      end
    end

    // readiness of the item read, with this cycle's reports
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (refill_item == {1'b0, SLICE_BITS'(s), ENTRY_BITS'(e)}) begin
          refill_ready = refill_ready | word_ready_q[s][e] | (report_valid_q[s] && report_entry_q[s] == ENTRY_BITS'(e));
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (refill_item == {1'b1, KIND_FENCE, ENTRY_BITS'(e)}) begin
        refill_ready = refill_ready | fence_ready_q[e] | (announce_valid && announce_entry == ENTRY_BITS'(e));
      end
    end
    if (refill_item[ITEM_BITS-1] && refill_item[ENTRY_BITS+:SLICE_BITS] == KIND_TOP) begin
      refill_ready = 1'b1;
    end

    // whether the refill group is popped, from either grant source
    refill_tail = '0;
    refill_group_picked = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      refill_tail = refill_tail | ((refill_group_q == GROUP_BITS'(g)) ? tail_q[g] : '0);
      refill_group_picked = refill_group_picked | (refill_group_q == GROUP_BITS'(g) && group_pick[g]);
    end
    refill_offer_won = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      refill_offer_won = refill_offer_won | (stage_win[s] && offer_group_q[s] == refill_group_q);
    end
    refill_popped = refill_valid_q && (stage_any ? refill_offer_won : refill_group_picked);
    refill_is_tail = refill_item == refill_tail;
  end

  // --------------------------------------------------------------------------
  // Window update per group
  // --------------------------------------------------------------------------

  localparam logic [1:0] FROM_NEXT   = 2'd0;
  localparam logic [1:0] FROM_REFILL = 2'd1;
  localparam logic [1:0] FROM_APPEND = 2'd2;

  logic                                            append_ready;
  logic [GROUPS-1:0]                               head_valid_d;
  logic [GROUPS-1:0]                               head_ready_d;
  logic [GROUPS-1:0]                               next_valid_d;
  logic [GROUPS-1:0]                               next_ready_d;
  logic [GROUPS-1:0]                               deep_d;
  logic [GROUPS-1:0]                               head_load;
  logic [GROUPS-1:0][1:0]                          head_source;
  logic [GROUPS-1:0]                               next_load;
  logic [GROUPS-1:0]                               next_from_append;
  logic [GROUPS-1:0]                               tail_load;
  logic [GROUPS-1:0]                               missing_refill;

  // state of the append group before this cycle's update
  logic                                            append_head_valid;
  logic                                            append_next_valid;
  logic                                            append_deep;

  always_comb begin
    append_head_valid = 1'b0;
    append_next_valid = 1'b0;
    append_deep = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (append_group == GROUP_BITS'(g)) begin
        append_head_valid = head_valid_q[g];
        append_next_valid = next_valid_q[g];
        append_deep = deep_q[g];
      end
    end
  end

  // top items are ready at once
  assign append_ready = append_item[ITEM_BITS-1] && append_item[ENTRY_BITS+:SLICE_BITS] == KIND_TOP;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic append_here;
      logic refill_here;
      logic head_ready_now;
      logic next_ready_now;
      append_here = append_valid && append_group == GROUP_BITS'(g);
      refill_here = refill_valid_q && refill_group_q == GROUP_BITS'(g);
      head_ready_now = head_ready_q[g] || head_hit[g] || refill_head_patch[g];
      next_ready_now = next_ready_q[g] || next_hit[g] || refill_next_patch[g];

      head_valid_d[g] = head_valid_q[g];
      head_ready_d[g] = head_ready_now;
      next_valid_d[g] = next_valid_q[g];
      next_ready_d[g] = next_ready_now;
      deep_d[g] = deep_q[g];
      head_load[g] = 1'b0;
      head_source[g] = FROM_NEXT;
      next_load[g] = 1'b0;
      next_from_append[g] = 1'b0;
      tail_load[g] = append_here;
      missing_refill[g] = 1'b0;

      if (pop[g]) begin
        if (next_valid_q[g]) begin
          // promote next
          head_load[g] = 1'b1;
          head_ready_d[g] = next_ready_now;
          if (deep_q[g]) begin
            next_valid_d[g] = 1'b0;
          end else if (append_here) begin
            next_load[g] = 1'b1;
            next_from_append[g] = 1'b1;
            next_ready_d[g] = append_ready;
          end else begin
            next_valid_d[g] = 1'b0;
          end
        end else if (refill_here) begin
          // Popped again while its next is being read. An item appended in
          // this cycle is linked and read by the next refill, even when it
          // could go straight to next, which keeps the lookup off the append.
          head_load[g] = 1'b1;
          head_source[g] = FROM_REFILL;
          head_ready_d[g] = 1'b0;
          deep_d[g] = !refill_is_tail || append_here;
        end else if (append_here) begin
          head_load[g] = 1'b1;
          head_source[g] = FROM_APPEND;
          head_ready_d[g] = append_ready;
        end else begin
          head_valid_d[g] = 1'b0;
          missing_refill[g] = deep_q[g];
        end
      end else if (refill_here) begin
        next_load[g] = 1'b1;
        next_valid_d[g] = 1'b1;
        next_ready_d[g] = 1'b0;
        deep_d[g] = !refill_is_tail || append_here;
      end else if (append_here) begin
        if (!head_valid_q[g]) begin
          head_load[g] = 1'b1;
          head_source[g] = FROM_APPEND;
          head_valid_d[g] = 1'b1;
          head_ready_d[g] = append_ready;
        end else if (!next_valid_q[g] && !deep_q[g]) begin
          next_load[g] = 1'b1;
          next_from_append[g] = 1'b1;
          next_valid_d[g] = 1'b1;
          next_ready_d[g] = append_ready;
        end else begin
          deep_d[g] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= '0;
      head_ready_q <= '0;
      next_valid_q <= '0;
      next_ready_q <= '0;
      deep_q       <= '0;
    end else begin
      head_valid_q <= head_valid_d;
      head_ready_q <= head_ready_d;
      next_valid_q <= next_valid_d;
      next_ready_q <= next_ready_d;
      deep_q       <= deep_d;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic head_clk;
    logic next_clk;
    logic tail_clk;

    lsq_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load[g]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    lsq_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_load[g]),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    lsq_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_load[g]),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    logic [ITEM_BITS-1:0] head_row_q;
    logic [ITEM_BITS-1:0] next_row_q;
    logic [ITEM_BITS-1:0] tail_row_q;

    always_ff @(posedge head_clk) begin
      case (head_source[g])
        FROM_REFILL: head_row_q <= refill_item;
        FROM_APPEND: head_row_q <= append_item;
        default:     head_row_q <= next_row_q;
      endcase
    end

    always_ff @(posedge next_clk) begin
      next_row_q <= next_from_append[g] ? append_item : refill_item;
    end

    always_ff @(posedge tail_clk) begin
      tail_row_q <= append_item;
    end

    assign head_q[g] = head_row_q;
    assign next_q[g] = next_row_q;
    assign tail_q[g] = tail_row_q;
  end

  // --------------------------------------------------------------------------
  // Successor table
  // --------------------------------------------------------------------------

  logic                                            link;
  logic [ITEM_BITS-1:0]                            link_tail;

  always_comb begin
    link = 1'b0;
    link_tail = '0;
    for (int g = 0; g < GROUPS; g++) begin
      link = link | (append_valid && append_group == GROUP_BITS'(g) && head_valid_q[g]);
      link_tail = link_tail | ((append_group == GROUP_BITS'(g)) ? tail_q[g] : '0);
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice_succ
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
      logic row_clk;
      logic [ITEM_BITS-1:0] row_q;

      lsq_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (link && link_tail == {1'b0, SLICE_BITS'(s), ENTRY_BITS'(e)}),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= append_item;
      end

      assign slice_succ_q[s][e] = row_q;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_fence_succ
    logic row_clk;
    logic [ITEM_BITS-1:0] row_q;

    lsq_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (link && link_tail == {1'b1, KIND_FENCE, ENTRY_BITS'(e)}),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= append_item;
    end

    assign fence_succ_q[e] = row_q;
  end

  for (genvar k = 0; k < TOP_ITEMS; k++) begin : gen_top_succ
    logic row_clk;
    logic [ITEM_BITS-1:0] row_q;

    lsq_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (link && link_tail == {1'b1, KIND_TOP, ENTRY_BITS'(k)}),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= append_item;
    end

    assign top_succ_q[k] = row_q;
  end

  // --------------------------------------------------------------------------
  // Item flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_head_q          <= '0;
      slice_next_q          <= '0;
      word_ready_q          <= '0;
      fence_head_q          <= '0;
      fence_next_q          <= '0;
      fence_ready_q         <= '0;
      refill_placed_q       <= 1'b0;
      append_placed_q       <= 1'b0;
      refill_placed_group_q <= '0;
    end else begin
      slice_head_q <= slice_head_now;
      slice_next_q <= slice_next_now;
      fence_head_q <= fence_head_now;
      fence_next_q <= fence_next_now;
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          logic appended;
          appended = append_valid && append_item == {1'b0, SLICE_BITS'(s), ENTRY_BITS'(e)};
          word_ready_q[s][e] <= (word_ready_q[s][e] || (report_valid_q[s] && report_entry_q[s] == ENTRY_BITS'(e))) && !appended;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        logic appended;
        appended = append_valid && append_item == {1'b1, KIND_FENCE, ENTRY_BITS'(e)};
        fence_ready_q[e] <= (fence_ready_q[e] || (announce_valid && announce_entry == ENTRY_BITS'(e))) && !appended;
      end
      refill_placed_q <= refill_valid_q;
      append_placed_q <= append_valid;
      for (int g = 0; g < GROUPS; g++) begin
        refill_placed_group_q[g] <= refill_valid_q && refill_group_q == GROUP_BITS'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    refill_placed_head_q  <= refill_popped;
    refill_placed_item_q  <= refill_item;
    refill_ready_q        <= refill_ready;
    append_placed_item_q  <= append_item;
    append_placed_group_q <= append_group;
    append_was_empty_q    <= !append_head_valid;
    append_was_single_q   <= append_head_valid && !append_next_valid && !append_deep;
    append_behind_next_q  <= append_head_valid && append_next_valid && !append_deep;
  end

  // --------------------------------------------------------------------------
  // Refill, promotion, arbiter and credit registers
  // --------------------------------------------------------------------------

  logic                                            refill_from_refill;

  assign refill_from_refill = refill_popped && (!refill_is_tail || (append_valid && append_group == refill_group_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid_q  <= 1'b0;
      promote_valid_q <= 1'b0;
      sram_last_q     <= 1'b0;
      stage_mask_q    <= '0;
      group_mask_q    <= '0;
      credit_q        <= CREDIT_BITS'(CREDITS);
      starve_q        <= '0;
    end else begin
      refill_valid_q  <= popped_next_deep || refill_from_refill;
      promote_valid_q <= popped_next_valid;
      sram_last_q     <= group_any;
      if (stage_any) begin
        stage_mask_q <= ~((stage_win << 1) - SLICES'(1));
      end
      if (group_any) begin
        group_mask_q <= group_masked_any ? group_masked_below : group_request_below;
      end
      credit_q <= credit_q - CREDIT_BITS'(grant_any) + CREDIT_BITS'(credit_return);
      if (group_request == '0 || group_any) begin
        starve_q <= '0;
      end else if (stage_any) begin
        starve_q <= starve_q + 1'b1;
      end
    end
  end

  // Refill and promotion carry only values that their valid bits qualify
  always_ff @(posedge clk) begin
    refill_group_q <= popped_group;
    for (int b = 0; b <= SLICES; b++) begin
      refill_item_q[b] <= refill_from_refill ? refill_item : popped_next;
    end
    promote_item_q <= popped_next;
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]                               grant_valid_d;
  logic                                            granted_slice_item;

  assign granted_slice_item = group_any && !granted_head[ITEM_BITS-1];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      grant_valid_d[s] = stage_win[s] || (granted_slice_item && granted_head[ENTRY_BITS+:SLICE_BITS] == SLICE_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      fence_grant_q <= 1'b0;
      top_grant_q   <= 1'b0;
    end else begin
      grant_valid_q <= grant_valid_d;
      fence_grant_q <= group_any && granted_head[ITEM_BITS-1] && granted_head[ENTRY_BITS+:SLICE_BITS] == KIND_FENCE;
      top_grant_q   <= group_any && granted_head[ITEM_BITS-1] && granted_head[ENTRY_BITS+:SLICE_BITS] == KIND_TOP;
    end
  end

  always_ff @(posedge clk) begin
    grant_entry_q  <= stage_any ? staged_entry : granted_head[ENTRY_BITS-1:0];
    grant_staged_q <= stage_any;
  end

  assign grant_valid  = grant_valid_q;
  assign grant_entry  = grant_entry_q;
  assign grant_staged = grant_staged_q;
  assign fence_grant  = fence_grant_q;
  assign top_grant    = top_grant_q;
  assign credits_full = credit_q == CREDIT_BITS'(CREDITS);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en) begin
      for (int s = 0; s < SLICES; s++) begin
        if (stage_win[s]) begin
          assert (head_valid_q[offer_group_q[s]] && head_q[offer_group_q[s]] == {1'b0, SLICE_BITS'(s), offer_entry_q[s]})
            else $error("staged grant of slice %0d entry %0d is not its group's head", s, offer_entry_q[s]);
        end
      end
      assert ((fill_now_q & grant_read_now & fill_held_q) == '0)
        else $error("fill and SRAM grant to a slice whose fill hold is full");
      assert ($onehot0(pop))
        else $error("more than one group popped");
      assert (missing_refill == '0)
        else $error("group emptied while items remain");
    end
  end

endmodule
