// ============================================================================
// fakeram7_64x256.sv
// Behavioural model of the 64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];
  logic         fault_on;

  // +sram_fault holds bit 17 of word 5 at one in every copy, for the BIST runs
  initial begin
    fault_on = $test$plusargs("sram_fault");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault_on && addr_in == 6'd5) begin
          rd_out[17] <= 1'b1;
        end
      end
    end
  end

endmodule
