// ============================================================================
// lsq_slice_scan_tb.sv
// Scan shift simulation of the stitched slice netlist
// ============================================================================

module lsq_slice_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsq_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic                         clk     = 1'b0;
  logic                         scan_en = 1'b1;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  // Functional inputs are held at zero, since shift mode ignores them
  lsq_slice dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fwd_disable       (1'b0),
    .disp_valid        (1'b0),
    .disp_op           (3'd0),
    .disp_entry        ('0),
    .disp_addr         ('0),
    .disp_mask         ('0),
    .disp_data         ('0),
    .disp_group        ('0),
    .disp_tag          ('0),
    .mreq_valid        (),
    .mreq_ready        (1'b0),
    .mreq_write        (),
    .mreq_entry        (),
    .mreq_addr         (),
    .mreq_mask         (),
    .mreq_data         (),
    .dack_valid        (1'b0),
    .dack_entry        ('0),
    .fill_valid        (1'b0),
    .fill_entry        ('0),
    .fill_data         ('0),
    .land_valid       (),
    .land_entry       (),
    .land_group       (),
    .writeback_pending (),
    .ready_valid       (),
    .ready_entry       (),
    .ready_group       (),
    .grant_valid       (1'b0),
    .grant_entry       ('0),
    .grant_staged      (1'b0),
    .rdata_valid       (),
    .rdata_data        (),
    .rdata_group       (),
    .rdata_tag         (),
    .fdone_valid       (),
    .fdone_entry       (),
    .release_valid     (1'b0),
    .release_entry     ('0),
    .free_valid        (),
    .free_entry        (),
    .bist_start        (1'b0),
    .bist_done         (),
    .bist_fail         ()
  );

  lsq_scan_check #(
    .CHAINS (SLICE_SCAN_CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    #(SHIFT_PERIOD_NS / 4.0);
    repeat (2 * u_check.shift_edges()) begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
    end
    #(SHIFT_PERIOD_NS / 2.0);
    u_check.finish_shift();
    $finish;
  end

endmodule
