// ============================================================================
// lsq_top_scan_tb.sv
// Scan shift simulation of the stitched top netlist
// ============================================================================

module lsq_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsq_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic                       shift_clk = 1'b0;
  logic                       scan_en   = 1'b1;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Both clock ports take the one 100 MHz shift clock. Functional inputs are
  // held at zero, since shift mode ignores them.
  lsq_top dut (
    .core_clk     (shift_clk),
    .fab_clk      (shift_clk),
    .core_rst_n   (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_ready    (),
    .req_op       (3'd0),
    .req_addr     ('0),
    .req_mask     ('0),
    .req_data     ('0),
    .req_group    ('0),
    .req_tag      ('0),
    .ret_valid    (),
    .ret_ready    (1'b0),
    .ret_kind     (),
    .ret_data     (),
    .ret_group    (),
    .ret_tag      (),
    .l1_req_valid (),
    .l1_req_ready (1'b0),
    .l1_req_write (),
    .l1_req_addr  (),
    .l1_req_mask  (),
    .l1_req_data  (),
    .l1_req_id    (),
    .l1_rsp_valid (1'b0),
    .l1_rsp_ready (),
    .l1_rsp_id    ('0),
    .l1_rsp_data  ('0),
    .tex_in       ('0),
    .tex_out      ()
  );

  lsq_scan_check #(
    .CHAINS (TOP_SCAN_CHAINS)
  ) u_check (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    #(SHIFT_PERIOD_NS / 4.0);
    repeat (2 * u_check.shift_edges()) begin
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clk = ~shift_clk;
    end
    #(SHIFT_PERIOD_NS / 2.0);
    u_check.finish_shift();
    $finish;
  end

endmodule
