// ============================================================================
// lsq_ref_model.sv
// Reference memory, return queues and scoreboard
// ============================================================================

package lsq_ref_model_pkg;

  import lsq_pkg::*;

  typedef logic [SECTOR_BITS-1:0]          sector_t;
  typedef logic [DATA_BITS-1:0]            word_t;
  typedef logic [SECTOR_BITS+MASK_BITS-1:0] key_t;

  localparam logic [31:0] ID_VALUE        = {8'h4C, 8'h53, 8'(SLICES), 8'(ENTRIES)};
  localparam logic [31:0] BIST_PASS_VALUE = 32'h0000_0002;
  localparam logic [31:0] BIST_FAIL_VALUE = 32'hFFFF_0006;

  // A March C- run touches every word ten times through a single port
  localparam int          BIST_MIN_CYCLES = 10 * ENTRIES;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    longint unsigned       seq;
    longint                cycle;
    logic [1:0]            kind;
    logic [TAG_BITS-1:0]   tag;
    word_t                 data;
    bit                    full_order;
  } expected_t;

  typedef struct {
    longint unsigned       seq;
    logic [GROUP_BITS-1:0] group;
    sector_t               sector;
    logic [MASK_BITS-1:0]  mask;
    word_t                 data;
  } access_t;

  typedef struct {
    longint unsigned       seq;
    logic [GROUP_BITS-1:0] group;
    bit                    barrier;
    bit                    seen;
  } fence_t;

  // ==========================================================================
  // Initial L1 contents
  // ==========================================================================

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic word_t initial_word(longint unsigned memory_seed, sector_t sector);
    word_t word;
    for (int i = 0; i < DATA_BITS / 64; i++) begin
      word[64*i +: 64] = mix64(memory_seed ^ (64'(sector) << 3) ^ 64'(i));
    end
    return word;
  endfunction

  function automatic word_t byte_mask(logic [MASK_BITS-1:0] mask);
    word_t bits;
    for (int i = 0; i < MASK_BITS; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class lsq_ref_model;

    word_t                 memory [sector_t];
    expected_t             expected [GROUPS][$];
    access_t               stores [$];
    access_t               loads [$];
    fence_t                fences [$];
    int unsigned           load_keys [key_t];
    int unsigned           read_keys [key_t];

    longint unsigned       memory_seed;
    bit                    sram_fault;
    bit                    strict_fence;
    bit                    measure_latency;

    // Registers as the bench expects them
    bit                    fwd_disable;
    logic [31:0]           bist_value;

    // CFG ordering
    bit                    cfg_last;
    bit                    bist_last;
    longint                cfg_cycle;
    bit                    epoch_disabled;
    longint unsigned       epoch_loads;
    longint unsigned       epoch_reads;

    // Counters
    longint unsigned       seq;
    longint unsigned       accepted;
    longint unsigned       returned;
    longint unsigned       returned_loads;
    longint unsigned       pending_returns;
    longint unsigned       load_count;
    longint unsigned       store_count;
    longint unsigned       fence_count;
    longint unsigned       cfg_count;
    longint unsigned       error_returns;
    longint unsigned       read_count;
    longint unsigned       write_count;
    longint                latency_max;
    longint unsigned       latency_samples;
    int unsigned           error_count;
    longint unsigned       ack_checks;
    longint unsigned       fenced_requests;

    function new(longint unsigned memory_seed, bit sram_fault);
      this.memory_seed = memory_seed;
      this.sram_fault  = sram_fault;
      strict_fence     = 1'b0;
      measure_latency  = 1'b0;
      seq              = 0;
      accepted         = 0;
      returned         = 0;
      returned_loads   = 0;
      load_count       = 0;
      store_count      = 0;
      fence_count      = 0;
      cfg_count        = 0;
      error_returns    = 0;
      read_count       = 0;
      write_count      = 0;
      latency_max      = 0;
      latency_samples  = 0;
      error_count      = 0;
      ack_checks       = 0;
      fenced_requests  = 0;
      flush();
    endfunction

    function void fail(string message);
      error_count++;
      $display("BENCH FAIL %0t: %s", $time, message);
      $error("%s", message);
    endfunction

    function word_t read_word(sector_t sector);
      if (memory.exists(sector)) begin
        return memory[sector];
      end
      return initial_word(memory_seed, sector);
    endfunction

    // Reset of the design: everything in flight is lost
    function void flush();
      for (int g = 0; g < GROUPS; g++) begin
        expected[g].delete();
      end
      stores.delete();
      loads.delete();
      fences.delete();
      load_keys.delete();
      read_keys.delete();
      pending_returns = 0;
      fwd_disable     = 1'b0;
      bist_value      = 32'h0;
      cfg_last        = 1'b0;
      bist_last       = 1'b0;
      cfg_cycle       = 0;
      epoch_disabled  = 1'b0;
      epoch_loads     = load_count;
      epoch_reads     = read_count;
    endfunction

    function bit idle();
      return pending_returns == 0 && stores.size() == 0;
    endfunction

    function void push_return(logic [GROUP_BITS-1:0] group, logic [1:0] kind, logic [TAG_BITS-1:0] tag,
                              word_t data, longint cycle, bit full_order);
      expected_t item;
      item.seq        = seq;
      item.cycle      = cycle;
      item.kind       = kind;
      item.tag        = tag;
      item.data       = data;
      item.full_order = full_order;
      expected[group].push_back(item);
      pending_returns++;
    endfunction

    // ------------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------------
    function void accept(logic [2:0] op, logic [ADDR_BITS-1:0] addr, logic [MASK_BITS-1:0] mask,
                         word_t data, logic [GROUP_BITS-1:0] group, logic [TAG_BITS-1:0] tag,
                         longint cycle);
      sector_t    sector;
      logic [5:0] register_index;
      access_t    access;
      fence_t     fence;
      word_t      word;

      sector   = addr[ADDR_BITS-1:5];
      register_index = addr[7:2];
      seq++;
      accepted++;

      // A CFG access closes the port until every older access has completed
      if (cfg_last) begin
        if (cycle == cfg_cycle + 1) begin
          fail($sformatf("access accepted in the cycle right after a CFG access (cycle %0d)", cycle));
        end
        if (stores.size() != 0) begin
          fail($sformatf("access accepted after a CFG access while store seq %0d (sector %h) had not reached the L1",
                         stores[0].seq, stores[0].sector));
        end
        if (bist_last && cycle < cfg_cycle + BIST_MIN_CYCLES) begin
          fail($sformatf("access accepted %0d cycles after a BIST start, a March C- run needs at least %0d",
                         cycle - cfg_cycle, BIST_MIN_CYCLES));
        end
        if (epoch_disabled && (read_count - epoch_reads) != (load_count - epoch_loads)) begin
          fail($sformatf("with FWD_DISABLE set, %0d loads sent %0d L1 reads",
                         load_count - epoch_loads, read_count - epoch_reads));
        end
        epoch_disabled = fwd_disable;
        epoch_loads    = load_count;
        epoch_reads    = read_count;
      end

      case (op)
        OP_LOAD: begin
          word           = read_word(sector) & byte_mask(mask);
          access.seq     = seq;
          access.group   = group;
          access.sector  = sector;
          access.mask    = mask;
          access.data    = word;
          loads.push_back(access);
          push_return(group, RET_LOAD, tag, word, cycle, 1'b0);
          load_keys[{sector, mask}] = load_keys.exists({sector, mask}) ? load_keys[{sector, mask}] + 1 : 1;
          load_count++;
        end

        OP_STORE: begin
          memory[sector] = (read_word(sector) & ~byte_mask(mask)) | (data & byte_mask(mask));
          access.seq     = seq;
          access.group   = group;
          access.sector  = sector;
          access.mask    = mask;
          access.data    = data;
          stores.push_back(access);
          store_count++;
        end

        OP_FENCE, OP_BARRIER: begin
          fence.seq     = seq;
          fence.group   = group;
          fence.barrier = (op == OP_BARRIER);
          fence.seen    = 1'b0;
          fences.push_back(fence);
          push_return(group, RET_ACK, tag, '0, cycle, 1'b0);
          fence_count++;
        end

        OP_CFG_WRITE: begin
          if (register_index == CFG_CTRL) begin
            fwd_disable = data[0];
          end else if (register_index == CFG_BIST && data[0]) begin
            bist_value = sram_fault ? BIST_FAIL_VALUE : BIST_PASS_VALUE;
          end
          cfg_count++;
        end

        OP_CFG_READ: begin
          case (register_index)
            CFG_ID:   push_return(group, RET_CFG, tag, word_t'(ID_VALUE), cycle, 1'b1);
            CFG_CTRL: push_return(group, RET_CFG, tag, word_t'(fwd_disable), cycle, 1'b1);
            CFG_BIST: push_return(group, RET_CFG, tag, word_t'(bist_value), cycle, 1'b1);
            default:  push_return(group, RET_ERROR, tag, '0, cycle, 1'b1);
          endcase
          cfg_count++;
        end

        default: begin
          push_return(group, RET_ERROR, tag, '0, cycle, 1'b0);
        end
      endcase

      cfg_last  = (op == OP_CFG_WRITE || op == OP_CFG_READ);
      bist_last = (op == OP_CFG_WRITE && register_index == CFG_BIST && data[0]);
      cfg_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Fence state
    // ------------------------------------------------------------------------

    function string kind_name(logic [1:0] kind);
      case (kind)
        RET_LOAD: return "LOAD";
        RET_ACK:  return "ACK";
        RET_CFG:  return "CFG";
        default:  return "ERROR";
      endcase
    endfunction

    // True when the fence can not have completed yet, judged at the ports
    function bit fence_open(fence_t fence);
      if (strict_fence) begin
        return !fence.seen;
      end
      foreach (stores[i]) begin
        if (stores[i].seq < fence.seq && (fence.barrier || stores[i].group == fence.group)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit held_by_fence(longint unsigned access_seq, logic [GROUP_BITS-1:0] group);
      foreach (fences[i]) begin
        if (fences[i].seq < access_seq && fences[i].group == group && fence_open(fences[i])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit behind_fence(longint unsigned access_seq, logic [GROUP_BITS-1:0] group);
      foreach (fences[i]) begin
        if (fences[i].seq < access_seq && fences[i].group == group) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void check_fence_ack(longint unsigned fence_seq, logic [GROUP_BITS-1:0] group);
      int index;
      index = -1;
      foreach (fences[i]) begin
        if (fences[i].seq == fence_seq) begin
          index = i;
        end
      end
      if (index < 0 || fences[index].seen) begin
        return;
      end
      fences[index].seen = 1'b1;
      ack_checks++;

      foreach (stores[i]) begin
        if (stores[i].seq < fence_seq && (fences[index].barrier || stores[i].group == group)) begin
          fail($sformatf("%s seq %0d group %0d acknowledged before older store seq %0d (group %0d, sector %h) reached the L1",
                         fences[index].barrier ? "BARRIER" : "FENCE", fence_seq, group,
                         stores[i].seq, stores[i].group, stores[i].sector));
          return;
        end
      end

      // Every older return in the fence's reach has left the port, because
      // the port carries words in grant order
      for (int g = 0; g < GROUPS; g++) begin
        if ((fences[index].barrier || g == group) && expected[g].size() != 0 && expected[g][0].seq < fence_seq) begin
          fail($sformatf("%s seq %0d group %0d acknowledged before the %s return of older seq %0d (group %0d)",
                         fences[index].barrier ? "BARRIER" : "FENCE", fence_seq, group,
                         kind_name(expected[g][0].kind), expected[g][0].seq, g));
          return;
        end
      end
    endfunction

    // A CFG return is made only once every older access has completed
    function void check_cfg_order(longint unsigned cfg_seq);
      if (stores.size() != 0 && stores[0].seq < cfg_seq) begin
        fail($sformatf("CFG_READ seq %0d returned before older store seq %0d reached the L1", cfg_seq, stores[0].seq));
      end
      if (loads.size() != 0 && loads[0].seq < cfg_seq) begin
        fail($sformatf("CFG_READ seq %0d returned before older load seq %0d", cfg_seq, loads[0].seq));
      end
      if (fences.size() != 0 && fences[0].seq < cfg_seq) begin
        fail($sformatf("CFG_READ seq %0d returned before older fence seq %0d", cfg_seq, fences[0].seq));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Return port
    // ------------------------------------------------------------------------

    // First cycle a beat is shown on ret_valid
    function void return_shown(logic [1:0] kind, logic [GROUP_BITS-1:0] group, logic [TAG_BITS-1:0] tag);
      expected_t head;
      if (expected[group].size() == 0) begin
        return;
      end
      head = expected[group][0];
      if (head.kind != kind || head.tag != tag) begin
        return;
      end
      if (kind == RET_ACK) begin
        check_fence_ack(head.seq, group);
      end
      if (head.full_order) begin
        check_cfg_order(head.seq);
      end
    endfunction

    // The cycle is the transfer edge's
    function void return_taken(logic [1:0] kind, logic [GROUP_BITS-1:0] group, logic [TAG_BITS-1:0] tag,
                               word_t data, longint cycle);
      expected_t head;
      if (expected[group].size() == 0) begin
        fail($sformatf("unexpected return: kind %0d group %0d tag %0d, nothing outstanding in that group",
                       kind, group, tag));
        return;
      end
      head = expected[group].pop_front();
      pending_returns--;
      returned++;

      if (head.kind != kind || head.tag != tag || head.data !== data) begin
        fail($sformatf("return mismatch in group %0d (seq %0d): expected kind %0d tag %0d data %h, seen kind %0d tag %0d data %h",
                       group, head.seq, head.kind, head.tag, head.data, kind, tag, data));
      end

      if (head.kind == RET_LOAD && measure_latency) begin
        latency_samples++;
        if (cycle - head.cycle > latency_max) begin
          latency_max = cycle - head.cycle;
        end
      end

      if (head.kind == RET_LOAD) begin
        returned_loads++;
        foreach (loads[i]) begin
          if (loads[i].seq == head.seq) begin
            loads.delete(i);
            break;
          end
        end
      end else if (head.kind == RET_ACK) begin
        foreach (fences[i]) begin
          if (fences[i].seq == head.seq) begin
            fences.delete(i);
            break;
          end
        end
      end else if (head.kind == RET_ERROR) begin
        error_returns++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // L1 link
    // ------------------------------------------------------------------------

    // Writes to the same bytes must reach the L1 in acceptance order. Stores
    // with disjoint masks may pass each other, since a store waits only for
    // older overlapping ones and a fence may hold the older one.
    function int matching_store(sector_t sector, logic [MASK_BITS-1:0] mask, word_t data);
      foreach (stores[i]) begin
        if (stores[i].sector == sector && stores[i].mask == mask && stores[i].data === data) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int older_overlap(int index);
      for (int i = 0; i < index; i++) begin
        if (stores[i].sector == stores[index].sector && (stores[i].mask & stores[index].mask) != '0) begin
          return i;
        end
      end
      return -1;
    endfunction

    // First cycle a request is shown on l1_req_valid
    function void l1_shown(logic write, sector_t sector, logic [MASK_BITS-1:0] mask, word_t data);
      int  index;
      int  candidates;
      bit  free_candidate;

      if (write) begin
        index = matching_store(sector, mask, data);
        if (index >= 0 && behind_fence(stores[index].seq, stores[index].group)) begin
          fenced_requests++;
        end
        if (index >= 0 && held_by_fence(stores[index].seq, stores[index].group)) begin
          fail($sformatf("drain of store seq %0d (group %0d, sector %h) sent while an older fence of its group was open",
                         stores[index].seq, stores[index].group, sector));
        end
        return;
      end

      // A read may belong to any outstanding load with its sector and mask
      candidates     = 0;
      free_candidate = 1'b0;
      foreach (loads[i]) begin
        if (loads[i].sector == sector && loads[i].mask == mask) begin
          candidates++;
          if (behind_fence(loads[i].seq, loads[i].group)) begin
            fenced_requests++;
          end
          if (!held_by_fence(loads[i].seq, loads[i].group)) begin
            free_candidate = 1'b1;
          end
        end
      end
      if (candidates > 0 && !free_candidate) begin
        fail($sformatf("L1 read of sector %h mask %h sent while every matching load was behind an open fence",
                       sector, mask));
      end
    endfunction

    function void l1_accepted(logic write, sector_t sector, logic [MASK_BITS-1:0] mask, word_t data);
      int index;
      int older;
      if (write) begin
        index = matching_store(sector, mask, data);
        if (index < 0) begin
          fail($sformatf("L1 write to sector %h mask %h data %h matches no undrained store", sector, mask, data));
          return;
        end
        older = older_overlap(index);
        if (older >= 0) begin
          fail($sformatf("L1 write of store seq %0d (sector %h mask %h) passed older overlapping store seq %0d (mask %h)",
                         stores[index].seq, sector, mask, stores[older].seq, stores[older].mask));
        end
        stores.delete(index);
        write_count++;
        return;
      end

      if (data !== '0) begin
        fail($sformatf("L1 read of sector %h carries nonzero data %h", sector, data));
      end
      read_keys[{sector, mask}] = read_keys.exists({sector, mask}) ? read_keys[{sector, mask}] + 1 : 1;
      if (!load_keys.exists({sector, mask}) || read_keys[{sector, mask}] > load_keys[{sector, mask}]) begin
        fail($sformatf("L1 read of sector %h mask %h exceeds the loads accepted with that sector and mask",
                       sector, mask));
      end
      read_count++;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    function void final_check();
      for (int g = 0; g < GROUPS; g++) begin
        if (expected[g].size() != 0) begin
          fail($sformatf("group %0d still waits for %0d returns, first seq %0d kind %0d",
                         g, expected[g].size(), expected[g][0].seq, expected[g][0].kind));
        end
      end
      if (stores.size() != 0) begin
        fail($sformatf("%0d stores never reached the L1, first seq %0d sector %h",
                       stores.size(), stores[0].seq, stores[0].sector));
      end
      if (epoch_disabled && (read_count - epoch_reads) != (load_count - epoch_loads)) begin
        fail($sformatf("with FWD_DISABLE set, %0d loads sent %0d L1 reads",
                       load_count - epoch_loads, read_count - epoch_reads));
      end
    endfunction

  endclass

endpackage
