// ============================================================================
// lsq_clock_gate.sv
// Integrated clock gate with scan enable
// ============================================================================

module lsq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit cell is instantiated so that simulation sees the latch as built
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
