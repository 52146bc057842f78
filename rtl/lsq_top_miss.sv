// ============================================================================
// lsq_top_miss.sv
// Miss holding registers, round-robin arbiter and L1 output register
// ============================================================================

module lsq_top_miss
  import lsq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,

  // Slice miss and drain requests
  input  logic [SLICES-1:0]                   mreq_valid,
  output logic [SLICES-1:0]                   mreq_ready,
  input  logic [SLICES-1:0]                   mreq_write,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   mreq_entry,
  input  logic [SLICES-1:0][SECTOR_BITS-1:0]  mreq_addr,
  input  logic [SLICES-1:0][MASK_BITS-1:0]    mreq_mask,
  input  logic [SLICES-1:0][DATA_BITS-1:0]    mreq_data,

  // Drain accepted
  output logic [SLICES-1:0]                   dack_valid,
  output logic [ENTRY_BITS-1:0]               dack_entry,

  // L1 request port
  output logic                                l1_req_valid,
  input  logic                                l1_req_ready,
  output logic                                l1_req_write,
  output logic [SECTOR_BITS-1:0]              l1_req_addr,
  output logic [MASK_BITS-1:0]                l1_req_mask,
  output logic [DATA_BITS-1:0]                l1_req_data,
  output logic [ID_BITS-1:0]                  l1_req_id
);

  typedef struct packed {
    logic                   write;
    logic [ID_BITS-1:0]     id;
    logic [SECTOR_BITS-1:0] addr;
    logic [MASK_BITS-1:0]   mask;
    logic [DATA_BITS-1:0]   data;
  } request_t;

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------

  request_t [SLICES-1:0]              hold_q;
  logic [SLICES-1:0]                  hold_valid_q;
  logic [SLICES-1:0]                  hold_free_q;
  logic [SLICES-1:0]                  hold_take;
  logic [SLICES-1:0]                  hold_valid_d;
  logic [SLICES-1:0]                  win_q;
  logic [SLICES-1:0]                  leaving;
  logic                               output_load;
  logic                               move;

  assign hold_take = mreq_valid & hold_free_q;

  for (genvar s = 0; s < SLICES; s++) begin : gen_hold
    logic hold_clk;
    request_t row_q;

    lsq_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_take[s]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      row_q.write <= mreq_write[s];
      row_q.id    <= {SLICE_BITS'(s), mreq_entry[s]};
      row_q.addr  <= mreq_addr[s];
      row_q.mask  <= mreq_mask[s];
      row_q.data  <= mreq_data[s];
    end

    assign hold_q[s] = row_q;
  end

  assign leaving      = move ? win_q : '0;
  assign hold_valid_d = (hold_valid_q & ~leaving) | hold_take;

  // mreq_ready is the registered inverse of the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= '0;
      hold_free_q  <= '0;
    end else begin
      hold_valid_q <= hold_valid_d;
      hold_free_q  <= ~hold_valid_d;
    end
  end

  assign mreq_ready = hold_free_q;

  // --------------------------------------------------------------------------
  // Round-robin arbiter
  // --------------------------------------------------------------------------
  // The winner is picked a cycle ahead among the requests that stay held,
  // and kept in one flop per slice, so the select reaches each holding row
  // straight from a register. A request taken into an empty holding
  // register therefore waits one cycle more before it can move. The picks
  // for a cycle with and without a move are made side by side, so
  // l1_req_ready only chooses between them.

  logic [SLICES-1:0]                  mask_q;
  logic [SLICES-1:0]                  moved_mask;
  logic [SLICES-1:0]                  moved_pick;
  logic [SLICES-1:0]                  held_pick;
  logic                               any;

  function automatic logic [SLICES-1:0] round_robin(input logic [SLICES-1:0] request,
                                                    input logic [SLICES-1:0] mask);
    logic [SLICES-1:0] masked;
    logic [SLICES-1:0] pool;
    masked = request & mask;
    pool = (masked != '0) ? masked : request;
    return pool & (~pool + SLICES'(1));
  endfunction

  assign moved_mask = ~((win_q << 1) - SLICES'(1));
  assign moved_pick = round_robin(hold_valid_q & ~win_q, moved_mask);
  assign held_pick  = round_robin(hold_valid_q, mask_q);
  assign any        = win_q != '0;

  // l1_req_ready drives the hold enable of the output register directly
  assign output_load = !l1_req_valid || l1_req_ready;
  assign move        = output_load && any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      win_q  <= '0;
    end else if (move) begin
      mask_q <= moved_mask;
      win_q  <= moved_pick;
    end else begin
      win_q  <= held_pick;
    end
  end

  // --------------------------------------------------------------------------
  // L1 output register
  // --------------------------------------------------------------------------

  request_t                           selected;
  request_t                           output_q;
  logic                               output_valid_q;
  logic                               output_clk;

  always_comb begin
    selected = '0;
    for (int s = 0; s < SLICES; s++) begin
      selected = selected | (win_q[s] ? hold_q[s] : '0);
    end
  end

  lsq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (move || !port_rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= selected;
  end

  // The request kind is reset, so l1_req_write is never unknown after reset
  logic output_write_q;

  always_ff @(posedge output_clk) begin
    if (!port_rst_n) begin
      output_write_q <= 1'b0;
    end else begin
      output_write_q <= selected.write;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      output_valid_q <= 1'b0;
    end else if (output_load) begin
      output_valid_q <= any;
    end
  end

  assign l1_req_valid = output_valid_q;
  assign l1_req_write = output_write_q;
  assign l1_req_id    = output_q.id;
  assign l1_req_addr  = output_q.addr;
  assign l1_req_mask  = output_q.mask;
  assign l1_req_data  = output_q.data;

  // --------------------------------------------------------------------------
  // Drain accepted
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]                  dack_valid_q;
  logic [ENTRY_BITS-1:0]              dack_entry_q;
  logic                               drain_accepted;

  assign drain_accepted = output_valid_q && l1_req_ready && output_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dack_valid_q <= '0;
    end else begin
      dack_valid_q <= drain_accepted ? (SLICES'(1) << output_q.id[ID_BITS-1:ENTRY_BITS]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    dack_entry_q <= output_q.id[ENTRY_BITS-1:0];
  end

  assign dack_valid = dack_valid_q;
  assign dack_entry = dack_entry_q;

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
      assert ((win_q & ~hold_valid_q) == '0)
        else $error("miss winner %b points at an empty holding register", win_q);
      assert ($onehot0(win_q))
        else $error("more than one miss winner");
    end
  end

endmodule
