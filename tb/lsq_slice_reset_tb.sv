// ============================================================================
// lsq_slice_reset_tb.sv
// Four-state reset check of lsq_slice from an unknown start
// ============================================================================

module lsq_slice_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsq_pkg::*;

  localparam real CORE_PERIOD_NS = 0.8333;
  localparam int  CHECK_CYCLES   = 100;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  logic mreq_valid;
  logic mreq_write;
  logic land_valid;
  logic writeback_pending;
  logic ready_valid;
  logic rdata_valid;
  logic fdone_valid;
  logic free_valid;
  logic bist_done;

  // The top keeps every slice input idle while its own logic is in reset
  lsq_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .fwd_disable       (1'b0),
    .disp_valid        (1'b0),
    .disp_op           (3'd0),
    .disp_entry        ('0),
    .disp_addr         ('0),
    .disp_mask         ('0),
    .disp_data         ('0),
    .disp_group        ('0),
    .disp_tag          ('0),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (1'b1),
    .mreq_write        (mreq_write),
    .mreq_entry        (),
    .mreq_addr         (),
    .mreq_mask         (),
    .mreq_data         (),
    .dack_valid        (1'b0),
    .dack_entry        ('0),
    .fill_valid        (1'b0),
    .fill_entry        ('0),
    .fill_data         ('0),
    .land_valid       (land_valid),
    .land_entry       (),
    .land_group       (),
    .writeback_pending (writeback_pending),
    .ready_valid       (ready_valid),
    .ready_entry       (),
    .ready_group       (),
    .grant_valid       (1'b0),
    .grant_entry       ('0),
    .grant_staged      (1'b0),
    .rdata_valid       (rdata_valid),
    .rdata_data        (),
    .rdata_group       (),
    .rdata_tag         (),
    .fdone_valid       (fdone_valid),
    .fdone_entry       (),
    .release_valid     (1'b0),
    .release_entry     ('0),
    .free_valid        (free_valid),
    .free_entry        (),
    .bist_start        (1'b0),
    .bist_done         (bist_done),
    .bist_fail         ()
  );

  int reset_cycles = 4;
  int errors       = 0;
  int checked      = 0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  // The slice registers its reset once, so its outputs are judged from the
  // second edge after the release
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      checked++;
      if ($isunknown({mreq_valid, mreq_write, land_valid, writeback_pending, ready_valid, rdata_valid, fdone_valid,
                      free_valid, bist_done})) begin
        errors++;
        if (errors <= 10) begin
          $display("RESET FAIL %0t: mreq_valid %b mreq_write %b land_valid %b writeback_pending %b ready_valid %b rdata_valid %b fdone_valid %b free_valid %b bist_done %b",
                   $time, mreq_valid, mreq_write, land_valid, writeback_pending, ready_valid, rdata_valid,
                   fdone_valid, free_valid, bist_done);
        end
      end else if ({mreq_valid, land_valid, ready_valid, rdata_valid, fdone_valid, free_valid, bist_done} != '0) begin
        errors++;
        if (errors <= 10) begin
          $display("RESET FAIL %0t: a valid output is high in an empty slice", $time);
        end
      end
    end

    $display("INFO reset %0d cycles, %0d edges checked after its release, %0d errors", reset_cycles, checked, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
