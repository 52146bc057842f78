// ============================================================================
// lsq_top_ingress.sv
// Request ingress, configuration registers and entry pick
// ============================================================================

module lsq_top_ingress
  import lsq_pkg::*;
#(
  parameter int ITEM_BITS = 1 + SLICE_BITS + ENTRY_BITS,
  parameter int TOP_BITS  = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,

  // Request port
  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [2:0]                          req_op,
  input  logic [ADDR_BITS-1:2]                req_addr,
  input  logic [MASK_BITS-1:0]                req_mask,
  input  logic [DATA_BITS-1:0]                req_data,
  input  logic [GROUP_BITS-1:0]               req_group,
  input  logic [TAG_BITS-1:0]                 req_tag,

  // Slice free reports
  input  logic [SLICES-1:0]                   free_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   free_entry,

  // Top items, return credits and BIST
  input  logic                                top_free_any,
  input  logic [TOP_BITS-1:0]                 top_free_index,
  input  logic                                top_all_free,
  output logic                                top_take,
  input  logic                                credits_full,
  input  logic                                bist_busy,
  input  logic [31:0]                         bist_status,
  output logic                                bist_start,
  output logic                                fwd_disable,

  // Ingress register
  output logic                                ingress_valid,
  output logic [2:0]                          ingress_op,
  output logic [SLICES-1:0]                   ingress_slices,
  output logic [ENTRY_BITS-1:0]               ingress_entry,
  output logic [SECTOR_BITS-1:0]              ingress_sector,
  output logic [MASK_BITS-1:0]                ingress_mask,
  output logic [DATA_BITS-1:0]                ingress_data,
  output logic [GROUP_BITS-1:0]               ingress_group,
  output logic [TAG_BITS-1:0]                 ingress_tag,
  output logic [ITEM_BITS-1:0]                ingress_item,
  output logic                                ingress_error
);

  typedef struct packed {
    logic [2:0]             op;
    logic [ADDR_BITS-1:2]   addr;
    logic [MASK_BITS-1:0]   mask;
    logic [DATA_BITS-1:0]   data;
    logic [GROUP_BITS-1:0]  group;
    logic [TAG_BITS-1:0]    tag;
  } request_t;

  localparam logic [31:0] ID_VALUE = {8'h4C, 8'h53, 8'(SLICES), 8'(ENTRIES)};

  // --------------------------------------------------------------------------
  // Input register and skid register
  // --------------------------------------------------------------------------
  // req_ready is registered, so one access can arrive while the input
  // register is stalled. It waits in the skid register.

  request_t                                   port_request;
  request_t                                   input_q;
  request_t                                   skid_q;
  logic                                       input_valid_q;
  logic                                       skid_valid_q;
  logic                                       req_ready_q;
  logic                                       fire;
  logic                                       accept;
  logic                                       input_advance;
  logic                                       input_load;
  logic                                       skid_load;
  logic                                       input_valid_d;
  logic                                       skid_valid_d;
  logic [2:1]                                 input_op_d;
  logic [2:1]                                 skid_op_d;
  logic                                       config_pending_d;
  logic                                       input_clk;
  logic                                       skid_clk;

  assign port_request = '{op: req_op, addr: req_addr, mask: req_mask, data: req_data, group: req_group, tag: req_tag};

  assign accept        = req_valid && req_ready_q;
  assign input_advance = !input_valid_q || fire;
  assign input_load    = input_advance && (skid_valid_q || accept);
  assign skid_load     = accept && !input_advance;
  assign input_valid_d = input_advance ? (skid_valid_q || accept) : 1'b1;
  assign skid_valid_d  = !input_advance && (skid_valid_q || accept);

  lsq_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  lsq_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge input_clk) begin
    input_q <= skid_valid_q ? skid_q : port_request;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= port_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else begin
      input_valid_q <= input_valid_d;
      skid_valid_q  <= skid_valid_d;
    end
  end

  // port closes behind a configuration access until it is performed
  assign input_op_d = input_load ? (skid_valid_q ? skid_q.op[2:1] : req_op[2:1]) : input_q.op[2:1];
  assign skid_op_d  = skid_load ? req_op[2:1] : skid_q.op[2:1];

  assign config_pending_d = (input_valid_d && input_op_d == 2'b10) || (skid_valid_d && skid_op_d == 2'b10);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= !skid_valid_d && !config_pending_d && !bist_start && !bist_busy;
    end
  end

  assign req_ready = req_ready_q;

  // --------------------------------------------------------------------------
  // Decode and hash
  // --------------------------------------------------------------------------

  logic                                       is_load;
  logic                                       is_store;
  logic                                       is_fence;
  logic                                       is_config_write;
  logic                                       is_config_read;
  logic                                       is_unused;
  logic [SLICE_BITS-1:0]                      hash;
  logic [5:0]                                 config_select;

  assign is_load         = input_q.op == OP_LOAD;
  assign is_store        = input_q.op == OP_STORE;
  assign is_fence        = input_q.op == OP_FENCE || input_q.op == OP_BARRIER;
  assign is_config_write = input_q.op == OP_CFG_WRITE;
  assign is_config_read  = input_q.op == OP_CFG_READ;
  assign is_unused       = input_q.op[2:1] == 2'b11;

  assign hash = input_q.addr[7:5] ^ input_q.addr[10:8] ^ input_q.addr[13:11] ^ input_q.addr[16:14];

  assign config_select = input_q.addr[7:2];

  // --------------------------------------------------------------------------
  // Free vectors and entry pick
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

  logic [SLICES-1:0][ENTRIES-1:0]             free_q;
  logic [SLICES-1:0][ENTRIES-1:0]             free_lowest;
  logic [SLICES-1:0][ENTRY_BITS-1:0]          free_index;
  logic [SLICES-1:0]                          free_any;
  logic [ENTRIES-1:0]                         common;
  logic [ENTRIES-1:0]                         common_lowest;
  logic [ENTRY_BITS-1:0]                      common_index;
  logic                                       common_any;
  logic                                       all_free;

  always_comb begin
    common = '1;
    all_free = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      free_lowest[s] = free_q[s] & ~below_entries(free_q[s]);
      free_any[s] = free_q[s] != '0;
      free_index[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        free_index[s] = free_index[s] | (free_lowest[s][e] ? ENTRY_BITS'(e) : '0);
      end
      common = common & free_q[s];
      all_free = all_free && free_q[s] == '1;
    end
    common_lowest = common & ~below_entries(common);
    common_any = common != '0;
    common_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      common_index = common_index | (common_lowest[e] ? ENTRY_BITS'(e) : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Stall decision
  // --------------------------------------------------------------------------

  logic                                       quiet_q;
  logic                                       slice_free;
  logic [ENTRY_BITS-1:0]                      slice_index;
  logic                                       can_go;

  assign slice_free  = free_any[hash];
  assign slice_index = free_index[hash];

  always_comb begin
    if (is_load || is_store) begin
      can_go = slice_free;
    end else if (is_fence) begin
      can_go = common_any;
    end else if (is_config_write || is_config_read) begin
      can_go = quiet_q && !bist_busy;
    end else begin
      can_go = top_free_any;
    end
  end

  assign fire = input_valid_q && can_go;

  // --------------------------------------------------------------------------
  // Free vector update
  // --------------------------------------------------------------------------

  logic [SLICES-1:0][ENTRIES-1:0]             free_d;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [ENTRIES-1:0] take;
      logic [ENTRIES-1:0] freed;
      if (fire && (is_load || is_store) && hash == SLICE_BITS'(s)) begin
        take = free_lowest[s];
      end else if (fire && is_fence) begin
        take = common_lowest;
      end else begin
        take = '0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        freed[e] = free_valid[s] && free_entry[s] == ENTRY_BITS'(e);
      end
      free_d[s] = (free_q[s] & ~take) | freed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q  <= '1;
      quiet_q <= 1'b0;
    end else begin
      free_q  <= free_d;
      quiet_q <= all_free && top_all_free && credits_full && !fire;
    end
  end

  assign top_take = fire && (is_config_read || is_unused);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic                                       fwd_disable_q;
  logic [31:0]                                config_value;
  logic                                       config_error;

  always_comb begin
    config_error = 1'b0;
    case (config_select)
      CFG_ID:   config_value = ID_VALUE;
      CFG_CTRL: config_value = {31'b0, fwd_disable_q};
      CFG_BIST: config_value = bist_status;
      default: begin
        config_value = '0;
        config_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_disable_q <= 1'b0;
    end else if (fire && is_config_write && config_select == CFG_CTRL) begin
      fwd_disable_q <= input_q.data[0];
    end
  end

  assign fwd_disable = fwd_disable_q;
  assign bist_start  = fire && is_config_write && config_select == CFG_BIST && input_q.data[0];

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------

  logic                                       ingress_valid_q;
  logic                                       ingress_load;
  logic                                       ingress_clk;
  logic [2:0]                                 ingress_op_q;
  logic [SLICES-1:0]                          ingress_slices_q;
  logic [ENTRY_BITS-1:0]                      ingress_entry_q;
  logic [SECTOR_BITS-1:0]                     ingress_sector_q;
  logic [MASK_BITS-1:0]                       ingress_mask_q;
  logic [DATA_BITS-1:0]                       ingress_data_q;
  logic [GROUP_BITS-1:0]                      ingress_group_q;
  logic [TAG_BITS-1:0]                        ingress_tag_q;
  logic [ITEM_BITS-1:0]                       ingress_item_q;
  logic                                       ingress_error_q;
  logic [SLICES-1:0]                          target_slices;
  logic [ENTRY_BITS-1:0]                      target_entry;
  logic [ITEM_BITS-1:0]                       target_item;

  assign ingress_load = fire && !is_config_write;

  always_comb begin
    if (is_fence) begin
      target_slices = '1;
      target_entry  = common_index;
      target_item   = {1'b1, 3'b000, common_index};
    end else if (is_load || is_store) begin
      target_slices = SLICES'(1) << hash;
      target_entry  = slice_index;
      target_item   = {1'b0, hash, slice_index};
    end else begin
      target_slices = '0;
      target_entry  = ENTRY_BITS'(top_free_index);
      target_item   = {1'b1, 3'b001, ENTRY_BITS'(top_free_index)};
    end
  end

  lsq_clock_gate u_ingress_gate (
    .clk       (clk),
    .enable    (ingress_load),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_op_q          <= input_q.op;
    ingress_slices_q      <= target_slices;
    ingress_entry_q       <= target_entry;
    ingress_sector_q      <= input_q.addr[ADDR_BITS-1:5];
    ingress_mask_q        <= input_q.mask;
    ingress_data_q[DATA_BITS-1:32] <= input_q.data[DATA_BITS-1:32];
    ingress_data_q[31:0]  <= is_config_read ? config_value : input_q.data[31:0];
    ingress_group_q       <= input_q.group;
    ingress_tag_q         <= input_q.tag;
    ingress_item_q        <= target_item;
    ingress_error_q       <= is_unused || config_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
    end else begin
      ingress_valid_q <= ingress_load;
    end
  end

  assign ingress_valid  = ingress_valid_q;
  assign ingress_op     = ingress_op_q;
  assign ingress_slices = ingress_slices_q;
  assign ingress_entry  = ingress_entry_q;
  assign ingress_sector = ingress_sector_q;
  assign ingress_mask   = ingress_mask_q;
  assign ingress_data   = ingress_data_q;
  assign ingress_group  = ingress_group_q;
  assign ingress_tag    = ingress_tag_q;
  assign ingress_item   = ingress_item_q;
  assign ingress_error  = ingress_error_q;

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
      if (fire && (is_load || is_store)) begin
        assert (free_q[hash][slice_index])
          else $error("entry %0d of slice %0d assigned while not free", slice_index, hash);
      end
      if (fire && is_fence) begin
        for (int s = 0; s < SLICES; s++) begin
          assert (free_q[s][common_index])
            else $error("fence entry %0d not free in slice %0d", common_index, s);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (free_valid[s]) begin
          assert (!free_q[s][free_entry[s]])
            else $error("slice %0d freed entry %0d twice", s, free_entry[s]);
        end
      end
    end
  end

endmodule
