// ============================================================================
// lsq_slice_decode.sv
// Entry index to one-hot decoder
// ============================================================================

module lsq_slice_decode
  import lsq_pkg::*;
(
  input  logic                  enable,
  input  logic [ENTRY_BITS-1:0] index,
  output logic [ENTRIES-1:0]    onehot
);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = enable && (index == ENTRY_BITS'(i));
    end
  end

endmodule
