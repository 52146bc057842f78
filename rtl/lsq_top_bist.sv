// ============================================================================
// lsq_top_bist.sv
// BIST sequencer and BIST status register
// ============================================================================

module lsq_top_bist
  import lsq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  output logic                     busy,
  output logic [31:0]              status,

  // Slice BIST engines
  output logic                     bist_start,
  input  logic [SLICES-1:0]        bist_done,
  input  logic [SLICES-1:0][1:0]   bist_fail
);

  logic                            start_q;
  logic                            busy_q;
  logic [SLICES-1:0]               done_q;
  logic [SLICES-1:0][1:0]          fail_q;
  logic                            finished_q;
  logic [2*SLICES-1:0]             result_q;
  logic                            all_done;

  assign all_done = (done_q | bist_done) == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      busy_q     <= 1'b0;
      done_q     <= '0;
      fail_q     <= '0;
      finished_q <= 1'b0;
      result_q   <= '0;
    end else begin
      start_q <= start;
      if (start) begin
        busy_q <= 1'b1;
        done_q <= '0;
        fail_q <= '0;
      end else if (busy_q) begin
        for (int s = 0; s < SLICES; s++) begin
          if (bist_done[s]) begin
            done_q[s] <= 1'b1;
            fail_q[s] <= bist_fail[s];
          end
        end
        if (all_done) begin
          busy_q     <= 1'b0;
          finished_q <= 1'b1;
          for (int s = 0; s < SLICES; s++) begin
            result_q[2*s+:2] <= bist_done[s] ? bist_fail[s] : fail_q[s];
          end
        end
      end
    end
  end

  assign bist_start = start_q;
  assign busy       = busy_q;
  assign status     = {result_q, 13'b0, result_q != '0, finished_q, 1'b0};

endmodule
