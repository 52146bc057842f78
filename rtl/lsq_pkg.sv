// ============================================================================
// lsq_pkg.sv
// Sizes, opcodes and return kinds shared by all units
// ============================================================================

package lsq_pkg;

  // Sizes
  localparam int ENTRIES           = 37;
  localparam int ENTRY_BITS        = 6;
  localparam int SLICES            = 8;
  localparam int SLICE_BITS        = 3;
  localparam int GROUPS            = 64;
  localparam int GROUP_BITS        = 6;
  localparam int TAG_BITS          = 8;
  localparam int ADDR_BITS         = 40;
  localparam int SECTOR_BITS       = 35;
  localparam int DATA_BITS         = 256;
  localparam int MASK_BITS         = 32;
  localparam int ID_BITS           = 9;
  localparam int TEX_BITS          = 544;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_OWN_CHAINS    = 16;
  localparam int TOP_SCAN_CHAINS   = TOP_OWN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // Request opcodes
  localparam logic [2:0] OP_LOAD      = 3'd0;
  localparam logic [2:0] OP_STORE     = 3'd1;
  localparam logic [2:0] OP_FENCE     = 3'd2;
  localparam logic [2:0] OP_BARRIER   = 3'd3;
  localparam logic [2:0] OP_CFG_WRITE = 3'd4;
  localparam logic [2:0] OP_CFG_READ  = 3'd5;

  // Return kinds
  localparam logic [1:0] RET_LOAD     = 2'd0;
  localparam logic [1:0] RET_ACK      = 2'd1;
  localparam logic [1:0] RET_CFG      = 2'd2;
  localparam logic [1:0] RET_ERROR    = 2'd3;

  // Configuration registers, by req_addr[7:2]
  localparam logic [5:0] CFG_ID       = 6'd0;
  localparam logic [5:0] CFG_CTRL     = 6'd1;
  localparam logic [5:0] CFG_BIST     = 6'd2;

endpackage
