// ============================================================================
// lsq_slice_match.sv
// Compare of a new access against every entry
// ============================================================================

module lsq_slice_match
  import lsq_pkg::*;
(
  input  logic                                    in_valid,
  input  logic [2:0]                              in_op,
  input  logic [SECTOR_BITS-1:0]                  in_addr,
  input  logic [MASK_BITS-1:0]                    in_mask,
  input  logic [GROUP_BITS-1:0]                   in_group,

  input  logic [ENTRIES-1:0][SECTOR_BITS-1:0]     entry_addr,
  input  logic [ENTRIES-1:0][MASK_BITS-1:0]       entry_mask,
  input  logic [ENTRIES-1:0][GROUP_BITS-1:0]      entry_group,
  input  logic [ENTRIES-1:0]                      store_undrained,
  input  logic [ENTRIES-1:0]                      load_pending,
  input  logic [ENTRIES-1:0]                      fence_any,

  output logic [ENTRIES-1:0]                      store_match,
  output logic [ENTRIES-1:0]                      covering,
  output logic [ENTRIES-1:0]                      dep_candidate,
  output logic [ENTRIES-1:0]                      dep_qualify
);

  logic [ENTRIES-1:0] overlap;
  logic [ENTRIES-1:0] same_group;
  logic [ENTRIES-1:0] fence_hit;
  logic               is_load;
  logic               is_store;

  // Per-entry compare
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      overlap[j]    = (entry_addr[j] == in_addr) && ((entry_mask[j] & in_mask) != '0);
      covering[j]   = (in_mask & ~entry_mask[j]) == '0;
      same_group[j] = entry_group[j] == in_group;
    end
  end

  assign store_match = overlap & store_undrained;
  assign fence_hit   = fence_any & same_group;

  // Dependency row of the new entry
  // The row is the AND of two halves, which the matrix joins one cycle
  // later. Only the candidate half waits for the address compare. A fence
  // entry is a candidate whatever its address, and its qualifier is the
  // group match, while a load or store entry is qualified by its state.
  assign is_load  = in_valid && (in_op == OP_LOAD);
  assign is_store = in_valid && (in_op == OP_STORE);

  assign dep_candidate = overlap | fence_any;

  always_comb begin
    dep_qualify = '0;
    if (is_load) begin
      dep_qualify = store_undrained | fence_hit;
    end
    if (is_store) begin
      dep_qualify = store_undrained | load_pending | fence_hit;
    end
  end

endmodule
