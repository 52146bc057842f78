// ============================================================================
// lsq_scan_check.sv
// Scan chain shift driver and checker
// ============================================================================

module lsq_scan_check #(
  parameter int CHAINS = 12
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN_BITS = 96;
  localparam int MAX_LENGTH   = 1200;

  int              length [CHAINS];
  int              checked [CHAINS];
  int              wrong [CHAINS];
  int              longest;
  int              total;
  int              flops;
  int              errors;
  int              edges;
  longint unsigned state;
  logic            sent [CHAINS][$];

  // ==========================================================================
  // Chain lengths from the stitching report
  // ==========================================================================
  initial begin
    errors  = 0;
    longest = 0;
    total   = 0;
    edges   = 0;
    state   = 64'h9E37_79B9_7F4A_7C15;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      wrong[c]   = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL: no length given for chain %0d", c);
        $error("missing chain length");
        length[c] = 0;
        errors++;
      end else if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d is outside 1 to %0d", c, length[c], MAX_LENGTH);
        $error("chain length out of range");
        errors++;
      end
      total += length[c];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Every scan flop of the netlist must lie on some chain
    if ($value$plusargs("flops=%d", flops) && flops != total) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      $error("flop count");
      errors++;
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================
  function automatic logic next_bit();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[0];
  endfunction

  // New bits are driven away from the capturing edge
  always @(negedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] <= next_bit();
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // Bit t enters at edge t and leaves the last of L flops at edge t + L - 1,
  // inverted once by every flop because the kit's scan flop has only QN.
  always @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      sent[c].push_back(scan_in[c]);
    end
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      if (length[c] > 0 && edges >= length[c] - 1 && checked[c] < PATTERN_BITS) begin
        expected = sent[c][edges - length[c] + 1] ^ length[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          wrong[c]++;
          if (wrong[c] <= 3) begin
            $display("SCAN FAIL: chain %0d at shift %0d: scan_out %b, expected %b", c, edges, scan_out[c],
                     expected);
          end
        end
      end
    end
    edges++;
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  task automatic finish_shift();
    int bad_chains;
    bad_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] != 0 || checked[c] != PATTERN_BITS) begin
        $display("SCAN FAIL: chain %0d of %0d flops: %0d of %0d bits wrong", c, length[c], wrong[c], checked[c]);
        bad_chains++;
      end
    end
    $display("INFO %0d chains, %0d flops in all, longest %0d, %0d bits checked per chain, %0d shift edges",
             CHAINS, total, longest, PATTERN_BITS, edges);
    if (errors == 0 && bad_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d chains wrong", bad_chains);
      $display("SCAN FAIL: %0d chains wrong", bad_chains);
    end
  endtask

  function automatic int shift_edges();
    return longest + PATTERN_BITS;
  endfunction

endmodule
