// ============================================================================
// lsq_top_fence.sv
// Fence done collection and completion announce
// ============================================================================

module lsq_top_fence
  import lsq_pkg::*;
#(
  parameter int TOP_ITEMS = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Fence allocation from the ingress register
  input  logic                               alloc_valid,
  input  logic                               alloc_barrier,
  input  logic [ENTRY_BITS-1:0]              alloc_entry,
  input  logic [GROUP_BITS-1:0]              alloc_group,
  input  logic [TAG_BITS-1:0]                alloc_tag,

  // Top items held and granted
  input  logic [TOP_ITEMS-1:0]               top_busy,
  input  logic                               top_grant,
  input  logic [ENTRY_BITS-1:0]              grant_entry,

  // Slice done reports
  input  logic [SLICES-1:0]                  fdone_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]  fdone_entry,

  // All eight slices done, one fence per cycle
  output logic                               announce_valid,
  output logic [ENTRY_BITS-1:0]              announce_entry,
  output logic [GROUP_BITS-1:0]              announce_group,

  // Acknowledge lookup
  input  logic [ENTRY_BITS-1:0]              lookup_entry,
  output logic [GROUP_BITS-1:0]              lookup_group,
  output logic [TAG_BITS-1:0]                lookup_tag
);

  logic [ENTRIES-1:0][SLICES-1:0]            done_q;
  logic [ENTRIES-1:0][TOP_ITEMS-1:0]         older_items_q;
  logic [TOP_ITEMS-1:0]                      items_freed;
  logic [ENTRIES-1:0]                        announced_q;
  logic [ENTRIES-1:0][GROUP_BITS-1:0]        group_q;
  logic [ENTRIES-1:0][TAG_BITS-1:0]          tag_q;
  logic [ENTRIES-1:0]                        complete;
  logic [ENTRIES-1:0]                        complete_lowest;
  logic                                      announce_valid_q;
  logic [ENTRY_BITS-1:0]                     announce_entry_q;
  logic [GROUP_BITS-1:0]                     announce_group_q;
  logic [ENTRY_BITS-1:0]                     complete_index;
  logic [GROUP_BITS-1:0]                     complete_group;

  // --------------------------------------------------------------------------
  // Fence table
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic row_clk;

    lsq_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (alloc_valid && alloc_entry == ENTRY_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [GROUP_BITS-1:0] group_row_q;
    logic [TAG_BITS-1:0]   tag_row_q;

    always_ff @(posedge row_clk) begin
      group_row_q <= alloc_group;
      tag_row_q   <= alloc_tag;
    end

    assign group_q[e] = group_row_q;
    assign tag_q[e]   = tag_row_q;
  end

  // --------------------------------------------------------------------------
  // Done bits
  // --------------------------------------------------------------------------

  // set bits below each position, in log depth
  function automatic logic [ENTRIES-1:0] below_entries(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  // A BARRIER also waits for the top items that are older than it. ERROR
  // and CFG_READ items live only in the top, so no slice reports them. The
  // items held at allocation are older, because the ingress register sends
  // one access a cycle in order.
  always_comb begin
    for (int k = 0; k < TOP_ITEMS; k++) begin
      items_freed[k] = top_grant && grant_entry == ENTRY_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_items_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && alloc_entry == ENTRY_BITS'(e)) begin
          older_items_q[e] <= alloc_barrier ? (top_busy & ~items_freed) : '0;
        end else begin
          older_items_q[e] <= older_items_q[e] & ~items_freed;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      complete[e] = done_q[e] == '1 && older_items_q[e] == '0 && !announced_q[e];
    end
    complete_lowest = complete & ~below_entries(complete);
    complete_index = '0;
    complete_group = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      complete_index = complete_index | (complete_lowest[e] ? ENTRY_BITS'(e) : '0);
      complete_group = complete_group | (complete_lowest[e] ? group_q[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q           <= '0;
      announced_q      <= '0;
      announce_valid_q <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && alloc_entry == ENTRY_BITS'(e)) begin
          done_q[e]      <= '0;
          announced_q[e] <= 1'b0;
        end else begin
          for (int s = 0; s < SLICES; s++) begin
            if (fdone_valid[s] && fdone_entry[s] == ENTRY_BITS'(e)) begin
              done_q[e][s] <= 1'b1;
            end
          end
          if (complete_lowest[e]) begin
            announced_q[e] <= 1'b1;
          end
        end
      end
      announce_valid_q <= complete != '0;
    end
  end

  always_ff @(posedge clk) begin
    announce_entry_q <= complete_index;
    announce_group_q <= complete_group;
  end

  assign announce_valid = announce_valid_q;
  assign announce_entry = announce_entry_q;
  assign announce_group = announce_group_q;

  // --------------------------------------------------------------------------
  // Acknowledge lookup
  // --------------------------------------------------------------------------

  always_comb begin
    lookup_group = '0;
    lookup_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_group = lookup_group | ((lookup_entry == ENTRY_BITS'(e)) ? group_q[e] : '0);
      lookup_tag = lookup_tag | ((lookup_entry == ENTRY_BITS'(e)) ? tag_q[e] : '0);
    end
  end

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
        if (fdone_valid[s]) begin
          assert (!done_q[fdone_entry[s]][s])
            else $error("slice %0d reported fence %0d done twice", s, fdone_entry[s]);
        end
      end
    end
  end

endmodule
