// ============================================================================
// lsq_l1_model.sv
// L1 partner with stalls, latency, fill gaps and reordering
// ============================================================================

module lsq_l1_model
  import lsq_pkg::*;
  import lsq_ref_model_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   l1_req_valid,
  output logic                   l1_req_ready,
  input  logic                   l1_req_write,
  input  logic [SECTOR_BITS-1:0] l1_req_addr,
  input  logic [MASK_BITS-1:0]   l1_req_mask,
  input  logic [DATA_BITS-1:0]   l1_req_data,
  input  logic [ID_BITS-1:0]     l1_req_id,
  output logic                   l1_rsp_valid,
  input  logic                   l1_rsp_ready,
  output logic [ID_BITS-1:0]     l1_rsp_id,
  output logic [DATA_BITS-1:0]   l1_rsp_data
);

  typedef struct {
    logic [ID_BITS-1:0] id;
    longint             due;
    word_t              data;
  } response_t;

  // Settings, written by the bench between phases
  int unsigned     latency      = 8 * ENTRIES;
  int unsigned     ready_pct    = 100;
  bit              ready_bursts = 1'b0;
  int unsigned     gap_pct      = 0;
  bit              hold_ready   = 1'b0;
  bit              hold_fills   = 1'b0;

  // Scattered answers: each read waits latency plus up to spread cycles,
  // the next fill is drawn from the due ones, burst_pct of the time from the
  // last fill's slice, and fills pause now and then so that due ones gather
  bit              scatter      = 1'b0;
  int unsigned     spread       = 0;
  int unsigned     burst_pct    = 0;
  int unsigned     pause_pct    = 0;

  longint unsigned memory_seed  = 64'h1;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  word_t           memory [sector_t];
  response_t       responses [$];
  bit              outstanding [1 << ID_BITS];
  longint          cycle        = 0;
  longint unsigned read_count   = 0;
  longint unsigned write_count  = 0;
  longint unsigned fill_count   = 0;
  longint unsigned dropped_count = 0;
  int unsigned     error_count  = 0;

  logic            ready_q      = 1'b0;
  logic            rsp_valid_q  = 1'b0;
  int unsigned     burst_left   = 0;
  longint unsigned shown_fills  = 0;
  int              shown_index  = 0;
  logic [SLICE_BITS-1:0] last_slice = '0;
  int unsigned     pause_left   = 0;

  // The partner is reset with core_rst_n, asynchronously
  assign l1_req_ready = ready_q & rst_n;
  assign l1_rsp_valid = rsp_valid_q & rst_n;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic word_t peek(sector_t sector);
    if (memory.exists(sector)) begin
      return memory[sector];
    end
    return initial_word(memory_seed, sector);
  endfunction

  function automatic bit idle();
    return responses.size() == 0 && !rsp_valid_q;
  endfunction

  // Make fills of outstanding reads due at once
  function automatic void hurry(logic [ID_BITS-1:0] id);
    foreach (responses[i]) begin
      if (responses[i].id == id) begin
        responses[i].due = cycle;
      end
    end
  endfunction

  function automatic void hurry_all();
    foreach (responses[i]) begin
      if (responses[i].due > cycle) begin
        responses[i].due = cycle;
      end
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0t: %s", $time, message);
    $error("%s", message);
  endfunction

  // ==========================================================================
  // Accept requests and fills
  // ==========================================================================
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      dropped_count += responses.size();
      responses.delete();
      for (int i = 0; i < (1 << ID_BITS); i++) begin
        outstanding[i] = 1'b0;
      end
    end else begin
      if (l1_req_valid && l1_req_ready) begin
        if (l1_req_write) begin
          memory[l1_req_addr] = (peek(l1_req_addr) & ~byte_mask(l1_req_mask)) | (l1_req_data & byte_mask(l1_req_mask));
          write_count++;
        end else begin
          if (l1_req_id[ENTRY_BITS-1:0] >= ENTRIES) begin
            fail($sformatf("L1 read id %h names entry %0d beyond %0d entries", l1_req_id,
                           l1_req_id[ENTRY_BITS-1:0], ENTRIES));
          end
          if (outstanding[l1_req_id]) begin
            fail($sformatf("L1 read id %h reused before its fill", l1_req_id));
          end
          outstanding[l1_req_id] = 1'b1;
          responses.push_back('{l1_req_id, cycle + longint'(latency) + (spread > 0 ? longint'(next_random() % (spread + 1)) : 0),
                                peek(l1_req_addr)});
          read_count++;
        end
      end

      if (l1_rsp_valid && l1_rsp_ready) begin
        outstanding[l1_rsp_id] = 1'b0;
        responses.delete(shown_index);
        fill_count++;
      end
    end
  end

  // ==========================================================================
  // Drive ready and the next fill
  // ==========================================================================

  // Index of the next fill among the due responses, or -1
  function automatic int scattered_pick();
    int  due_count;
    int  same_count;
    int  pick;
    bit  from_same;

    if (pause_left > 0) begin
      pause_left--;
      return -1;
    end
    if ((next_random() % 100) < pause_pct) begin
      pause_left = 30 + int'(next_random() % 128);
      return -1;
    end
    if ((next_random() % 100) < gap_pct) begin
      return -1;
    end

    due_count  = 0;
    same_count = 0;
    foreach (responses[i]) begin
      if (responses[i].due <= cycle) begin
        due_count++;
        if (responses[i].id[ENTRY_BITS +: SLICE_BITS] == last_slice) begin
          same_count++;
        end
      end
    end
    if (due_count == 0) begin
      return -1;
    end
    from_same = same_count != 0 && (next_random() % 100) < burst_pct;
    pick      = int'(next_random() % (from_same ? same_count : due_count));
    foreach (responses[i]) begin
      if (responses[i].due <= cycle && (!from_same || responses[i].id[ENTRY_BITS +: SLICE_BITS] == last_slice)) begin
        if (pick == 0) begin
          return i;
        end
        pick--;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (hold_ready) begin
      ready_q = 1'b0;
    end else if (burst_left > 0) begin
      burst_left = burst_left - 1;
    end else begin
      ready_q    = (next_random() % 100) < ready_pct;
      burst_left = ready_bursts ? int'(next_random() % 12) : 0;
    end

    // A shown fill is gone once the fill count has moved past it
    if (!rst_n || (rsp_valid_q && fill_count != shown_fills)) begin
      rsp_valid_q = 1'b0;
    end

    // Outside scatter mode the read due first is answered first, so reads
    // accepted under a long latency are overtaken by later ones under a
    // short latency. Payload is scrambled while no fill is shown.
    if (!rsp_valid_q) begin
      if (!rst_n || hold_fills) begin
        shown_index = -1;
      end else if (scatter) begin
        shown_index = scattered_pick();
      end else begin
        shown_index = 0;
        foreach (responses[i]) begin
          if (responses[i].due < responses[shown_index].due) begin
            shown_index = i;
          end
        end
        if (responses.size() == 0 || responses[shown_index].due > cycle || (next_random() % 100) < gap_pct) begin
          shown_index = -1;
        end
      end
      if (shown_index >= 0) begin
        rsp_valid_q = 1'b1;
        shown_fills = fill_count;
        l1_rsp_id   = responses[shown_index].id;
        l1_rsp_data = responses[shown_index].data;
        last_slice  = l1_rsp_id[ENTRY_BITS +: SLICE_BITS];
      end else begin
        l1_rsp_id   = ID_BITS'(next_random());
        l1_rsp_data = {4{next_random()}};
      end
    end
  end

endmodule
