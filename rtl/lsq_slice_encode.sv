// ============================================================================
// lsq_slice_encode.sv
// One-hot to entry index encoder
// ============================================================================

module lsq_slice_encode
  import lsq_pkg::*;
(
  input  logic [ENTRIES-1:0]    onehot,
  output logic [ENTRY_BITS-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | (onehot[i] ? ENTRY_BITS'(i) : '0);
    end
  end

endmodule
