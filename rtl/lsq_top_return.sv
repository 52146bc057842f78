// ============================================================================
// lsq_top_return.sv
// Return merge, return FIFO and return output register
// ============================================================================

module lsq_top_return
  import lsq_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_rst_n,
  input  logic                               scan_en,

  // Slice return registers
  input  logic [SLICES-1:0]                  rdata_valid,
  input  logic [SLICES-1:0][DATA_BITS-1:0]   rdata_data,
  input  logic [SLICES-1:0][GROUP_BITS-1:0]  rdata_group,
  input  logic [SLICES-1:0][TAG_BITS-1:0]    rdata_tag,

  // Top-generated word
  input  logic                               top_valid,
  input  logic [1:0]                         top_kind,
  input  logic [GROUP_BITS-1:0]              top_group,
  input  logic [TAG_BITS-1:0]                top_tag,
  input  logic [31:0]                        top_data,

  // Return port
  output logic                               ret_valid,
  input  logic                               ret_ready,
  output logic [1:0]                         ret_kind,
  output logic [DATA_BITS-1:0]               ret_data,
  output logic [GROUP_BITS-1:0]              ret_group,
  output logic [TAG_BITS-1:0]                ret_tag,

  output logic                               credit_return
);

  typedef struct packed {
    logic [1:0]            kind;
    logic [DATA_BITS-1:0]  data;
    logic [GROUP_BITS-1:0] group;
    logic [TAG_BITS-1:0]   tag;
  } word_t;

  localparam int POINTER_BITS = 3;

  // --------------------------------------------------------------------------
  // Spine return register
  // --------------------------------------------------------------------------

  word_t                              merged;
  word_t                              spine_q;
  logic                               spine_valid_q;
  logic                               merged_valid;
  logic                               spine_clk;

  always_comb begin
    merged.kind  = top_valid ? top_kind : RET_LOAD;
    merged.data  = top_valid ? DATA_BITS'(top_data) : '0;
    merged.group = top_valid ? top_group : '0;
    merged.tag   = top_valid ? top_tag : '0;
    for (int s = 0; s < SLICES; s++) begin
      merged.data  = merged.data | (rdata_valid[s] ? rdata_data[s] : '0);
      merged.group = merged.group | (rdata_valid[s] ? rdata_group[s] : '0);
      merged.tag   = merged.tag | (rdata_valid[s] ? rdata_tag[s] : '0);
    end
  end

  assign merged_valid = top_valid || rdata_valid != '0;

  lsq_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (merged_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_q <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= merged_valid;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO and output register
  // --------------------------------------------------------------------------
  // Grants are issued against credits for the FIFO and the output register,
  // so the FIFO never overflows. It is bypassed while empty.

  word_t [DEPTH-1:0]                  fifo_q;
  word_t                              output_q;
  logic                               output_valid_q;
  logic [POINTER_BITS-1:0]            write_pointer_q;
  logic [POINTER_BITS-1:0]            read_pointer_q;
  logic [POINTER_BITS:0]              count_q;
  logic                               fifo_empty;
  logic                               output_load;
  logic                               push;
  logic                               pop;
  logic                               output_clk;
  word_t                              fifo_head;

  assign fifo_empty  = count_q == '0;
  assign output_load = !output_valid_q || ret_ready;
  assign pop         = output_load && !fifo_empty;
  assign push        = spine_valid_q && !(output_load && fifo_empty);

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fifo_head = fifo_head | ((read_pointer_q == POINTER_BITS'(i)) ? fifo_q[i] : '0);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_fifo
    logic row_clk;
    word_t row_q;

    lsq_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (push && write_pointer_q == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= spine_q;
    end

    assign fifo_q[i] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // hold enable straight from ret_ready
  lsq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((output_load && (spine_valid_q || !fifo_empty)) || !port_rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= fifo_empty ? spine_q : fifo_head;
  end

  // The return kind is reset, so ret_kind is never unknown after reset
  logic [1:0] output_kind_q;

  always_ff @(posedge output_clk) begin
    if (!port_rst_n) begin
      output_kind_q <= RET_LOAD;
    end else begin
      output_kind_q <= fifo_empty ? spine_q.kind : fifo_head.kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      output_valid_q <= 1'b0;
    end else if (output_load) begin
      output_valid_q <= spine_valid_q || !fifo_empty;
    end
  end

  assign ret_valid     = output_valid_q;
  assign ret_kind      = output_kind_q;
  assign ret_data      = output_q.data;
  assign ret_group     = output_q.group;
  assign ret_tag       = output_q.tag;
  assign credit_return = output_valid_q && ret_ready;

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
      assert ($onehot0({top_valid, rdata_valid}))
        else $error("more than one word on the merged return bus");
      assert (!(push && count_q == (POINTER_BITS + 1)'(DEPTH)))
        else $error("return FIFO overflow");
    end
  end

endmodule
