// ============================================================================
// lsq_tb.sv
// Self-checking top-level testbench of lsq_top
// ============================================================================

module lsq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsq_pkg::*;
  import lsq_ref_model_pkg::*;

  // ==========================================================================
  // Run lengths
  // ==========================================================================
  localparam int FORWARD_PAIRS     = 1500;
  localparam int LATENCY_TRIALS    = 100;
  localparam int MISS_LOADS        = 20100;
  localparam int MISS_WARMUP       = 1500;
  localparam int GROUP_LOADS       = 8000;
  localparam int GROUP_SEEDS       = 10;
  localparam int GROUP_WARMUP      = 1000;
  localparam int GROUP_LATENCY     = 20;
  localparam real GROUP_MIN_PCT    = 90.0;
  localparam int RANDOM_PHASES     = 5;
  localparam int PHASE_ACCESSES    = 500;
  localparam int HOT_PAIRS         = 150;
  localparam int HOT_DRAIN_LIMIT   = 48;
  localparam int FREE_MARGIN       = 12;
  localparam int FENCE_HOLD        = 60;
  localparam int OVERLAP_SETUP     = 400;
  localparam int REUSE_TRIAL_CYCLES = 100;
  localparam int FENCE_PROBE_HOLD  = 32;
  localparam int MISS_STREAM_LOADS = 150;
  localparam int GROUP_ZERO_OFFSETS = 24;
  localparam int RELEASE_DISTANCES = 16;
  localparam int LANDING_DISTANCES = 8;
  localparam int RACE_LIMIT        = 200;
  localparam int LANDING_DRAIN_LIMIT = 48;
  localparam int FENCE_MISS_LATENCY = 40;
  // Fillers outlast the issue of themselves and of the stores behind them
  localparam int FILLER_LATENCY    = SLICES * ENTRIES + 100;
  localparam int IDLE_TIMEOUT      = 6000;
  localparam int PROGRESS_TIMEOUT  = 6000;
  localparam int EDGE_LIMIT        = 400000;
  localparam int RESET_MIN_CYCLES  = 4;
  localparam int READY_LIMIT       = 6;
  localparam int TRAFFIC_ROUNDS    = 4;
  localparam int FIRST_CASES       = 11;
  localparam int FIRST_SETTLE      = 600;
  localparam int SHORT_ROUNDS      = 4;
  localparam int TEXTURE_STEPS     = 8;
  localparam int QUIET_CYCLES      = 16;
  localparam int PROBE_PATIENCE    = 16;
  localparam int BARRIER_MIN_LOADS = 2;
  localparam int BARRIER_MAX_LOADS = 10;
  localparam int BARRIER_LATENCY   = 30;
  localparam int BARRIER_LIMIT     = 600;
  localparam int READY_EVERY       = 6;
  localparam int READY_START       = 19;
  localparam int READY_AFTER_BARRIER = 11;
  localparam int GRANT_SWEEP_BEFORE = 14;
  localparam int GRANT_SWEEP_AFTER = 3;
  localparam int GRANT_SWEEP_CFG   = 8;
  localparam int FILL_HOLD_LOADS   = 8;
  localparam int FILL_HOLD_FIRST   = 3;
  localparam int FILL_HOLD_GAPS    = 8;
  localparam logic [GROUP_BITS-1:0] HELD_GROUP    = 6'd40;
  localparam logic [GROUP_BITS-1:0] BARRIER_GROUP = 6'd50;
  localparam logic [GROUP_BITS-1:0] YOUNGER_GROUP = 6'd60;
  localparam int SHIFT_ROUNDS      = 8;
  localparam int SHIFT_CYCLES      = 60;
  localparam real SHIFT_PERIOD_NS  = 10.0;
  localparam real FAB_PERIOD_NS    = 1.0;
  localparam real INPUT_HOLD_NS    = 0.05;

  // ==========================================================================
  // Clocks, reset and ports
  // ==========================================================================
  real                        core_period_ns = 0.8333;
  real                        fab_period_ns  = FAB_PERIOD_NS;

  logic                       core_clk       = 1'b0;
  logic                       fab_clk        = 1'b0;
  logic                       core_rst_n     = 1'b0;
  logic                       scan_en        = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in        = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic                       req_valid      = 1'b0;
  logic                       req_ready;
  logic [2:0]                 req_op         = '0;
  logic [ADDR_BITS-1:0]       req_addr       = '0;
  logic [MASK_BITS-1:0]       req_mask       = '0;
  logic [DATA_BITS-1:0]       req_data       = '0;
  logic [GROUP_BITS-1:0]      req_group      = '0;
  logic [TAG_BITS-1:0]        req_tag        = '0;

  logic                       ret_valid;
  logic                       ret_ready      = 1'b0;
  logic [1:0]                 ret_kind;
  logic [DATA_BITS-1:0]       ret_data;
  logic [GROUP_BITS-1:0]      ret_group;
  logic [TAG_BITS-1:0]        ret_tag;

  logic                       l1_req_valid;
  logic                       l1_req_ready;
  logic                       l1_req_write;
  logic [SECTOR_BITS-1:0]     l1_req_addr;
  logic [MASK_BITS-1:0]       l1_req_mask;
  logic [DATA_BITS-1:0]       l1_req_data;
  logic [ID_BITS-1:0]         l1_req_id;
  logic                       l1_rsp_valid;
  logic                       l1_rsp_ready;
  logic [ID_BITS-1:0]         l1_rsp_id;
  logic [DATA_BITS-1:0]       l1_rsp_data;

  logic [TEX_BITS-1:0]        tex_in         = '0;
  logic [TEX_BITS-1:0]        tex_out;

  // ==========================================================================
  // Design and L1 partner
  // ==========================================================================
  lsq_top dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_op       (req_op),
    .req_addr     (req_addr),
    .req_mask     (req_mask),
    .req_data     (req_data),
    .req_group    (req_group),
    .req_tag      (req_tag),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_kind     (ret_kind),
    .ret_data     (ret_data),
    .ret_group    (ret_group),
    .ret_tag      (ret_tag),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_write (l1_req_write),
    .l1_req_addr  (l1_req_addr),
    .l1_req_mask  (l1_req_mask),
    .l1_req_data  (l1_req_data),
    .l1_req_id    (l1_req_id),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_id    (l1_rsp_id),
    .l1_rsp_data  (l1_rsp_data),
    .tex_in       (tex_in),
    .tex_out      (tex_out)
  );

  lsq_l1_model u_l1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_write (l1_req_write),
    .l1_req_addr  (l1_req_addr),
    .l1_req_mask  (l1_req_mask),
    .l1_req_data  (l1_req_data),
    .l1_req_id    (l1_req_id),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_id    (l1_rsp_id),
    .l1_rsp_data  (l1_rsp_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  lsq_ref_model    model;
  string           test_name        = "random";
  longint unsigned seed             = 1;
  longint unsigned stimulus_state   = 64'h1;
  longint unsigned ready_state      = 64'h2;
  longint unsigned texture_state    = 64'h3;
  int unsigned     bench_errors     = 0;
  bit              trace            = 1'b0;
  realtime         request_free_time = -1.0;

  longint          edge_count       = 0;
  longint          fab_edge_count   = 0;
  longint          last_progress    = 0;
  int unsigned     reset_low_edges  = 0;
  bit              reset_seen       = 1'b0;
  longint          rise_edge        = 0;
  longint unsigned accepts_since_rise = 0;

  // Return ready pattern
  int unsigned     ret_ready_pct    = 100;
  bit              ret_ready_bursts = 1'b0;
  bit              ret_hold         = 1'b0;
  int unsigned     ret_burst_left   = 0;
  int              ret_ready_every  = 0;
  longint          ret_ready_from   = 0;

  // Shift mode loses the queue's state, so the ports are not judged from
  // scan_en high until core_rst_n has been applied
  bit              state_lost       = 1'b0;

  // Handshake stability
  bit              ret_stalled      = 1'b0;
  logic [DATA_BITS+GROUP_BITS+TAG_BITS+1:0] ret_saved = '0;
  bit              l1_stalled       = 1'b0;
  logic [DATA_BITS+MASK_BITS+SECTOR_BITS+ID_BITS:0] l1_saved = '0;

  // Texture history
  logic [TEX_BITS-1:0] tex_older    = '0;
  logic [TEX_BITS-1:0] tex_newer    = '0;
  longint unsigned tex_beats        = 0;
  int unsigned     tex_run          = 0;
  realtime         fab_rise_time    = 0.0;
  realtime         tex_change_times [$];
  realtime         core_rise_time   = 0.0;

  // L1 ids and acceptance edges seen on the link, by direction and sector
  logic [ID_BITS-1:0] link_id [logic [SECTOR_BITS:0]];
  longint             link_edge [logic [SECTOR_BITS:0]];

  // Measurements
  bit              measure_accepts  = 1'b0;
  bit              measure_returns  = 1'b0;
  longint          accept_edges [$];
  longint          return_edges [$];

  // Random traffic settings
  logic [SECTOR_BITS-1:0] sector_pool [$];
  logic [GROUP_BITS-1:0]  group_pool [$];
  int unsigned     idle_pct         = 0;
  int unsigned     withdraw_pct     = 0;
  bit              allow_cfg        = 1'b0;
  int unsigned     fence_weight     = 45;
  int unsigned     barrier_weight   = 20;
  bit              traffic_stop     = 1'b0;
  bit              traffic_done     = 1'b0;
  bit              offer_abort      = 1'b0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic longint unsigned xorshift(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned urand(int unsigned range);
    return int'(xorshift(stimulus_state) % range);
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int i = 0; i < DATA_BITS / 64; i++) begin
      word[64*i +: 64] = xorshift(stimulus_state);
    end
    return word;
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
    $error("%s", message);
  endfunction

  function automatic logic [SECTOR_BITS-1:0] fresh_sector();
    return SECTOR_BITS'(xorshift(stimulus_state));
  endfunction

  function automatic logic [SLICE_BITS-1:0] slice_of(logic [SECTOR_BITS-1:0] sector);
    return sector[2:0] ^ sector[5:3] ^ sector[8:6] ^ sector[11:9];
  endfunction

  function automatic logic [SECTOR_BITS-1:0] slice_sector(logic [SLICE_BITS-1:0] slice);
    logic [SECTOR_BITS-1:0] sector;
    sector      = fresh_sector();
    sector[2:0] = sector[2:0] ^ slice_of(sector) ^ slice;
    return sector;
  endfunction

  function automatic logic [ADDR_BITS-1:0] sector_addr(logic [SECTOR_BITS-1:0] sector);
    return {sector, 5'(urand(32))};
  endfunction

  function automatic logic [ADDR_BITS-1:0] cfg_addr(logic [5:0] register);
    return {32'(xorshift(stimulus_state)), register, 2'(urand(4))};
  endfunction

  function automatic logic [MASK_BITS-1:0] random_mask();
    logic [MASK_BITS-1:0] mask;
    case (urand(8))
      0:       mask = '1;
      1:       mask = 32'h0000_FFFF;
      2:       mask = 32'hFFFF_0000;
      3:       mask = 32'h1 << urand(32);
      4:       mask = 32'hFF << (8 * urand(4));
      5:       mask = 32'(xorshift(stimulus_state)) & 32'(xorshift(stimulus_state));
      6:       mask = 32'hF << (4 * urand(8));
      default: mask = 32'(xorshift(stimulus_state));
    endcase
    if (mask == '0) begin
      mask = 32'h1 << urand(32);
    end
    return mask;
  endfunction

  // Nonempty subset, so that a load is covered by the store it follows
  function automatic logic [MASK_BITS-1:0] subset_mask(logic [MASK_BITS-1:0] mask);
    logic [MASK_BITS-1:0] subset;
    subset = urand(3) == 0 ? mask : mask & random_mask();
    if (subset == '0) begin
      subset = mask;
    end
    return subset;
  endfunction

  function automatic logic [GROUP_BITS-1:0] random_group();
    return GROUP_BITS'(urand(GROUPS));
  endfunction

  function automatic logic [TAG_BITS-1:0] random_tag();
    return TAG_BITS'(urand(1 << TAG_BITS));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_rise_time = $realtime;
      end
    end
  endtask

  // Started off a core edge, so the two clocks keep drifting against each other
  task automatic run_fab_clock();
    #0.137;
    forever begin
      #(fab_period_ns / 2.0);
      fab_clk = ~fab_clk;
    end
  endtask

  // ==========================================================================
  // Texture bus
  // ==========================================================================
  always @(negedge fab_clk) begin
    for (int i = 0; i < TEX_BITS / 32; i++) begin
      tex_in[32*i +: 32] <= 32'(xorshift(texture_state));
    end
  end

  // The history starts again after shift mode
  always @(posedge fab_clk) begin
    if (scan_en) begin
      tex_run = 0;
    end
    if (tex_run >= 2 && tex_out !== tex_older) begin
      fail($sformatf("tex_out differs from tex_in two fab_clk edges earlier (fab edge %0d)", fab_edge_count));
    end
    if (tex_run >= 2) begin
      tex_beats++;
    end
    if (!scan_en && tex_run < 2) begin
      tex_run++;
    end
    tex_older = tex_newer;
    tex_newer = tex_in;
    fab_edge_count++;
    fab_rise_time = $realtime;
  end

  // tex_out moves only at a rising edge of fab_clk, whatever core_rst_n does.
  // Changes are judged at the next falling edge, after the rise time of
  // their own cycle has been recorded.
  always @(tex_out) begin
    tex_change_times.push_back($realtime);
  end

  always @(negedge fab_clk) begin
    foreach (tex_change_times[i]) begin
      if (tex_run >= 2 && tex_change_times[i] != fab_rise_time) begin
        fail($sformatf("tex_out changed at %0t, off the fab_clk rising edge at %0t", tex_change_times[i],
                       fab_rise_time));
        break;
      end
    end
    tex_change_times.delete();
  end

  // ==========================================================================
  // Return ready
  // ==========================================================================
  always @(negedge core_clk) begin
    if (ret_hold) begin
      ret_ready <= 1'b0;
    end else if (ret_ready_every > 0) begin
      ret_ready <= edge_count >= ret_ready_from && (edge_count - ret_ready_from) % ret_ready_every == 0;
    end else if (ret_burst_left > 0) begin
      ret_burst_left <= ret_burst_left - 1;
    end else begin
      ret_ready      <= (xorshift(ready_state) % 100) < ret_ready_pct;
      ret_burst_left <= ret_ready_bursts ? int'(xorshift(ready_state) % 12) : 0;
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  function automatic void check_ports_idle(string when);
    if (req_ready !== 1'b0 || ret_valid !== 1'b0 || l1_req_valid !== 1'b0 || l1_rsp_ready !== 1'b0) begin
      fail($sformatf("%s: req_ready %b ret_valid %b l1_req_valid %b l1_rsp_ready %b, all must be low in reset",
                     when, req_ready, ret_valid, l1_req_valid, l1_rsp_ready));
    end
    // scan_out is not checked: it is tied low only until the chains are
    // stitched, and on a stitched netlist it carries the last flop of each
    // chain, which reset does not clear.
  endfunction

  always @(posedge core_clk) begin
    if (trace) begin
      if (req_valid && req_ready) begin
        $display("TRACE %0d accept op %0d addr %h mask %h group %0d tag %0d", edge_count, req_op, req_addr,
                 req_mask, req_group, req_tag);
      end
      if (ret_valid && ret_ready) begin
        $display("TRACE %0d return kind %0d group %0d tag %0d data %h", edge_count, ret_kind, ret_group, ret_tag,
                 ret_data);
      end
      if (l1_req_valid && l1_req_ready) begin
        $display("TRACE %0d l1 %s sector %h mask %h id %h", edge_count, l1_req_write ? "write" : "read",
                 l1_req_addr, l1_req_mask, l1_req_id);
      end
      if (l1_rsp_valid && l1_rsp_ready) begin
        $display("TRACE %0d fill id %h", edge_count, l1_rsp_id);
      end
    end

    if (!core_rst_n) begin
      reset_low_edges++;
      state_lost = 1'b0;
      if (reset_low_edges >= 5) begin
        check_ports_idle($sformatf("reset edge %0d", reset_low_edges));
      end
      ret_stalled = 1'b0;
      l1_stalled  = 1'b0;
    end else if (!state_lost) begin

      // First edge after a reset: whatever was in flight is gone
      if (reset_low_edges > 0) begin
        if (reset_low_edges >= 4) begin
          check_ports_idle("first edge after reset");
        end
        model.flush();
        foreach (model.memory[sector]) begin
          model.memory[sector] = u_l1.peek(sector);
        end
        if (reset_seen) begin
          $display("INFO reset held for %0d cycles at edge %0d, request offered at the rise: %b", reset_low_edges,
                   edge_count, req_valid);
        end
        reset_low_edges    = 0;
        reset_seen         = 1'b1;
        rise_edge          = edge_count;
        accepts_since_rise = 0;
        last_progress      = edge_count;
      end

      if (reset_seen) begin

        // Control outputs known
        if ($isunknown({req_ready, ret_valid, l1_req_valid, l1_rsp_ready})) begin
          fail($sformatf("unknown value on req_ready %b ret_valid %b l1_req_valid %b l1_rsp_ready %b",
                         req_ready, ret_valid, l1_req_valid, l1_rsp_ready));
        end

        // Ready after reset
        if (edge_count == rise_edge + 6 && (!l1_rsp_ready || (!req_ready && accepts_since_rise == 0))) begin
          fail($sformatf("req_ready %b l1_rsp_ready %b six cycles after reset", req_ready, l1_rsp_ready));
        end
        if (edge_count > rise_edge + 6 && l1_rsp_ready !== 1'b1) begin
          fail("l1_rsp_ready low outside reset");
        end

        // Payload held while stalled
        if (ret_stalled && (ret_valid !== 1'b1 || {ret_kind, ret_group, ret_tag, ret_data} !== ret_saved)) begin
          fail($sformatf("return beat changed while stalled: was %h, now valid %b %h", ret_saved, ret_valid,
                         {ret_kind, ret_group, ret_tag, ret_data}));
        end
        if (l1_stalled && (l1_req_valid !== 1'b1 ||
                           {l1_req_write, l1_req_addr, l1_req_mask, l1_req_data, l1_req_id} !== l1_saved)) begin
          fail($sformatf("L1 request changed while stalled: was %h, now valid %b %h", l1_saved, l1_req_valid,
                         {l1_req_write, l1_req_addr, l1_req_mask, l1_req_data, l1_req_id}));
        end

        // Return port
        if (ret_valid && !ret_stalled) begin
          model.return_shown(ret_kind, ret_group, ret_tag);
        end
        if (ret_valid && ret_ready) begin
          model.return_taken(ret_kind, ret_group, ret_tag, ret_data, edge_count);
          last_progress = edge_count;
          if (measure_returns) begin
            return_edges.push_back(edge_count);
          end
        end
        ret_stalled = ret_valid && !ret_ready;
        ret_saved   = {ret_kind, ret_group, ret_tag, ret_data};

        // L1 link
        if (l1_req_valid && !l1_stalled) begin
          model.l1_shown(l1_req_write, l1_req_addr, l1_req_mask, l1_req_data);
        end
        if (l1_req_valid && l1_req_ready) begin
          model.l1_accepted(l1_req_write, l1_req_addr, l1_req_mask, l1_req_data);
          link_id[{l1_req_write, l1_req_addr}]   = l1_req_id;
          link_edge[{l1_req_write, l1_req_addr}] = edge_count;
          last_progress = edge_count;
        end
        l1_stalled = l1_req_valid && !l1_req_ready;
        l1_saved   = {l1_req_write, l1_req_addr, l1_req_mask, l1_req_data, l1_req_id};

        if (l1_rsp_valid && l1_rsp_ready) begin
          last_progress = edge_count;
        end

        // Request port
        if (req_valid && req_ready) begin
          if (accepts_since_rise == 0 && rise_edge > 20) begin
            $display("INFO reset released at edge %0d, first access taken %0d cycles later", rise_edge,
                     edge_count - rise_edge);
          end
          model.accept(req_op, req_addr, req_mask, req_data, req_group, req_tag, edge_count);
          accepts_since_rise++;
          last_progress = edge_count;
          if (measure_accepts) begin
            accept_edges.push_back(edge_count);
          end
        end
      end
    end

    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge core_clk) begin
    if (edge_count > EDGE_LIMIT || (reset_seen && edge_count - last_progress > PROGRESS_TIMEOUT)) begin
      $display("BENCH FAIL %0t: watchdog at edge %0d, last progress at edge %0d, %0d returns and %0d stores outstanding",
               $time, edge_count, last_progress, model.pending_returns, model.stores.size());
      $error("watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Request inputs change half a cycle from the sampling edge, or just after
  // it when an access follows the one taken at that edge
  function automatic void scramble_request();
    req_valid = 1'b0;
    req_op    = 3'(urand(8));
    req_addr  = {SECTOR_BITS'(xorshift(stimulus_state)), 5'(urand(32))};
    req_mask  = 32'(xorshift(stimulus_state));
    req_data  = random_word();
    req_group = random_group();
    req_tag   = random_tag();
  endfunction

  // Offers one access until it is taken, for at most patience cycles, or
  // until the driver is stopped
  task automatic offer(input logic [2:0] op, input logic [ADDR_BITS-1:0] addr, input logic [MASK_BITS-1:0] mask,
                       input word_t data, input logic [GROUP_BITS-1:0] group, input logic [TAG_BITS-1:0] tag,
                       input int patience, output bit taken);
    int waited;
    if ($realtime != request_free_time) begin
      @(negedge core_clk);
    end
    taken = 1'b0;
    if (offer_abort) begin
      return;
    end
    req_valid = 1'b1;
    req_op    = op;
    req_addr  = addr;
    req_mask  = mask;
    req_data  = data;
    req_group = group;
    req_tag   = tag;
    waited    = 0;
    forever begin
      @(posedge core_clk);
      waited++;
      if (offer_abort) begin
        break;
      end
      if (req_ready) begin
        taken = 1'b1;
        break;
      end
      if (patience > 0 && waited >= patience) begin
        break;
      end
    end
    #(INPUT_HOLD_NS);
    scramble_request();
    request_free_time = $realtime;
  endtask

  task automatic issue(input logic [2:0] op, input logic [ADDR_BITS-1:0] addr, input logic [MASK_BITS-1:0] mask,
                       input word_t data, input logic [GROUP_BITS-1:0] group);
    bit taken;
    offer(op, addr, mask, data, group, random_tag(), 0, taken);
  endtask

  task automatic load(logic [SECTOR_BITS-1:0] sector, logic [MASK_BITS-1:0] mask, logic [GROUP_BITS-1:0] group);
    issue(OP_LOAD, sector_addr(sector), mask, random_word(), group);
  endtask

  task automatic store(logic [SECTOR_BITS-1:0] sector, logic [MASK_BITS-1:0] mask, logic [GROUP_BITS-1:0] group);
    issue(OP_STORE, sector_addr(sector), mask, random_word(), group);
  endtask

  task automatic fence(bit barrier, logic [GROUP_BITS-1:0] group);
    issue(barrier ? OP_BARRIER : OP_FENCE, {SECTOR_BITS'(xorshift(stimulus_state)), 5'(urand(32))},
          random_mask(), random_word(), group);
  endtask

  task automatic cfg_write(logic [5:0] register, logic [31:0] value);
    issue(OP_CFG_WRITE, cfg_addr(register), random_mask(), {224'(xorshift(stimulus_state)), value}, random_group());
  endtask

  task automatic cfg_read(logic [5:0] register);
    issue(OP_CFG_READ, cfg_addr(register), random_mask(), random_word(), random_group());
  endtask

  task automatic wait_idle(int timeout = IDLE_TIMEOUT);
    int waited;
    waited = 0;
    while (!model.idle() || !u_l1.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no drain within %0d cycles: %0d returns and %0d stores outstanding", timeout,
                       model.pending_returns, model.stores.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_cycles(2);
  endtask

  // ==========================================================================
  // Port settings
  // ==========================================================================

  // The strict fence check needs an always-ready return port, so that an ACK
  // reaches ret_valid at a fixed distance from its grant. Switching to it is
  // done only when nothing is outstanding.
  task automatic set_return(int unsigned pct, bit bursts);
    if (pct == 100 && !model.strict_fence) begin
      wait_idle();
    end
    ret_ready_pct      = pct;
    ret_ready_bursts   = bursts;
    model.strict_fence = (pct == 100);
    @(negedge core_clk);
  endtask

  task automatic set_l1(int unsigned latency, int unsigned pct, bit bursts, int unsigned gap_pct);
    u_l1.latency      = latency;
    u_l1.ready_pct    = pct;
    u_l1.ready_bursts = bursts;
    u_l1.gap_pct      = gap_pct;
    u_l1.scatter      = 1'b0;
    u_l1.spread       = 0;
  endtask

  // Random latency and order on top of the settings of set_l1
  task automatic scatter_l1(int unsigned spread, int unsigned burst_pct, int unsigned pause_pct);
    u_l1.scatter   = 1'b1;
    u_l1.spread    = spread;
    u_l1.burst_pct = burst_pct;
    u_l1.pause_pct = pause_pct;
  endtask

  task automatic hold_l1(bit hold);
    u_l1.hold_ready = hold;
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  function automatic logic [SECTOR_BITS-1:0] pool_sector();
    return sector_pool[urand(sector_pool.size())];
  endfunction

  function automatic logic [GROUP_BITS-1:0] pool_group();
    return group_pool[urand(group_pool.size())];
  endfunction

  function automatic void make_pools(int sectors, int groups);
    sector_pool.delete();
    group_pool.delete();
    for (int i = 0; i < sectors; i++) begin
      sector_pool.push_back(fresh_sector());
    end
    for (int i = 0; i < groups; i++) begin
      group_pool.push_back(groups >= GROUPS ? GROUP_BITS'(i) : random_group());
    end
  endfunction

  task automatic random_access();
    int unsigned choice;
    logic [2:0]  op;
    logic [5:0]  register;
    logic [31:0] value;
    bit          taken;

    if (idle_pct > 0 && urand(100) < idle_pct) begin
      wait_cycles(1 + urand(4));
    end

    choice = urand(1000);
    if (choice < fence_weight) begin
      op = OP_FENCE;
    end else if (choice < fence_weight + barrier_weight) begin
      op = OP_BARRIER;
    end else if (choice < fence_weight + barrier_weight + 35) begin
      op = 3'd6 + 3'(urand(2));
    end else if (choice < fence_weight + barrier_weight + 50 && allow_cfg) begin
      op = urand(2) == 0 ? OP_CFG_READ : OP_CFG_WRITE;
    end else if (choice < fence_weight + barrier_weight + 50 + (950 - fence_weight - barrier_weight) / 2) begin
      op = OP_STORE;
    end else begin
      op = OP_LOAD;
    end

    case (op)
      OP_CFG_READ: begin
        register = urand(4) == 3 ? 6'(3 + urand(61)) : 6'(urand(3));
        offer(op, cfg_addr(register), random_mask(), random_word(), pool_group(), random_tag(), 0, taken);
      end
      OP_CFG_WRITE: begin
        case (urand(4))
          0:       begin register = CFG_CTRL; value = 32'(xorshift(stimulus_state)); end
          1:       begin register = CFG_ID;   value = 32'(xorshift(stimulus_state)); end
          2:       begin register = CFG_BIST; value = 32'(xorshift(stimulus_state)) & ~32'h1; end
          default: begin register = 6'(3 + urand(61)); value = 32'(xorshift(stimulus_state)); end
        endcase
        offer(op, cfg_addr(register), random_mask(), {224'(xorshift(stimulus_state)), value}, pool_group(),
              random_tag(), 0, taken);
      end
      default: begin
        // A withdrawn access is replaced by a new one
        if (withdraw_pct > 0 && urand(100) < withdraw_pct) begin
          offer(op, sector_addr(pool_sector()), random_mask(), random_word(), pool_group(), random_tag(),
                1 + urand(3), taken);
        end else begin
          offer(op, sector_addr(pool_sector()), random_mask(), random_word(), pool_group(), random_tag(), 0,
                taken);
        end
      end
    endcase
  endtask

  task automatic background_traffic();
    traffic_done = 1'b0;
    while (!traffic_stop) begin
      random_access();
    end
    traffic_done = 1'b1;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  function automatic real accept_percent(longint warmup);
    longint first;
    longint last;
    longint count;
    if (accept_edges.size() < 2) begin
      return 0.0;
    end
    first = accept_edges[0] + warmup;
    last  = accept_edges[accept_edges.size() - 1];
    count = 0;
    foreach (accept_edges[i]) begin
      if (accept_edges[i] >= first) begin
        count++;
      end
    end
    return 100.0 * real'(count) / real'(last - first + 1);
  endfunction

  // ==========================================================================
  // Run: forwarding workload
  // ==========================================================================

  // A fresh sector in a slice outside the used set
  function automatic logic [SECTOR_BITS-1:0] unused_slice_sector(logic [SLICES-1:0] used);
    logic [SLICE_BITS-1:0] free [$];
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!used[slice]) begin
        free.push_back(SLICE_BITS'(slice));
      end
    end
    return slice_sector(free[urand(free.size())]);
  endfunction

  task automatic run_forwarding();
    logic [SECTOR_BITS-1:0] stream_sector [4];
    logic [MASK_BITS-1:0]   stream_load [4];
    logic [MASK_BITS-1:0]   store_mask;
    logic [MASK_BITS-1:0]   load_mask;
    logic [SLICES-1:0]      slices_used;
    int                     stream;

    set_return(100, 1'b0);
    set_l1(8 * ENTRIES, 100, 1'b0, 0);

    // Four streams, revisited every eight cycles, so each store meets the
    // load of its stream that is still on its way back. Each stream keeps
    // to a slice of its own.
    slices_used = '0;
    for (int i = 0; i < 4; i++) begin
      stream_sector[i] = unused_slice_sector(slices_used);
      stream_load[i]   = '1;
      slices_used[slice_of(stream_sector[i])] = 1'b1;
    end

    accept_edges.delete();
    measure_accepts = 1'b1;
    for (int pair = 0; pair < FORWARD_PAIRS; pair++) begin
      stream = pair % 4;
      if (urand(16) == 0) begin
        slices_used[slice_of(stream_sector[stream])] = 1'b0;
        stream_sector[stream] = unused_slice_sector(slices_used);
        slices_used[slice_of(stream_sector[stream])] = 1'b1;
      end
      store_mask = random_mask() | (stream_load[stream] & (32'h1 << urand(32)));
      if ((store_mask & stream_load[stream]) == '0) begin
        store_mask |= stream_load[stream];
      end
      load_mask = subset_mask(store_mask);
      store(stream_sector[stream], store_mask, random_group());
      load(stream_sector[stream], load_mask, random_group());
      stream_load[stream] = load_mask;
    end
    measure_accepts = 1'b0;

    $display("FIGURE accept_pct %0.2f", accept_percent(0));
    wait_idle();
    $display("INFO forwarding workload: %0d accesses, %0d L1 reads", 2 * FORWARD_PAIRS, model.read_count);
  endtask

  // ==========================================================================
  // Run: forwarding latency
  // ==========================================================================
  task automatic run_latency();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;
    longint unsigned        reads_before;

    set_return(100, 1'b0);
    set_l1(8 * ENTRIES, 100, 1'b0, 0);
    reads_before          = model.read_count;
    model.measure_latency = 1'b1;

    for (int trial = 0; trial < LATENCY_TRIALS; trial++) begin
      sector = fresh_sector();
      mask   = random_mask();
      store(sector, mask, random_group());
      load(sector, subset_mask(mask), random_group());
      wait_idle();
      wait_cycles(urand(6));
    end

    model.measure_latency = 1'b0;
    $display("FIGURE fwd_latency_cycles %0d", model.latency_max);
    if (model.read_count != reads_before) begin
      $display("INFO %0d of %0d loads read the L1 instead of forwarding", model.read_count - reads_before,
               LATENCY_TRIALS);
    end
  endtask

  // ==========================================================================
  // Run: all-miss loads
  // ==========================================================================
  // The stimulus is drawn one value per statement, so that every simulator
  // gives a seed the same accesses and the same figure
  task automatic run_miss();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;
    longint                 first_offer;
    longint                 last_offer;
    longint                 window_start;
    longint                 accepts;
    longint unsigned        reads_before;
    real                    percent;

    set_return(100, 1'b0);
    set_l1(8 * ENTRIES, 100, 1'b0, 0);
    reads_before = model.read_count;

    accept_edges.delete();
    measure_accepts = 1'b1;
    @(negedge core_clk);
    request_free_time = $realtime;
    first_offer       = edge_count;
    for (int i = 0; i < MISS_LOADS; i++) begin
      sector = fresh_sector();
      mask   = random_mask();
      group  = random_group();
      load(sector, mask, group);
    end
    last_offer      = edge_count - 1;
    measure_accepts = 1'b0;

    // Sustained rate, from the end of the warm-up to the last offer
    window_start = first_offer + MISS_WARMUP;
    accepts      = 0;
    foreach (accept_edges[i]) begin
      if (accept_edges[i] >= window_start && accept_edges[i] <= last_offer) begin
        accepts++;
      end
    end
    percent = 100.0 * real'(accepts) / real'(last_offer - window_start + 1);
    $display("INFO miss window: %0d loads accepted in %0d cycles from edge %0d", accepts,
             last_offer - window_start + 1, window_start);
    $display("FIGURE miss_accept_pct %0.2f", percent);
    wait_idle();
    if (model.read_count - reads_before != MISS_LOADS) begin
      fail($sformatf("%0d loads to distinct sectors sent %0d L1 reads", MISS_LOADS, model.read_count - reads_before));
    end
  endtask

  // ==========================================================================
  // Run: one group alone
  // ==========================================================================

  // Full loads of one group to random sectors, offered in every cycle. The
  // stimulus is drawn one value per statement, so that every simulator
  // gives a seed the same accesses.
  task automatic group_seed_run(longint unsigned group_seed, output real percent);
    logic [GROUP_BITS-1:0]  group;
    logic [SECTOR_BITS-1:0] sector;
    logic [ADDR_BITS-1:0]   addr;
    word_t                  data;
    logic [TAG_BITS-1:0]    tag;
    bit                     taken;
    longint                 first_offer;
    longint                 last_offer;
    longint                 window_start;
    longint                 returns;

    stimulus_state = mix64(group_seed ^ 64'h5151_0000);
    if (stimulus_state == 0) stimulus_state = 1;
    group = random_group();

    return_edges.delete();
    measure_returns = 1'b1;
    @(negedge core_clk);
    request_free_time = $realtime;
    first_offer       = edge_count;
    for (int i = 0; i < GROUP_LOADS; i++) begin
      sector = fresh_sector();
      addr   = sector_addr(sector);
      data   = random_word();
      tag    = random_tag();
      offer(OP_LOAD, addr, '1, data, group, tag, 0, taken);
    end
    last_offer = edge_count - 1;
    wait_idle();
    measure_returns = 1'b0;

    // Returns per cycle from the end of the warm-up to the last offer
    window_start = first_offer + GROUP_WARMUP;
    returns      = 0;
    foreach (return_edges[i]) begin
      if (return_edges[i] >= window_start && return_edges[i] <= last_offer) begin
        returns++;
      end
    end
    percent = 100.0 * real'(returns) / real'(last_offer - window_start + 1);
    $display("INFO group seed %0d: group %0d, %0d returns in %0d cycles from edge %0d, %0.2f%%", group_seed, group,
             returns, last_offer - window_start + 1, window_start, percent);
  endtask

  // The figure is the lowest seed's. Seeds below the goal fail only after
  // every seed has been measured, because a simulator may stop at the first
  // error.
  task automatic run_group();
    longint unsigned first_seed;
    real             percent [GROUP_SEEDS];
    real             lowest;

    set_return(100, 1'b0);
    set_l1(GROUP_LATENCY, 100, 1'b0, 0);
    first_seed = (seed - 1) * GROUP_SEEDS + 1;
    lowest     = 100.0;
    for (int i = 0; i < GROUP_SEEDS; i++) begin
      group_seed_run(first_seed + i, percent[i]);
      if (percent[i] < lowest) begin
        lowest = percent[i];
      end
    end
    $display("FIGURE group_return_pct %0.2f", lowest);

    for (int i = 0; i < GROUP_SEEDS; i++) begin
      if (percent[i] < GROUP_MIN_PCT) begin
        fail($sformatf("group seed %0d returned %0.2f%% of cycles, below %0.1f%%", first_seed + i, percent[i],
                       GROUP_MIN_PCT));
      end
    end
  endtask

  // ==========================================================================
  // Run: random ordering traffic
  // ==========================================================================
  task automatic run_random();
    int unsigned ret_choice;
    int unsigned l1_choice;
    int unsigned latencies [5] = '{2, 9, 40, 120, 8 * ENTRIES};
    int unsigned spreads [3] = '{12, 60, 250};
    int          bist_phase;
    int          heavy_phase;
    int          scatter_first;
    logic [SLICE_BITS-1:0] crowd_slices [2];
    longint      phase_start;
    longint      phase_accepts;

    bist_phase    = 1 + urand(RANDOM_PHASES - 1);
    heavy_phase   = urand(RANDOM_PHASES);
    scatter_first = urand(2);
    for (int phase = 0; phase < RANDOM_PHASES; phase++) begin
      ret_choice = urand(4);
      l1_choice  = urand(4);
      case (ret_choice)
        0:       set_return(100, 1'b0);
        1:       set_return(75, 1'b0);
        2:       set_return(50, 1'b1);
        default: set_return(30, 1'b0);
      endcase
      case (l1_choice)
        0:       set_l1(latencies[urand(5)], 100, 1'b0, 0);
        1:       set_l1(latencies[urand(4)], 70, 1'b0, 30);
        2:       set_l1(latencies[urand(4)], 50, 1'b1, 60);
        default: set_l1(latencies[urand(3)], 35, 1'b0, 10);
      endcase
      make_pools(2 + urand(7), urand(3) == 0 ? GROUPS : 1 + urand(4));
      idle_pct       = urand(2) == 0 ? 0 : urand(30);
      withdraw_pct   = urand(2) == 0 ? 0 : 10;
      allow_cfg      = 1'b1;
      fence_weight   = 45;
      barrier_weight = 20;

      // Fence-heavy phase at full port rate, for the fence capacity record
      if (phase == heavy_phase) begin
        set_return(100, 1'b0);
        set_l1(40, 100, 1'b0, 0);
        make_pools(16, 8);
        idle_pct       = 0;
        withdraw_pct   = 0;
        allow_cfg      = 1'b0;
        fence_weight   = 150;
        barrier_weight = 50;
      end

      // Every other phase answers reads out of order, with bursts to a slice,
      // and keeps its sectors in two slices so that fills there pile up
      if ((phase + scatter_first) % 2 == 1) begin
        scatter_l1(spreads[urand(3)], 90, 1);
        crowd_slices[0] = SLICE_BITS'(urand(SLICES));
        crowd_slices[1] = SLICE_BITS'(urand(SLICES));
        foreach (sector_pool[i]) begin
          sector_pool[i] = slice_sector(crowd_slices[i % 2]);
        end
      end
      $display("INFO phase %0d: return %0d%%, L1 latency %0d spread %0d ready %0d%% gaps %0d%%, %0d sectors, %0d groups",
               phase, ret_ready_pct, u_l1.latency, u_l1.spread, u_l1.ready_pct, u_l1.gap_pct, sector_pool.size(),
               group_pool.size());

      cfg_write(CFG_CTRL, 32'(phase % 2));
      cfg_read(CFG_CTRL);
      phase_start   = edge_count;
      phase_accepts = longint'(model.accepted);
      for (int i = 0; i < PHASE_ACCESSES; i++) begin
        random_access();
        if (phase == bist_phase && i == PHASE_ACCESSES / 2) begin
          cfg_write(CFG_BIST, 32'h1);
          cfg_read(CFG_BIST);
        end
      end
      if (phase == heavy_phase) begin
        $display("INFO fence-heavy phase: %0d accesses in %0d cycles (%0.1f%%)",
                 longint'(model.accepted) - phase_accepts, edge_count - phase_start,
                 100.0 * real'(longint'(model.accepted) - phase_accepts) / real'(edge_count - phase_start));
      end
    end
    allow_cfg      = 1'b0;
    idle_pct       = 0;
    fence_weight   = 45;
    barrier_weight = 20;
    set_l1(9, 100, 1'b0, 0);
    set_return(100, 1'b0);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Dependent accesses back to back to one sector, in every order
  task automatic directed_pairs();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   first_mask;
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;
    int                     length;

    for (int disable_fwd = 0; disable_fwd < 2; disable_fwd++) begin
      cfg_write(CFG_CTRL, 32'(disable_fwd));
      for (int pattern = 0; pattern < 4 + 8 + 16; pattern++) begin
        length = pattern < 4 ? 2 : (pattern < 12 ? 3 : 4);
        for (int relation = 0; relation < 4; relation++) begin
          sector     = fresh_sector();
          first_mask = relation == 0 ? '1 : random_mask();
          group      = random_group();
          for (int step = 0; step < length; step++) begin
            case (relation)
              0:       mask = '1;
              1:       mask = step == 0 ? first_mask : subset_mask(first_mask);
              2:       mask = random_mask() | (first_mask & -first_mask);
              default: mask = 32'hFF << (8 * ((step + pattern) % 4));
            endcase
            if (((pattern - (pattern < 4 ? 0 : (pattern < 12 ? 4 : 12))) >> step) & 1) begin
              store(sector, mask, urand(2) == 0 ? group : random_group());
            end else begin
              load(sector, mask, urand(2) == 0 ? group : random_group());
            end
          end
          wait_idle();
        end
      end
    end
    cfg_write(CFG_CTRL, 32'h0);
  endtask

  // Store, fence, load to one sector while the fence is held long enough for
  // the store entry to be freed and reused
  task automatic directed_fence_reuse();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;

    set_l1(150, 100, 1'b0, 0);
    for (int variant = 0; variant < 8; variant++) begin
      sector = fresh_sector();
      mask   = random_mask();
      group  = random_group();
      load(fresh_sector(), random_mask(), group);
      store(sector, mask, group);
      fence(variant % 2 == 1, group);
      wait_cycles(variant / 2);
      load(sector, subset_mask(mask), group);
      wait_cycles(12 + 4 * variant);
      for (int i = 0; i < 6; i++) begin
        store(sector, random_mask(), group + 6'(1 + i % 2));
      end
      for (int i = 0; i < 3; i++) begin
        load(sector, random_mask(), group + 6'(i));
      end
      wait_idle();
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // The store's drain is accepted in each cycle around the load's forward
  task automatic directed_drain_sweep();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;

    set_l1(12, 100, 1'b0, 0);
    for (int release_at = 0; release_at < 22; release_at++) begin
      sector = fresh_sector();
      mask   = urand(2) == 0 ? '1 : random_mask();
      hold_l1(1'b1);
      store(sector, mask, random_group());
      fork
        begin
          wait_cycles(release_at);
          u_l1.hold_ready = 1'b0;
        end
        begin
          load(sector, subset_mask(mask), random_group());
          for (int i = 0; i < 4; i++) begin
            store(sector, random_mask(), random_group());
          end
          load(sector, random_mask(), random_group());
        end
      join
      wait_idle();
    end
  endtask

  // Alternating stores and forwarded loads to one sector must not starve
  // the store drains
  task automatic directed_hot_sector();
    logic [SECTOR_BITS-1:0] sector;
    longint unsigned        writes_before;
    longint                 first_store;
    longint                 first_write;
    bit                     write_seen;

    set_l1(10, 100, 1'b0, 0);
    sector        = fresh_sector();
    writes_before = model.write_count;
    write_seen    = 1'b0;
    first_write   = 0;
    fork
      begin
        while (model.write_count == writes_before) begin
          @(posedge core_clk);
        end
        first_write = edge_count;
        write_seen  = 1'b1;
      end
      begin
        store(sector, '1, random_group());
        first_store = edge_count;
        load(sector, random_mask(), random_group());
        for (int i = 1; i < HOT_PAIRS; i++) begin
          store(sector, urand(2) == 0 ? '1 : random_mask(), random_group());
          load(sector, random_mask(), random_group());
        end
      end
    join
    $display("INFO hot sector: first drain accepted %0d cycles after the first store", first_write - first_store);
    if (!write_seen || first_write - first_store > HOT_DRAIN_LIMIT) begin
      fail($sformatf("hot sector: first drain reached the L1 %0d cycles after the first store (limit %0d)",
                     first_write - first_store, HOT_DRAIN_LIMIT));
    end
    wait_idle();
  endtask

  // With the L1 stalled, a covered load must forward and return; with
  // FWD_DISABLE it must wait for the L1 and read it once
  task automatic directed_stalled_forward();
    logic [SECTOR_BITS-1:0] sector;
    logic [GROUP_BITS-1:0]  group;
    longint unsigned        loads_before;
    longint unsigned        reads_before;

    set_l1(12, 100, 1'b0, 0);
    for (int disable_fwd = 0; disable_fwd < 2; disable_fwd++) begin
      cfg_write(CFG_CTRL, 32'(disable_fwd));
      for (int trial = 0; trial < 4; trial++) begin
        wait_idle();
        sector       = fresh_sector();
        group        = random_group();
        loads_before = model.returned_loads;
        reads_before = model.read_count;
        hold_l1(1'b1);
        for (int i = 0; i < 4; i++) begin
          store(sector, '1, random_group());
        end
        load(sector, random_mask(), group);
        wait_cycles(60);
        if (disable_fwd == 0 && model.returned_loads != loads_before + 1) begin
          fail("a load covered by an undrained store did not return while the L1 was stalled");
        end
        if (disable_fwd == 1 && model.returned_loads != loads_before) begin
          fail("a load returned while the L1 was stalled although FWD_DISABLE was set");
        end
        hold_l1(1'b0);
        wait_idle();
        if (model.read_count - reads_before != longint'(disable_fwd)) begin
          fail($sformatf("load sent %0d L1 reads with FWD_DISABLE %0d, expected %0d",
                         model.read_count - reads_before, disable_fwd, disable_fwd));
        end
      end
    end
    cfg_write(CFG_CTRL, 32'h0);
  endtask

  // A drained store that is kept for a pending forward must not forward to
  // a later load
  task automatic directed_kept_store();
    logic [SECTOR_BITS-1:0] sector;

    set_return(40, 1'b1);
    set_l1(10, 100, 1'b0, 0);
    for (int first_gap = 0; first_gap < 6; first_gap++) begin
      for (int second_gap = 0; second_gap < 6; second_gap++) begin
        sector = fresh_sector();
        store(sector, '1, random_group());
        wait_cycles(first_gap);
        load(sector, 32'h0000_FFFF, random_group());
        store(sector, 32'hFFFF_0000, random_group());
        wait_cycles(second_gap);
        load(sector, 32'hFFFF_0000, random_group());
        load(sector, '1, random_group());
        wait_idle();
      end
    end
    set_return(100, 1'b0);
  endtask

  // Stores arriving back to back while an older drain waits at the L1
  task automatic directed_store_burst();
    logic [SECTOR_BITS-1:0] sector;

    set_l1(12, 100, 1'b0, 0);
    for (int variant = 0; variant < 6; variant++) begin
      sector = fresh_sector();
      hold_l1(1'b1);
      store(sector, '1, random_group());
      wait_cycles(8 + variant);
      for (int i = 0; i < 10; i++) begin
        store(sector, random_mask(), random_group());
        if (i % 3 == 2) begin
          load(sector, random_mask(), random_group());
        end
      end
      wait_cycles(3 * variant);
      hold_l1(1'b0);
      wait_idle();
    end
  endtask

  // A forwarded load of a group becomes ready around the cycle its missed
  // predecessor is granted, and must still return after it
  task automatic directed_overtake();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;

    set_l1(30, 100, 1'b0, 0);
    group = random_group();
    for (int offset = 0; offset < 28; offset++) begin
      load(fresh_sector(), random_mask(), group);
      wait_cycles(18 + offset);
      sector = fresh_sector();
      mask   = random_mask();
      store(sector, mask, group + 6'd1);
      load(sector, subset_mask(mask), group);
      load(sector, subset_mask(mask), group + 6'd2);
      load(sector, subset_mask(mask), group);
      wait_idle();
    end
  endtask

  // One group streaming forwarded and missed loads back to back
  task automatic directed_group_stream();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;

    set_l1(20, 100, 1'b0, 0);
    group = random_group();
    for (int i = 0; i < 150; i++) begin
      if (urand(2) == 0) begin
        sector = fresh_sector();
        mask   = random_mask();
        store(sector, mask, group);
        load(sector, subset_mask(mask), group);
      end else begin
        load(fresh_sector(), random_mask(), group);
      end
    end
    wait_idle();
  endtask

  // Configuration registers, CFG ordering and unused opcodes
  task automatic directed_cfg();
    logic [GROUP_BITS-1:0] group;

    cfg_read(CFG_ID);
    cfg_read(CFG_CTRL);
    cfg_read(CFG_BIST);
    cfg_write(CFG_ID, 32'h1234_5678);
    cfg_read(CFG_ID);
    cfg_write(CFG_CTRL, 32'hFFFF_FFFF);
    cfg_read(CFG_CTRL);
    cfg_write(CFG_CTRL, 32'hFFFF_FFFE);
    cfg_read(CFG_CTRL);
    cfg_write(CFG_BIST, 32'hFFFF_FFFE);
    cfg_read(CFG_BIST);
    for (int i = 0; i < 6; i++) begin
      cfg_write(6'(3 + urand(61)), 32'(xorshift(stimulus_state)));
      cfg_read(6'(3 + urand(61)));
    end
    cfg_read(CFG_CTRL);
    wait_idle();

    // CFG behind slow loads and undrained stores
    set_l1(60, 100, 1'b0, 0);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 6; j++) begin
        load(fresh_sector(), random_mask(), random_group());
        store(fresh_sector(), random_mask(), random_group());
      end
      if (i % 2 == 0) begin
        cfg_read(6'(urand(4)));
      end else begin
        cfg_write(CFG_CTRL, 32'(i / 2));
      end
      load(fresh_sector(), random_mask(), random_group());
    end
    cfg_write(CFG_CTRL, 32'h0);
    wait_idle();

    // Unused opcodes answer ERROR in group order
    group = random_group();
    for (int i = 0; i < 6; i++) begin
      load(fresh_sector(), random_mask(), group);
      issue(3'd6 + 3'(i % 2), sector_addr(fresh_sector()), random_mask(), random_word(), group);
      issue(3'd7 - 3'(i % 2), sector_addr(fresh_sector()), random_mask(), random_word(), group + 6'd1);
    end
    wait_idle();
    set_l1(12, 100, 1'b0, 0);
  endtask

  // Fences and barriers behind slow loads and stores of several groups
  task automatic directed_fences();
    logic [SECTOR_BITS-1:0] sector;
    logic [GROUP_BITS-1:0]  group;

    set_l1(80, 100, 1'b0, 0);
    for (int variant = 0; variant < 8; variant++) begin
      group  = random_group();
      sector = fresh_sector();
      load(fresh_sector(), random_mask(), group);
      load(fresh_sector(), random_mask(), group + 6'd1);
      store(sector, '1, group);
      store(fresh_sector(), random_mask(), group + 6'd1);
      if (variant % 4 == 3) begin
        hold_l1(1'b1);
      end
      fence(variant % 2 == 1, group);
      load(sector, random_mask(), group);
      store(sector, random_mask(), group);
      load(fresh_sector(), random_mask(), group);
      load(sector, random_mask(), group + 6'd1);
      fence(variant % 4 >= 2, group + 6'd1);
      store(sector, random_mask(), group + 6'd1);
      if (variant % 4 == 3) begin
        wait_cycles(40);
        hold_l1(1'b0);
      end
      wait_idle();
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // Group 0 holds a single item when the next access of the group is
  // appended, in each cycle around that item's grant. The item is a
  // forwarded load granted from the staging register or a missed load
  // granted from the return SRAM, and the appended access an ERROR or a
  // load.
  task automatic directed_group_zero();
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;

    set_l1(4, 100, 1'b0, 0);
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = 0; offset < GROUP_ZERO_OFFSETS; offset++) begin
        if (variant < 2) begin
          sector = fresh_sector();
          mask   = random_mask();
          store(sector, mask, 6'd1);
          load(sector, subset_mask(mask), 6'd0);
        end else begin
          load(fresh_sector(), random_mask(), 6'd0);
        end
        wait_cycles(offset);
        if (variant == 1) begin
          load(fresh_sector(), random_mask(), 6'd0);
        end else begin
          issue(3'd6 + 3'(urand(2)), sector_addr(fresh_sector()), random_mask(), random_word(), 6'd0);
        end
        load(fresh_sector(), random_mask(), 6'd0);
        wait_idle();
      end
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // A store and a fence or barrier behind it wait in one slice while loads
  // of other groups keep that slice's miss path busy. The fence must be
  // acknowledged while the stream still runs, because its acknowledgment
  // may not depend on other groups' traffic coming to an end.
  task automatic directed_miss_stream();
    logic [SLICE_BITS-1:0] slice;
    logic [GROUP_BITS-1:0] group;
    longint                start;

    set_l1(9, 100, 1'b0, 0);
    for (int trial = 0; trial < 2; trial++) begin
      slice = SLICE_BITS'(urand(SLICES));
      group = random_group();
      for (int i = 0; i < 8; i++) begin
        load(slice_sector(slice), random_mask(), group + 6'(1 + i % 4));
      end
      store(slice_sector(slice), random_mask(), group);
      start = edge_count;
      fence(trial == 1, group);
      for (int i = 0; i < MISS_STREAM_LOADS; i++) begin
        load(slice_sector(slice), random_mask(), group + 6'(1 + i % 4));
      end
      if (model.stores.size() != 0 || model.expected[group].size() != 0) begin
        fail($sformatf("store of group %0d in slice %0d undrained or its fence unacknowledged after %0d cycles of misses",
                       group, slice, edge_count - start));
      end
      wait_idle();
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // Waits at most limit cycles for every access to complete
  task automatic settle(int limit, string what);
    int waited;
    waited = 0;
    while ((!model.idle() || !u_l1.idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d returns and %0d stores outstanding after %0d cycles", what, model.pending_returns,
                     model.stores.size(), limit));
    end
    wait_idle();
  endtask

  // Next access accepted distance cycles after the one just taken
  task automatic wait_distance(int distance);
    if (distance > 1) begin
      wait_cycles(distance - 1);
    end
  endtask

  // A load or store of group g is compared in the cycle in which a fence of
  // g is released. The compare still sees the fence, so the release clear
  // must also reach the row written one cycle later, or the access waits on
  // a freed entry that the next load of the slice then takes.
  task automatic directed_release_race();
    logic [SLICE_BITS-1:0] slice;
    logic [GROUP_BITS-1:0] group;
    string                 access;

    set_l1(4, 100, 1'b0, 0);
    for (int with_store = 0; with_store < 2; with_store++) begin
      access = "load";
      if (with_store == 1) begin
        access = "store";
      end
      for (int distance = 1; distance <= RELEASE_DISTANCES; distance++) begin
        slice = SLICE_BITS'(urand(SLICES));
        group = random_group();
        fence(1'b0, group);
        wait_distance(distance);
        if (with_store == 1) begin
          store(slice_sector(slice), random_mask(), group);
          fence(1'b0, group);
        end else begin
          load(slice_sector(slice), random_mask(), group);
        end
        load(slice_sector(slice), random_mask(), group);
        settle(RACE_LIMIT, $sformatf("%s %0d cycles after a released fence of group %0d", access, distance, group));
      end
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // A missed load holds back an overlapping store while a disjoint store
  // behind it is free to drain first. Both writes must reach the L1.
  task automatic directed_disjoint_stores();
    logic [SECTOR_BITS-1:0] sector;
    word_t                  expected;

    set_l1(12, 100, 1'b0, 0);
    for (int hold = 0; hold < 4; hold++) begin
      sector = fresh_sector();
      hold_l1(1'b1);
      load(sector, 32'h1, random_group());
      store(sector, 32'h1, random_group());
      store(sector, 32'h2, random_group());
      wait_cycles(4 * hold);
      hold_l1(1'b0);
      settle(RACE_LIMIT, "disjoint stores behind a missed load");
      expected = model.read_word(sector);
      if (u_l1.peek(sector) !== expected) begin
        fail($sformatf("disjoint stores to sector %h: L1 holds %h, the reference holds %h", sector,
                       u_l1.peek(sector), expected));
      end
    end
  endtask

  // A store is compared in the cycle in which the forward copy of an older
  // overlapping load lands. The landing clears the load's column in that
  // cycle, so the store's registered row must drop the load too. Otherwise
  // the store keeps the bit after the load has returned and freed its entry.
  task automatic directed_landing_store();
    logic [SECTOR_BITS-1:0] sector;
    logic [GROUP_BITS-1:0]  group;
    longint                 stored;

    set_l1(4, 100, 1'b0, 0);
    for (int distance = 1; distance <= LANDING_DISTANCES; distance++) begin
      sector = fresh_sector();
      group  = random_group();
      store(sector, 32'h3, random_group());
      load(sector, 32'h1, random_group());
      wait_distance(distance);
      store(sector, 32'h1, group);
      stored = edge_count - 1;

      while (model.stores.size() != 0 && edge_count - stored < LANDING_DRAIN_LIMIT) begin
        @(posedge core_clk);
      end
      if (model.stores.size() != 0) begin
        fail($sformatf("store to sector %h accepted %0d cycles after a forwarded load is undrained after %0d cycles",
                       sector, distance, LANDING_DRAIN_LIMIT));
      end

      fence(1'b0, group);
      load(sector, 32'h1, group);
      settle(RACE_LIMIT, $sformatf("fence and load behind a store %0d cycles after a forwarded load", distance));
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // A load of group g compared right after a fence of g has the fence in the
  // row written one cycle later. Its empty flag must not be taken from the
  // row as it stood before that write, or the load is picked to miss while
  // the fence is open. The fence waits for a slow miss of its group.
  task automatic directed_fence_load();
    logic [SLICE_BITS-1:0]  slice;
    logic [SECTOR_BITS-1:0] sector;
    logic [GROUP_BITS-1:0]  group;
    longint                 fenced;
    longint                 loaded;
    longint                 ack_edge;
    longint                 read_edge;
    int                     gap;

    set_l1(FENCE_MISS_LATENCY, 100, 1'b0, 0);
    for (int variant = 0; variant < 6; variant++) begin
      gap    = variant % 3;
      slice  = SLICE_BITS'(urand(SLICES));
      group  = random_group();
      sector = slice_sector(variant < 3 ? slice : slice + 3'd1);
      load(slice_sector(slice), random_mask(), group);
      fence(1'b0, group);
      fenced = edge_count - 1;
      wait_distance(1 + gap);
      load(sector, random_mask(), group);
      loaded = edge_count - 1;
      if (loaded - fenced != 1 + gap) begin
        $display("INFO load taken %0d cycles after its fence, %0d intended", loaded - fenced, 1 + gap);
      end

      // First ACK of the group and first read of the sector on the ports
      ack_edge  = -1;
      read_edge = -1;
      fork
        for (int cycle = 0; cycle < RACE_LIMIT && ack_edge < 0; cycle++) begin
          @(posedge core_clk);
          if (ret_valid && ret_kind == RET_ACK && ret_group == group) begin
            ack_edge = edge_count;
          end
        end
        for (int cycle = 0; cycle < RACE_LIMIT && read_edge < 0; cycle++) begin
          @(posedge core_clk);
          if (l1_req_valid && !l1_req_write && l1_req_addr == sector) begin
            read_edge = edge_count;
          end
        end
      join

      if (ack_edge < 0 || read_edge < 0) begin
        fail($sformatf("load %0d cycles behind a fence of group %0d: ACK at edge %0d, L1 read at edge %0d",
                       1 + gap, group, ack_edge, read_edge));
      end else if (read_edge < ack_edge) begin
        fail($sformatf("load %0d cycles behind a fence of group %0d read the L1 at edge %0d, before the ACK at edge %0d",
                       1 + gap, group, read_edge, ack_edge));
      end
      settle(RACE_LIMIT, "load behind a fence");
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  task automatic run_directed();
    set_return(100, 1'b0);
    set_l1(12, 100, 1'b0, 0);
    directed_cfg();
    directed_pairs();
    directed_stalled_forward();
    directed_fence_reuse();
    directed_drain_sweep();
    directed_hot_sector();
    directed_kept_store();
    directed_store_burst();
    directed_overtake();
    directed_group_stream();
    directed_fences();
    directed_group_zero();
    directed_miss_stream();
    $display("INFO release, landing and fence races from edge %0d", edge_count);
    directed_release_race();
    directed_disjoint_stores();
    directed_landing_store();
    directed_fence_load();
  endtask

  // ==========================================================================
  // Run: barrier order against top items
  // ==========================================================================

  // Edges at which the first return other than a LOAD of one group and the
  // ACK of another transferred, or -1
  task automatic watch_returns(logic [GROUP_BITS-1:0] item_group, logic [GROUP_BITS-1:0] ack_group,
                               output longint item_edge, output longint ack_edge);
    item_edge = -1;
    ack_edge  = -1;
    for (int cycle = 0; cycle < BARRIER_LIMIT && (item_edge < 0 || ack_edge < 0); cycle++) begin
      @(posedge core_clk);
      if (ret_valid && ret_ready && ret_group == item_group && ret_kind != RET_LOAD && item_edge < 0) begin
        item_edge = edge_count;
      end
      if (ret_valid && ret_ready && ret_group == ack_group && ret_kind == RET_ACK && ack_edge < 0) begin
        ack_edge = edge_count;
      end
    end
  endtask

  task automatic offer_load(int index, logic [GROUP_BITS-1:0] group, int patience, output bit taken);
    logic [SECTOR_BITS-1:0] sector;
    logic [ADDR_BITS-1:0]   addr;
    word_t                  data;
    logic [TAG_BITS-1:0]    tag;

    sector = slice_sector(SLICE_BITS'(index % SLICES));
    addr   = sector_addr(sector);
    data   = random_word();
    tag    = random_tag();
    offer(OP_LOAD, addr, 32'h0000_00FF, data, group, tag, patience, taken);
  endtask

  task automatic offer_barrier(int patience, output bit taken);
    logic [ADDR_BITS-1:0] addr;
    word_t                data;
    logic [TAG_BITS-1:0]  tag;

    addr = sector_addr(fresh_sector());
    data = random_word();
    tag  = random_tag();
    offer(OP_BARRIER, addr, '0, data, BARRIER_GROUP, tag, patience, taken);
  endtask

  // A LOAD to the given slice and an unused opcode, both of a third group,
  // taken right behind a BARRIER. Returns the edge at which the second was
  // taken, or -1.
  task automatic offer_younger(int slice, output longint taken_edge);
    bit taken;

    taken_edge = -1;
    offer_load(slice, YOUNGER_GROUP, BARRIER_LIMIT, taken);
    if (taken) begin
      offer(3'd6 + 3'(urand(2)), sector_addr(fresh_sector()), random_mask(), random_word(), YOUNGER_GROUP,
            random_tag(), BARRIER_LIMIT, taken);
    end
    if (taken) begin
      taken_edge = edge_count - 1;
    end else begin
      fail($sformatf("request port closed for %0d cycles behind a BARRIER", BARRIER_LIMIT));
    end
  endtask

  // The younger accesses must pass the ingress register while the older item
  // is still held, or the case no longer covers the BARRIER's wait for it
  function automatic void check_younger(string held, longint younger_edge, longint item_edge, longint first);
    if (younger_edge >= 0 && item_edge >= 0 && item_edge <= younger_edge) begin
      fail($sformatf("younger accesses taken at edge %0d, only after the %s returned at edge %0d",
                     younger_edge - first, held, item_edge - first));
    end
  endfunction

  // Loads that miss, one per slice, the last of the held group, then an
  // unused opcode of that group and a BARRIER of another. The return port
  // takes one word in six from a phase of the pattern on. The ERROR waits
  // for the load ahead of it in its group, and the ACK must still follow it.
  // With younger set, accesses of a third group follow the BARRIER, so that
  // the ingress register no longer holds it while the ERROR waits.
  task automatic barrier_behind_error(int loads, int phase, bit younger, output bit late);
    logic [ADDR_BITS-1:0] addr;
    word_t                data;
    logic [TAG_BITS-1:0]  tag;
    longint               first;
    longint               item_edge;
    longint               ack_edge;
    longint               younger_edge;
    bit                   taken;

    ret_hold     = 1'b1;
    younger_edge = -1;
    @(negedge core_clk);
    fork
      watch_returns(HELD_GROUP, BARRIER_GROUP, item_edge, ack_edge);
      begin
        for (int i = 0; i < loads; i++) begin
          offer_load(i, i == loads - 1 ? HELD_GROUP : GROUP_BITS'(i), 0, taken);
          if (i == 0) begin
            first           = edge_count - 1;
            ret_ready_from  = first + READY_START + phase;
            ret_ready_every = READY_EVERY;
            ret_hold        = 1'b0;
          end
        end
        addr = sector_addr(fresh_sector());
        data = random_word();
        tag  = random_tag();
        offer(3'd6, addr, random_mask(), data, HELD_GROUP, tag, 0, taken);
        offer_barrier(0, taken);
        if (younger) begin
          offer_younger(loads % SLICES, younger_edge);
        end
      end
    join

    late = 1'b0;
    check_younger("ERROR", younger_edge, item_edge, first);
    if (item_edge < 0 || ack_edge < 0) begin
      fail($sformatf("%0d loads and an ERROR ahead of a BARRIER, phase %0d: ERROR at edge %0d, ACK at edge %0d of %0d",
                     loads, phase, item_edge - first, ack_edge - first, BARRIER_LIMIT));
    end else if (ack_edge < item_edge) begin
      late = 1'b1;
      fail($sformatf("%0d loads and an ERROR ahead of a BARRIER%s, phase %0d: ACK at edge %0d before the ERROR at edge %0d",
                     loads, younger ? " and younger accesses" : "", phase, ack_edge - first, item_edge - first));
    end
    ret_ready_every = 0;
    wait_idle();
  endtask

  // A CFG_READ is taken from a quiet queue and its return held at the port
  // while loads and a BARRIER of another group are taken behind it. The
  // pattern starts as far behind the BARRIER as in the case above, and
  // younger accesses of a third group can follow the BARRIER as there.
  task automatic barrier_behind_cfg(int loads, int phase, bit younger, output bit late);
    logic [5:0]           registers [4] = '{CFG_ID, CFG_CTRL, CFG_BIST, 6'd21};
    logic [ADDR_BITS-1:0] addr;
    word_t                data;
    logic [TAG_BITS-1:0]  tag;
    longint               first;
    longint               item_edge;
    longint               ack_edge;
    longint               younger_edge;
    bit                   taken;

    ret_hold     = 1'b1;
    younger_edge = -1;
    @(negedge core_clk);
    late = 1'b0;
    fork
      watch_returns(HELD_GROUP, BARRIER_GROUP, item_edge, ack_edge);
      begin
        addr = cfg_addr(registers[loads % 4]);
        data = random_word();
        tag  = random_tag();
        offer(OP_CFG_READ, addr, random_mask(), data, HELD_GROUP, tag, 0, taken);
        first = edge_count - 1;
        for (int i = 0; i < loads && taken; i++) begin
          offer_load(i, GROUP_BITS'(i), BARRIER_LIMIT, taken);
        end
        if (taken) begin
          offer_barrier(BARRIER_LIMIT, taken);
        end
        if (!taken) begin
          fail($sformatf("request port closed for %0d cycles while a CFG_READ return waited at the port",
                         BARRIER_LIMIT));
        end
        ret_ready_from  = edge_count - 1 + READY_AFTER_BARRIER + phase;
        ret_ready_every = READY_EVERY;
        if (taken && younger) begin
          offer_younger(loads % SLICES, younger_edge);
        end
        ret_hold = 1'b0;
      end
    join

    check_younger("CFG return", younger_edge, item_edge, first);

    if (item_edge < 0 || ack_edge < 0) begin
      fail($sformatf("CFG_READ, %0d loads and a BARRIER, phase %0d: CFG return at edge %0d, ACK at edge %0d of %0d",
                     loads, phase, item_edge - first, ack_edge - first, BARRIER_LIMIT));
    end else if (ack_edge < item_edge) begin
      late = 1'b1;
      fail($sformatf("CFG_READ, %0d loads and a BARRIER%s, phase %0d: ACK at edge %0d before the CFG return at edge %0d",
                     loads, younger ? " and younger accesses" : "", phase, ack_edge - first, item_edge - first));
    end
    ret_ready_every = 0;
    wait_idle();
  endtask

  task automatic run_barrier_order();
    int cases;
    int error_late;
    int cfg_late;
    bit late;

    set_return(100, 1'b0);
    set_l1(BARRIER_LATENCY, 100, 1'b0, 0);
    model.strict_fence = 1'b0;
    cases      = 0;
    error_late = 0;
    cfg_late   = 0;
    for (int younger = 0; younger < 2; younger++) begin
      for (int loads = BARRIER_MIN_LOADS; loads <= BARRIER_MAX_LOADS; loads++) begin
        for (int phase = 0; phase < READY_EVERY; phase++) begin
          barrier_behind_error(loads, phase, younger, late);
          error_late += late;
          barrier_behind_cfg(loads, phase, younger, late);
          cfg_late += late;
          cases++;
        end
      end
    end
    $display("INFO barrier order: ACK ahead of the ERROR in %0d of %0d cases, ahead of the CFG return in %0d of %0d",
             error_late, cases, cfg_late, cases);
    set_l1(12, 100, 1'b0, 0);
    set_return(100, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // BARRIER allocated around an older item's grant
  // --------------------------------------------------------------------------

  // Return edge of the first ERROR of a group, or -1
  task automatic watch_error(logic [GROUP_BITS-1:0] group, output longint error_edge);
    error_edge = -1;
    for (int cycle = 0; cycle < BARRIER_LIMIT && error_edge < 0; cycle++) begin
      @(posedge core_clk);
      if (ret_valid && ret_ready && ret_group == group && ret_kind == RET_ERROR) begin
        error_edge = edge_count;
      end
    end
  endtask

  // A missed load and an unused opcode of the held group, and a BARRIER
  // offered distance cycles after the load, with an unused opcode of its
  // own group right behind it. The ERROR is granted right after the load,
  // so the sweep of distances moves the BARRIER's allocation across the
  // ERROR's grant. The distance is -1 for no BARRIER. Returns the edge of
  // the ERROR's return and of the BARRIER's acceptance, from the load's.
  task automatic barrier_near_error(int distance, output longint error_edge, output longint barrier_edge);
    longint first;
    bit     taken;

    error_edge   = -1;
    barrier_edge = -1;
    fork
      watch_error(HELD_GROUP, error_edge);
      begin
        offer_load(urand(SLICES), HELD_GROUP, 0, taken);
        first = edge_count - 1;
        offer(3'd6 + 3'(urand(2)), sector_addr(fresh_sector()), random_mask(), random_word(), HELD_GROUP,
              random_tag(), 0, taken);
        if (distance >= 0) begin
          while (edge_count - first < distance) begin
            @(negedge core_clk);
          end
          request_free_time = $realtime;
          offer_barrier(0, taken);
          barrier_edge = edge_count - 1 - first;
          offer(3'd6 + 3'(urand(2)), sector_addr(fresh_sector()), random_mask(), random_word(), BARRIER_GROUP,
                random_tag(), 0, taken);
        end
      end
    join
    error_edge = error_edge < 0 ? -1 : error_edge - first;
    settle(BARRIER_LIMIT, $sformatf("BARRIER taken %0d cycles after a load, the ERROR behind it returned at %0d",
                                    barrier_edge, error_edge));
  endtask

  // A CFG_READ from a quiet queue, then a BARRIER offered distance cycles
  // after it and an unused opcode of the BARRIER's group
  task automatic barrier_near_cfg(int distance);
    longint first;
    bit     taken;

    offer(OP_CFG_READ, cfg_addr(6'(urand(4))), random_mask(), random_word(), HELD_GROUP, random_tag(), 0, taken);
    first = edge_count - 1;
    while (edge_count - first < distance) begin
      @(negedge core_clk);
    end
    request_free_time = $realtime;
    offer_barrier(0, taken);
    offer(3'd6 + 3'(urand(2)), sector_addr(fresh_sector()), random_mask(), random_word(), BARRIER_GROUP,
          random_tag(), 0, taken);
    settle(BARRIER_LIMIT, $sformatf("BARRIER offered %0d cycles after a CFG_READ", distance));
  endtask

  // The return port stays ready throughout
  task automatic run_barrier_grant();
    longint error_edge;
    longint barrier_edge;
    longint calibration;

    set_return(100, 1'b0);
    set_l1(BARRIER_LATENCY, 100, 1'b0, 0);
    barrier_near_error(-1, calibration, barrier_edge);
    $display("INFO barrier grant: ERROR behind a load returned %0d cycles after the load", calibration);
    for (int distance = calibration - GRANT_SWEEP_BEFORE; distance <= calibration + GRANT_SWEEP_AFTER; distance++) begin
      barrier_near_error(distance, error_edge, barrier_edge);
      if (error_edge != calibration) begin
        $display("INFO barrier grant: ERROR returned at %0d with the BARRIER taken at %0d", error_edge,
                 barrier_edge);
      end
    end
    for (int distance = 1; distance <= GRANT_SWEEP_CFG; distance++) begin
      barrier_near_cfg(distance);
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // ==========================================================================
  // Run: fill hold
  // ==========================================================================

  // Loads of one group miss to one slice, between loads of other groups to
  // the same slice, and the L1 keeps every fill back. The group's first
  // loads are answered first, so that its head is granted return SRAM
  // reads, and gap cycles later all other fills follow, one a cycle.
  task automatic fill_hold_burst(logic [SLICE_BITS-1:0] slice, int first_fills, int gap);
    logic [SECTOR_BITS-1:0] sectors [$];
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;
    longint unsigned        reads_before;

    group        = random_group();
    reads_before = u_l1.read_count;
    set_l1(EDGE_LIMIT, 100, 1'b0, 0);
    for (int i = 0; i < FILL_HOLD_LOADS; i++) begin
      sectors.push_back(slice_sector(slice));
      mask = random_mask();
      load(sectors[i], mask, group);
      sector = slice_sector(slice);
      mask   = random_mask();
      load(sector, mask, group + 6'(1 + i % 3));
    end
    wait_reads(reads_before + 2 * FILL_HOLD_LOADS - 1);

    for (int i = 0; i < first_fills; i++) begin
      u_l1.hurry(link_id[{1'b0, sectors[i]}]);
    end
    wait_cycles(gap);
    @(negedge core_clk);
    u_l1.hurry_all();
    settle(RACE_LIMIT, $sformatf("fill burst to slice %0d after %0d fills and %0d cycles", slice, first_fills, gap));
  endtask

  task automatic run_fill_hold();
    set_return(100, 1'b0);
    for (int first_fills = 1; first_fills <= FILL_HOLD_FIRST; first_fills++) begin
      for (int gap = 0; gap < FILL_HOLD_GAPS; gap++) begin
        fill_hold_burst(SLICE_BITS'(urand(SLICES)), first_fills, gap);
      end
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // ==========================================================================
  // Run: entry allocation
  // ==========================================================================
  function automatic void check_link_id(bit write, logic [SECTOR_BITS-1:0] sector, logic [SLICE_BITS-1:0] slice,
                                        int entry);
    if (!link_id.exists({write, sector})) begin
      fail($sformatf("no L1 %s seen for sector %h", write ? "write" : "read", sector));
    end else if (link_id[{write, sector}] !== {slice, ENTRY_BITS'(entry)}) begin
      fail($sformatf("L1 %s of sector %h carries id %h, expected slice %0d entry %0d (lowest free entry)",
                     write ? "write" : "read", sector, link_id[{write, sector}], slice, entry));
    end
  endfunction

  // With the L1 stalled nothing completes, so the stores of a round take
  // entries 0 upward. Loads forwarded from them follow. Every entry must be
  // free again shortly after the round has completed, or the next round's
  // ids move up. With waiters, slow loads are then offered to the full
  // slice, each needing one more freed entry. The first must take the entry
  // of the store whose drain the L1 accepted first, and the port must take
  // each one within the margin of the drain that freed an entry for every
  // waiter two places ahead of it, since the input register and the
  // ingress register each hold one access.
  task automatic entries_lowest_free(logic [SLICE_BITS-1:0] slice, int stores, int loads, int hold = 0,
                                     int waiters = 0);
    logic [SECTOR_BITS-1:0] sectors [$];
    logic [MASK_BITS-1:0]   masks [$];
    logic [SECTOR_BITS-1:0] waiter_sectors [$];
    longint                 waiter_edges [$];
    longint                 drain_edges [$];
    int                     pick;
    int                     first;

    hold_l1(1'b1);
    for (int i = 0; i < stores; i++) begin
      sectors.push_back(slice_sector(slice));
      masks.push_back(random_mask());
      store(sectors[i], masks[i], random_group());
    end
    for (int i = 0; i < loads; i++) begin
      pick = urand(stores);
      load(sectors[pick], subset_mask(masks[pick]), random_group());
    end
    if (waiters > 0) begin
      set_l1(EDGE_LIMIT, 100, 1'b0, 0);
    end
    fork
      begin
        wait_cycles(hold);
        hold_l1(1'b0);
      end
      for (int i = 0; i < waiters; i++) begin
        waiter_sectors.push_back(slice_sector(slice));
        load(waiter_sectors[i], random_mask(), random_group());
        waiter_edges.push_back(edge_count - 1);
      end
    join
    while (model.stores.size() != 0) begin
      @(posedge core_clk);
    end
    for (int i = 0; i < stores; i++) begin
      check_link_id(1'b1, sectors[i], slice, i);
    end

    // Waiters against the order of the drains
    if (waiters > 0) begin
      first = 0;
      for (int i = 0; i < stores; i++) begin
        drain_edges.push_back(link_edge[{1'b1, sectors[i]}]);
        if (drain_edges[i] < drain_edges[first]) begin
          first = i;
        end
      end
      drain_edges.sort();
      for (int i = 2; i < waiters; i++) begin
        if (waiter_edges[i] - drain_edges[i - 2] > FREE_MARGIN) begin
          fail($sformatf("load %0d behind a full slice %0d taken %0d cycles after drain %0d was accepted (limit %0d)",
                         i, slice, waiter_edges[i] - drain_edges[i - 2], i - 2, FREE_MARGIN));
          break;
        end
      end
      while (!link_id.exists({1'b0, waiter_sectors[0]})) begin
        @(posedge core_clk);
      end
      check_link_id(1'b0, waiter_sectors[0], slice, first);
      u_l1.hurry_all();
      set_l1(12, 100, 1'b0, 0);
    end
    wait_idle();
    wait_cycles(FREE_MARGIN);
  endtask

  // The slice is filled so that a store lands in its last entry, kept
  // undrained by a fence of its group. A partly covered load of another
  // group must wait for that store and read its bytes from the L1.
  task automatic entries_last_store(logic [SLICE_BITS-1:0] slice);
    logic [SECTOR_BITS-1:0] sector;
    logic [GROUP_BITS-1:0]  group;

    set_l1(FENCE_HOLD, 100, 1'b0, 0);
    group  = random_group();
    sector = slice_sector(slice);
    hold_l1(1'b1);

    // Entry 0, then entry 1 in every slice
    load(slice_sector(slice), random_mask(), group);
    fence(urand(2) == 0, group);

    for (int i = 2; i < ENTRIES - 1; i++) begin
      store(slice_sector(slice), random_mask(), group + 6'd1);
    end
    store(sector, 32'h0000_FFFF, group);
    hold_l1(1'b0);
    load(sector, 32'hFFFF_FFFF, group + 6'd1);
    wait_idle();
    check_link_id(1'b1, sector, slice, ENTRIES - 1);
    set_l1(12, 100, 1'b0, 0);
    wait_cycles(FREE_MARGIN);
  endtask

  // Waits until the L1 has accepted reads beyond the given count, so that a
  // latency set afterwards applies only to later reads
  task automatic wait_reads(longint unsigned count);
    while (u_l1.read_count <= count) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
  endtask

  // Single-byte loads, each covered by one undrained store, must take that
  // store's byte. The stores are kept undrained by a fence of their group
  // that waits for slow misses, and every byte of every entry that holds one
  // is probed in all slices at once. In the first window the stores take
  // entries 2 upward and the loads the entries above them. In the second,
  // short misses hold the low entries while the stores take the high ones,
  // and the loads follow once the misses have returned.
  task automatic entries_byte_overlap();
    logic [SECTOR_BITS-1:0] sectors [SLICES][$];
    logic [GROUP_BITS-1:0]  group;
    longint unsigned        reads_before;
    int                     low_stores;
    int                     stores;
    int                     probes;

    low_stores = (ENTRIES - 2) / 2;
    for (int window = 0; window < 2; window++) begin
      group  = random_group();
      stores = window == 0 ? low_stores : ENTRIES - 2 - low_stores;
      probes = SLICES * stores * MASK_BITS;

      // Entry 0 of every slice misses slowly, and the fence takes entry 1.
      // The miss is given three cycles for every two probes, half again the
      // measured rate of about one probe per cycle.
      set_l1(OVERLAP_SETUP + 3 * probes / 2, 100, 1'b0, 0);
      reads_before = u_l1.read_count;
      for (int slice = 0; slice < SLICES; slice++) begin
        load(slice_sector(SLICE_BITS'(slice)), random_mask(), group);
      end
      fence(urand(2) == 0, group);
      wait_reads(reads_before + SLICES - 1);

      if (window == 1) begin
        set_l1(FILLER_LATENCY, 100, 1'b0, 0);
        for (int i = 0; i < low_stores; i++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            load(slice_sector(SLICE_BITS'(slice)), random_mask(), group + 6'd1);
          end
        end
      end

      for (int i = 0; i < stores; i++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          sectors[slice].push_back(slice_sector(SLICE_BITS'(slice)));
          store(sectors[slice][i], '1, group);
        end
      end

      if (window == 1) begin
        wait_reads(reads_before + SLICES * (1 + low_stores) - 1);
      end
      reads_before = u_l1.read_count;
      for (int b = 0; b < MASK_BITS; b++) begin
        for (int i = 0; i < stores; i++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            load(sectors[slice][i], 32'h1 << b, group + 6'(2 + slice));
          end
        end
      end
      while (model.returned_loads != model.load_count) begin
        @(posedge core_clk);
      end
      if (u_l1.read_count != reads_before) begin
        fail($sformatf("%0d single-byte loads covered by undrained stores sent %0d L1 reads", probes,
                       u_l1.read_count - reads_before));
      end

      wait_idle();
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (sectors[slice][i]) begin
          check_link_id(1'b1, sectors[slice][i], SLICE_BITS'(slice), 2 + (window == 0 ? 0 : low_stores) + i);
        end
        sectors[slice].delete();
      end
      wait_cycles(FREE_MARGIN);
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // A store whose drain is accepted while forward reads from it still wait
  // must keep its entry until they have finished. Each trial puts the store
  // in the next entry, forwards several loads from it and then keeps the
  // store-data SRAM busy with a stream of store writes while it drains, so
  // that a store given its entry too early would overwrite the data first.
  // The entries below are held by loads behind a fence, one more for every
  // trial.
  task automatic entries_forward_reuse(logic [SLICE_BITS-1:0] slice, int loads, int stream);
    logic [SECTOR_BITS-1:0] sector;
    logic [GROUP_BITS-1:0]  group;
    longint unsigned        reads_before;
    longint unsigned        held;
    int                     trials;

    trials = ENTRIES - 2 - loads - stream;
    group  = random_group();
    set_l1(OVERLAP_SETUP + REUSE_TRIAL_CYCLES * trials, 100, 1'b0, 0);
    reads_before = u_l1.read_count;
    load(slice_sector(slice), random_mask(), group);
    fence(1'b0, group);
    wait_reads(reads_before);
    set_l1(4, 100, 1'b0, 0);

    // The slow miss and the loads behind the fence stay outstanding
    held = 1;

    for (int trial = 0; trial < trials; trial++) begin
      sector = slice_sector(slice);
      store(sector, '1, group + 6'd1);
      for (int i = 0; i < loads; i++) begin
        load(sector, random_mask(), group + 6'd2);
      end
      for (int i = 0; i < stream; i++) begin
        store(slice_sector(slice), random_mask(), group + 6'd3);
      end
      while (model.stores.size() != 0 || model.load_count - model.returned_loads != held) begin
        @(posedge core_clk);
      end
      wait_cycles(FREE_MARGIN);

      // The store's entry goes to a load held by the fence
      load(slice_sector(slice), random_mask(), group);
      held++;
    end
    u_l1.hurry_all();
    wait_idle();
    wait_cycles(FREE_MARGIN);
    set_l1(12, 100, 1'b0, 0);
  endtask

  // A load whose mask is disjoint from an undrained store of its sector must
  // not wait for it. The stores are kept undrained by a fence of their group
  // that waits for slow misses, in the low entries in the first window and
  // the high ones in the second, and each gets one load of the complement
  // mask, which must read the L1 and return while every store still waits.
  task automatic entries_disjoint_overlap();
    logic [SECTOR_BITS-1:0] sectors [SLICES][$];
    logic [MASK_BITS-1:0]   masks [SLICES][$];
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;
    longint unsigned        reads_before;
    int                     low_stores;
    int                     stores;
    int                     probes;

    low_stores = (ENTRIES - 2) / 2;
    for (int window = 0; window < 2; window++) begin
      group  = random_group();
      stores = window == 0 ? low_stores : ENTRIES - 2 - low_stores;
      probes = SLICES * stores;

      // Entry 0 of every slice misses slowly, and the fence takes entry 1
      set_l1(EDGE_LIMIT, 100, 1'b0, 0);
      reads_before = u_l1.read_count;
      for (int slice = 0; slice < SLICES; slice++) begin
        load(slice_sector(SLICE_BITS'(slice)), random_mask(), group);
      end
      fence(urand(2) == 0, group);
      wait_reads(reads_before + SLICES - 1);

      if (window == 1) begin
        for (int i = 0; i < low_stores; i++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            load(slice_sector(SLICE_BITS'(slice)), random_mask(), group + 6'd1);
          end
        end
        wait_reads(reads_before + SLICES * (1 + low_stores) - 1);
      end

      for (int i = 0; i < stores; i++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          mask = random_mask() & ~(32'h1 << urand(MASK_BITS));
          if (mask == '0) begin
            mask = 32'h1 << urand(MASK_BITS);
          end
          sectors[slice].push_back(slice_sector(SLICE_BITS'(slice)));
          masks[slice].push_back(mask);
          store(sectors[slice][i], mask, group);
        end
      end

      // The fillers of the second window leave the low entries to the loads
      set_l1(4, 100, 1'b0, 0);
      if (window == 1) begin
        for (int i = 0; i < low_stores; i++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            u_l1.hurry({SLICE_BITS'(slice), ENTRY_BITS'(2 + i)});
          end
        end
      end

      reads_before = u_l1.read_count;
      for (int i = 0; i < stores; i++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          load(sectors[slice][i], ~masks[slice][i], group + 6'(2 + slice));
        end
      end
      while (model.load_count - model.returned_loads != SLICES && model.stores.size() == probes) begin
        @(posedge core_clk);
      end
      if (model.stores.size() != probes) begin
        fail($sformatf("loads with masks disjoint from undrained stores waited for them: %0d of %0d stores drained first",
                       probes - model.stores.size(), probes));
      end
      if (u_l1.read_count - reads_before != probes) begin
        fail($sformatf("%0d loads disjoint from undrained stores sent %0d L1 reads", probes,
                       u_l1.read_count - reads_before));
      end

      u_l1.hurry_all();
      wait_idle();
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (sectors[slice][i]) begin
          check_link_id(1'b1, sectors[slice][i], SLICE_BITS'(slice), 2 + (window == 0 ? 0 : low_stores) + i);
        end
        sectors[slice].delete();
        masks[slice].delete();
      end
      wait_cycles(FREE_MARGIN);
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  logic [SECTOR_BITS-1:0] filler_sector [SLICES][ENTRIES];
  bit                     filler_held [ENTRIES];
  logic [GROUP_BITS-1:0]  filler_group [ENTRIES];

  // Slow misses of one group per entry number, one in every slice, in
  // ascending entries so that each takes the lowest free one. An entry to
  // be kept free below one to be filled is filled too and opened again.
  task automatic fill_entries(int below, bit keep_free [ENTRIES]);
    int top_fill;

    top_fill = -1;
    for (int entry = 0; entry < below; entry++) begin
      if (!filler_held[entry] && !keep_free[entry]) begin
        top_fill = entry;
      end
    end

    for (int entry = 0; entry <= top_fill; entry++) begin
      if (!filler_held[entry]) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          filler_sector[slice][entry] = slice_sector(SLICE_BITS'(slice));
          load(filler_sector[slice][entry], random_mask(), filler_group[entry]);
        end
        filler_held[entry] = 1'b1;
      end
    end

    // Reads on the link, from the expected entries
    for (int entry = 0; entry <= top_fill; entry++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        while (!link_id.exists({1'b0, filler_sector[slice][entry]})) begin
          @(posedge core_clk);
        end
        check_link_id(1'b0, filler_sector[slice][entry], SLICE_BITS'(slice), entry);
      end
    end
  endtask

  // The fillers of one entry number return at once and free that entry
  task automatic open_entry(int entry);
    for (int slice = 0; slice < SLICES; slice++) begin
      u_l1.hurry({SLICE_BITS'(slice), ENTRY_BITS'(entry)});
    end
    while (model.expected[filler_group[entry]].size() != 0) begin
      @(posedge core_clk);
    end
    filler_held[entry] = 1'b0;
  endtask

  // One trial puts a store of the probe group in entry first and one of
  // the complement group in entry second of every slice, then a fence of
  // each group in entries fence_low and fence_high. Fence slots below the
  // stores are freed only after the stores have taken their entries.
  task automatic fence_probe_trial(logic [GROUP_BITS-1:0] group, int first, bit first_is_group, int second,
                                   int fence_low, int fence_high);
    logic [SECTOR_BITS-1:0] probe_sector [SLICES][2];
    logic [GROUP_BITS-1:0]  store_group [2];
    int                     probe_entry [2];
    bit                     slots_above;
    bit                     keep_free [ENTRIES];

    store_group[0] = first_is_group ? group : ~group;
    store_group[1] = first_is_group ? ~group : group;
    probe_entry[0] = first;
    probe_entry[1] = second;
    slots_above    = fence_low > second;

    // Every entry below the highest one in use is held, except those taken
    // in this trial
    foreach (keep_free[entry]) begin
      keep_free[entry] = entry == first || entry == second || (slots_above && entry == fence_low);
    end
    fill_entries(slots_above ? fence_high : second, keep_free);
    foreach (keep_free[entry]) begin
      if (keep_free[entry] && filler_held[entry]) begin
        open_entry(entry);
      end
    end
    if (slots_above && filler_held[fence_high]) begin
      open_entry(fence_high);
    end
    wait_cycles(FREE_MARGIN);

    // Stores kept undrained by the stalled link
    hold_l1(1'b1);
    for (int i = 0; i < 2; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        probe_sector[slice][i] = slice_sector(SLICE_BITS'(slice));
        store(probe_sector[slice][i], random_mask(), store_group[i]);
      end
    end
    if (!slots_above) begin
      open_entry(fence_low);
      open_entry(fence_high);
      wait_cycles(FREE_MARGIN);
    end

    // Neither fence may be acknowledged while its stores wait
    fence(1'b0, group);
    fence(1'b0, ~group);
    wait_cycles(FENCE_PROBE_HOLD);
    if (model.expected[group].size() == 0 || model.expected[~group].size() == 0) begin
      fail($sformatf("fence of group %0d or %0d acknowledged while stores of its group in entries %0d and %0d were undrained",
                     group, ~group, first, second));
    end
    hold_l1(1'b0);
    while (model.stores.size() != 0 || model.expected[group].size() != 0 || model.expected[~group].size() != 0) begin
      @(posedge core_clk);
    end
    for (int i = 0; i < 2; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        check_link_id(1'b1, probe_sector[slice][i], SLICE_BITS'(slice), probe_entry[i]);
      end
    end
    wait_cycles(FREE_MARGIN);
  endtask

  // Every entry of every slice holds, in turn, the only store of a fence's
  // group older than the fence, once for a group and once for its
  // complement, so that each bit of every entry's group is compared both
  // ways. The other entries hold slow misses of other groups.
  task automatic entries_fence_probe();
    logic [GROUP_BITS-1:0] group;
    int                    count;

    group = random_group();
    count = 0;
    for (int candidate = 0; candidate < GROUPS && count < ENTRIES; candidate++) begin
      if (GROUP_BITS'(candidate) != group && GROUP_BITS'(candidate) != ~group) begin
        filler_group[count] = GROUP_BITS'(candidate);
        count++;
      end
    end
    foreach (filler_held[entry]) begin
      filler_held[entry] = 1'b0;
    end
    set_l1(EDGE_LIMIT, 100, 1'b0, 0);

    // Fences above the stores while there is room, below them at the top
    for (int entry = 0; entry + 3 < ENTRIES; entry++) begin
      fence_probe_trial(group, entry, 1'b1, entry + 1, entry + 2, entry + 3);
    end
    fence_probe_trial(group, ENTRIES - 3, 1'b1, ENTRIES - 2, 0, 1);
    fence_probe_trial(group, ENTRIES - 2, 1'b1, ENTRIES - 1, 0, 1);
    fence_probe_trial(group, 0, 1'b0, ENTRIES - 1, 1, 2);

    u_l1.hurry_all();
    wait_idle();
    wait_cycles(FREE_MARGIN);
    set_l1(12, 100, 1'b0, 0);
  endtask

  task automatic run_entries();
    set_return(100, 1'b0);
    set_l1(12, 100, 1'b0, 0);
    for (int slice = 0; slice < SLICES; slice++) begin
      entries_lowest_free(SLICE_BITS'(slice), 1, 0);
      entries_lowest_free(SLICE_BITS'(slice), 4, 2);
      entries_lowest_free(SLICE_BITS'(slice), 6, 3);
      entries_last_store(SLICE_BITS'(slice));
      entries_lowest_free(SLICE_BITS'(slice), ENTRIES, 0);
      entries_lowest_free(SLICE_BITS'(slice), 5, 4);
      entries_lowest_free(SLICE_BITS'(slice), ENTRIES, 0);
    end

    // Full rounds back to back, each stalled 8 cycles longer than the one
    // before, so that an entry freed late is met at varied distances
    for (int hold = 0; hold < 64; hold += 8) begin
      entries_lowest_free(3'd0, ENTRIES, 0, hold, ENTRIES);
    end
    entries_forward_reuse(3'd0, 6, 16);
    entries_forward_reuse(3'd0, 3, 12);
    entries_byte_overlap();
    entries_disjoint_overlap();
    entries_fence_probe();
  endtask

  // ==========================================================================
  // Runs: BIST
  // ==========================================================================
  task automatic run_bist();
    set_return(100, 1'b0);
    set_l1(20, 100, 1'b0, 0);
    cfg_read(CFG_BIST);
    cfg_read(CFG_ID);
    make_pools(6, 8);
    for (int i = 0; i < 150; i++) begin
      random_access();
    end
    cfg_write(CFG_BIST, 32'h1);
    cfg_read(CFG_BIST);
    cfg_write(CFG_BIST, 32'hFFFF_FFFE);
    cfg_read(CFG_BIST);
    for (int i = 0; i < 300; i++) begin
      random_access();
    end
    cfg_write(CFG_BIST, 32'hFFFF_FFFF);
    cfg_read(CFG_BIST);
    cfg_read(CFG_CTRL);
  endtask

  task automatic run_bist_fault();
    set_return(100, 1'b0);
    cfg_read(CFG_BIST);
    cfg_write(CFG_BIST, 32'h1);
    cfg_read(CFG_BIST);
    cfg_read(CFG_ID);
    cfg_write(CFG_BIST, 32'h1);
    cfg_read(CFG_BIST);
  endtask

  // ==========================================================================
  // Runs: reset
  // ==========================================================================
  function automatic real random_phase();
    return 0.1 + 0.8 * real'(urand(1001)) / 1000.0;
  endfunction

  // core_rst_n falls at the given fraction of a core_clk cycle and rises at
  // the same fraction after the given number of rising edges, so it is low
  // for exactly that many cycles
  task automatic reset_pin(int cycles, real phase);
    @(posedge core_clk);
    #(phase * core_period_ns);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(phase * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  // A reset edge placed within 20 ps of a core_clk rising edge is moved
  // past it, so that the bench and the design count the same edges
  task automatic clear_of_core_edge();
    realtime since;
    since = $realtime - core_rise_time;
    if (since < 0.02 || core_period_ns - since < 0.02) begin
      #0.04;
    end
  endtask

  task automatic default_traffic();
    idle_pct       = 0;
    withdraw_pct   = 0;
    allow_cfg      = 1'b0;
    fence_weight   = 45;
    barrier_weight = 20;
  endtask

  task automatic start_traffic();
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    fork
      background_traffic();
    join_none
  endtask

  // The access on the port is withdrawn at the next falling edge
  task automatic stop_traffic();
    traffic_stop = 1'b1;
    offer_abort  = 1'b1;
    @(negedge core_clk);
    req_valid = 1'b0;
    wait (traffic_done);
    offer_abort = 1'b0;
  endtask

  // Nothing accepted before a reset may reach the return or L1 port
  task automatic expect_quiet(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      if (ret_valid || l1_req_valid) begin
        fail($sformatf("ret_valid %b l1_req_valid %b %0d cycles after reset, with nothing offered since",
                       ret_valid, l1_req_valid, edge_count - rise_edge));
        break;
      end
    end
  endtask

  // After a reset every entry is free. With the L1 stalled, loads that miss
  // take entry 0 of every slice and then the entries of one slice in order,
  // and each is taken without waiting. Earlier accesses must have completed,
  // because a CFG access closes the port until its return is taken.
  task automatic probe_free_entries(logic [SLICE_BITS-1:0] full_slice);
    logic [SECTOR_BITS-1:0] sectors [$];
    logic [SLICE_BITS-1:0]  slices [$];
    int                     entries [$];
    bit                     taken;

    wait_idle();
    hold_l1(1'b1);
    for (int i = 0; i < SLICES + ENTRIES - 1; i++) begin
      slices.push_back(i < SLICES ? SLICE_BITS'(i) : full_slice);
      entries.push_back(i < SLICES ? 0 : i - SLICES + 1);
      sectors.push_back(slice_sector(slices[i]));
      offer(OP_LOAD, sector_addr(sectors[i]), random_mask(), random_word(), random_group(), random_tag(),
            PROBE_PATIENCE, taken);
      if (!taken) begin
        fail($sformatf("load for slice %0d entry %0d not taken within %0d cycles after reset", slices[i],
                       entries[i], PROBE_PATIENCE));
        void'(sectors.pop_back());
        break;
      end
    end
    hold_l1(1'b0);
    wait_idle();
    foreach (sectors[i]) begin
      check_link_id(1'b0, sectors[i], slices[i], entries[i]);
    end
    wait_cycles(FREE_MARGIN);
  endtask

  // Offers an access from this moment on, which must be the first taken
  // after the rise of core_rst_n and be taken within the ready limit
  task automatic offer_first(logic [2:0] op, logic [ADDR_BITS-1:0] addr, logic [MASK_BITS-1:0] mask, word_t data,
                             logic [GROUP_BITS-1:0] group);
    bit     taken;
    longint distance;

    request_free_time = $realtime;
    offer(op, addr, mask, data, group, random_tag(), 0, taken);
    distance = edge_count - 1 - rise_edge;
    if (accepts_since_rise != 1 || distance > READY_LIMIT) begin
      fail($sformatf("access offered from the rise of core_rst_n taken %0d cycles after it, as access %0d",
                     distance, accepts_since_rise));
    end
    $display("INFO op %0d offered at the rise taken %0d cycles after it", op, distance);
  endtask

  // --------------------------------------------------------------------------
  // Reset in mid-traffic
  // --------------------------------------------------------------------------

  // Odd rounds stop the driver at the fall and probe the empty queue at once.
  // Even rounds keep offering through the reset. Round 2 lands the reset in
  // a BIST run, round 3 on a stalled L1.
  task automatic run_reset_traffic();
    set_return(100, 1'b0);
    default_traffic();
    for (int round = 0; round < TRAFFIC_ROUNDS; round++) begin
      set_return(round == 1 ? 40 : (round == 2 ? 70 : 100), round == 1);
      set_l1(10 + urand(80), round == 3 ? 100 : 70 + urand(31), round == 1, urand(30));
      make_pools(3 + urand(6), 1 + urand(6));
      cfg_write(CFG_CTRL, 32'h1);
      if (round == 2) begin
        cfg_write(CFG_BIST, 32'h1);
      end

      start_traffic();
      wait_cycles(50 + urand(100));
      if (round == 3) begin
        hold_l1(1'b1);
        wait_cycles(20 + urand(40));
      end

      fork
        reset_pin(6 + urand(30), random_phase());
        begin
          wait (!core_rst_n);
          u_l1.hold_ready = 1'b0;
          if (round % 2 == 1) begin
            stop_traffic();
          end
        end
      join

      if (round % 2 == 1) begin
        expect_quiet(QUIET_CYCLES);
        cfg_read(CFG_CTRL);
        cfg_read(CFG_BIST);
        probe_free_entries(SLICE_BITS'(urand(SLICES)));
      end else begin
        wait_cycles(50 + urand(50));
        stop_traffic();
        wait_idle();
      end

      start_traffic();
      wait_cycles(60 + urand(60));
      stop_traffic();
      wait_idle();
    end
    set_l1(12, 100, 1'b0, 0);
    set_return(100, 1'b0);
    cfg_write(CFG_CTRL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Access in the first cycle after reset
  // --------------------------------------------------------------------------

  // Each case follows a short burst of traffic and a reset of a few cycles.
  // Cases 4 and 5 leave CTRL set or a BIST run going, case 8 an undrained
  // store and case 9 a waiting load, all of which the reset must clear.
  // Case 10 offers its access while the reset is still held.
  task automatic run_reset_first();
    int                     lengths [FIRST_CASES] = '{4, 5, 4, 6, 4, 7, 4, 5, 4, 4, 9};
    logic [SECTOR_BITS-1:0] sector;
    logic [MASK_BITS-1:0]   mask;
    logic [GROUP_BITS-1:0]  group;
    bit                     taken;

    set_return(100, 1'b0);
    default_traffic();
    for (int kind = 0; kind < FIRST_CASES; kind++) begin
      set_l1(8 + urand(40), 100, 1'b0, 0);
      make_pools(4, 4);
      start_traffic();
      wait_cycles(30 + urand(60));
      stop_traffic();

      sector = fresh_sector();
      mask   = random_mask();
      group  = random_group();
      case (kind)
        4:       cfg_write(CFG_CTRL, 32'h1);
        5:       cfg_write(CFG_BIST, 32'h1);
        8: begin
          hold_l1(1'b1);
          store(sector, mask, group);
        end
        9: begin
          hold_l1(1'b1);
          load(sector, mask, group);
        end
        default: ;
      endcase

      fork
        reset_pin(lengths[kind], random_phase());
        begin
          wait (!core_rst_n);
          u_l1.hold_ready = 1'b0;
          if (kind == 10) begin
            wait (reset_low_edges >= 6);
            @(negedge core_clk);
            request_free_time = $realtime;
            offer(OP_LOAD, sector_addr(sector), mask, random_word(), group, random_tag(), 0, taken);
            if (accepts_since_rise != 1 || edge_count - 1 - rise_edge > READY_LIMIT) begin
              fail($sformatf("load offered in reset taken %0d cycles after the rise, as access %0d",
                             edge_count - 1 - rise_edge, accepts_since_rise));
            end
          end
        end
      join

      case (kind)
        0:  offer_first(OP_LOAD, sector_addr(sector), mask, random_word(), group);
        1: begin
          offer_first(OP_STORE, sector_addr(sector), mask, random_word(), group);
          load(sector, subset_mask(mask), random_group());
        end
        2: begin
          offer_first(OP_FENCE, sector_addr(fresh_sector()), mask, random_word(), group);
          load(sector, mask, group);
        end
        3:  offer_first(OP_BARRIER, sector_addr(fresh_sector()), mask, random_word(), group);
        4:  offer_first(OP_CFG_READ, cfg_addr(CFG_CTRL), mask, random_word(), group);
        5:  offer_first(OP_CFG_READ, cfg_addr(CFG_BIST), mask, random_word(), group);
        6: begin
          offer_first(OP_CFG_WRITE, cfg_addr(CFG_CTRL), mask, {224'(xorshift(stimulus_state)), 32'h1}, group);
          cfg_read(CFG_CTRL);
          cfg_write(CFG_CTRL, 32'h0);
        end
        7:  offer_first(3'd6 + 3'(urand(2)), sector_addr(sector), mask, random_word(), group);
        8:  offer_first(OP_LOAD, sector_addr(sector), subset_mask(mask), random_word(), random_group());
        9:  offer_first(OP_STORE, sector_addr(sector), mask, random_word(), random_group());
        default: ;
      endcase
      settle(FIRST_SETTLE, $sformatf("first access after reset, case %0d", kind));
    end
    set_l1(12, 100, 1'b0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Shortest reset from a random state
  // --------------------------------------------------------------------------

  // Random traffic stops at a random cycle, with whatever is in flight, and
  // core_rst_n is then held for the shortest length
  task automatic run_reset_short();
    int bist_round;

    bist_round = urand(SHORT_ROUNDS);
    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      case (urand(4))
        0:       set_return(100, 1'b0);
        1:       set_return(75, 1'b0);
        2:       set_return(50, 1'b1);
        default: set_return(30, 1'b0);
      endcase
      case (urand(4))
        0:       set_l1(2 + urand(120), 100, 1'b0, 0);
        1:       set_l1(2 + urand(120), 70, 1'b0, 30);
        2:       set_l1(2 + urand(120), 50, 1'b1, 60);
        default: set_l1(2 + urand(40), 35, 1'b0, 10);
      endcase
      make_pools(2 + urand(7), urand(3) == 0 ? GROUPS : 1 + urand(4));
      idle_pct       = urand(2) == 0 ? 0 : urand(30);
      withdraw_pct   = urand(2) == 0 ? 0 : 10;
      allow_cfg      = 1'b1;
      fence_weight   = 45;
      barrier_weight = 20;
      if (round == bist_round) begin
        cfg_write(CFG_BIST, 32'h1);
      end

      start_traffic();
      wait_cycles(urand(round == bist_round ? 600 : 300));
      stop_traffic();
      reset_pin(RESET_MIN_CYCLES, random_phase());

      expect_quiet(QUIET_CYCLES);
      cfg_read(CFG_CTRL);
      cfg_read(CFG_BIST);
      probe_free_entries(SLICE_BITS'(urand(SLICES)));

      start_traffic();
      wait_cycles(60 + urand(60));
      stop_traffic();
      wait_idle();
    end
    default_traffic();
    set_l1(12, 100, 1'b0, 0);
    set_return(100, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Reset across texture transfers
  // --------------------------------------------------------------------------

  // Every fab_clk cycle is a cycle of three transfers at once (on tex_in, in
  // the first stage, on tex_out), so each step places the fall in another
  // eighth of the fab_clk cycle, from its rising edge on. The reset lasts
  // the shortest length, which puts the rise a third of a fab_clk cycle
  // further on, in another eighth.
  task automatic run_reset_texture();
    set_return(100, 1'b0);
    set_l1(12, 100, 1'b0, 0);
    default_traffic();
    make_pools(4, 4);
    for (int step = 0; step < TEXTURE_STEPS; step++) begin
      start_traffic();
      wait_cycles(30 + urand(60));

      @(posedge fab_clk);
      #(fab_period_ns * step / TEXTURE_STEPS);
      clear_of_core_edge();
      core_rst_n = 1'b0;
      fork
        begin
          #(RESET_MIN_CYCLES * core_period_ns);
          core_rst_n = 1'b1;
        end
        stop_traffic();
      join

      offer_first(OP_LOAD, sector_addr(pool_sector()), random_mask(), random_word(), pool_group());
      settle(FIRST_SETTLE, $sformatf("texture step %0d", step));
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift mode in mid-traffic
  // --------------------------------------------------------------------------

  // The ports go quiet for two cycles, both clocks slow to 100 MHz and the
  // chains shift random data. scan_en falls together with core_rst_n, so
  // that no functional edge sees the state that shift mode left.
  task automatic shift_and_reset(int cycles);
    real functional_period_ns;

    ret_hold        = 1'b1;
    u_l1.hold_ready = 1'b1;
    u_l1.hold_fills = 1'b1;
    do begin
      @(negedge core_clk);
      #(INPUT_HOLD_NS);
    end while (ret_ready || l1_req_ready || l1_rsp_valid);
    repeat (2) @(posedge core_clk);

    // A period is changed just after an edge, so that the clocks take it
    // from their next half cycle on
    #(INPUT_HOLD_NS);
    functional_period_ns = core_period_ns;
    core_period_ns       = SHIFT_PERIOD_NS;
    fab_period_ns        = SHIFT_PERIOD_NS;
    @(negedge core_clk);
    scan_en    = 1'b1;
    state_lost = 1'b1;
    $display("INFO shift mode from %0t for %0d cycles of %0.1f ns", $time, cycles, core_period_ns);
    for (int i = 0; i < cycles; i++) begin
      scan_in = TOP_SCAN_CHAINS'({xorshift(stimulus_state), xorshift(stimulus_state)});
      @(negedge core_clk);
    end

    // Functional mode behind the shortest reset
    scan_en    = 1'b0;
    scan_in    = '0;
    core_rst_n = 1'b0;
    #(INPUT_HOLD_NS);
    core_period_ns = functional_period_ns;
    fab_period_ns  = FAB_PERIOD_NS;
    repeat (RESET_MIN_CYCLES) @(posedge core_clk);
    #(core_period_ns / 2.0);
    core_rst_n      = 1'b1;
    ret_hold        = 1'b0;
    u_l1.hold_ready = 1'b0;
    u_l1.hold_fills = 1'b0;
  endtask

  // Traffic at the full port rate stops with accesses in flight, and the
  // queue must come out of the reset empty and then carry traffic with
  // random stalls
  task automatic run_shift_reset();
    for (int round = 0; round < SHIFT_ROUNDS; round++) begin
      set_return(100, 1'b0);
      set_l1(2 + urand(40), 100, 1'b0, 0);
      make_pools(2 + urand(7), urand(3) == 0 ? GROUPS : 1 + urand(4));
      idle_pct       = 0;
      withdraw_pct   = 0;
      allow_cfg      = 1'b1;
      fence_weight   = 45;
      barrier_weight = 20;

      start_traffic();
      wait_cycles(100 + urand(200));
      stop_traffic();
      $display("INFO shift round %0d from edge %0d, %0d returns and %0d stores outstanding", round, edge_count,
               model.pending_returns, model.stores.size());
      shift_and_reset(SHIFT_CYCLES);

      expect_quiet(QUIET_CYCLES);
      cfg_read(CFG_CTRL);
      cfg_read(CFG_BIST);
      probe_free_entries(SLICE_BITS'(urand(SLICES)));

      case (urand(3))
        0:       set_return(100, 1'b0);
        1:       set_return(75, 1'b0);
        default: set_return(50, 1'b1);
      endcase
      case (urand(3))
        0:       set_l1(2 + urand(120), 100, 1'b0, 0);
        1:       set_l1(2 + urand(120), 70, 1'b0, 30);
        default: set_l1(2 + urand(40), 50, 1'b1, 60);
      endcase
      idle_pct = urand(2) == 0 ? 0 : urand(30);
      start_traffic();
      wait_cycles(200 + urand(200));
      stop_traffic();
      wait_idle();
    end
    default_traffic();
    set_l1(12, 100, 1'b0, 0);
    set_return(100, 1'b0);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run();
    set_l1(4, 100, 1'b0, 0);
    u_l1.hold_ready = 1'b0;
    ret_hold        = 1'b0;
    ret_ready_pct   = 100;
    wait_idle();
    wait_cycles(64);

    model.final_check();
    foreach (model.memory[sector]) begin
      if (u_l1.peek(sector) !== model.memory[sector]) begin
        fail($sformatf("L1 sector %h holds %h, the reference holds %h", sector, u_l1.peek(sector),
                       model.memory[sector]));
        break;
      end
    end
    if (u_l1.fill_count + u_l1.dropped_count != u_l1.read_count) begin
      fail($sformatf("L1 saw %0d reads, gave %0d fills and dropped %0d in reset", u_l1.read_count,
                     u_l1.fill_count, u_l1.dropped_count));
    end

    $display("INFO %0d accesses accepted (%0d loads, %0d stores, %0d fences, %0d CFG), %0d returns (%0d ERROR)",
             model.accepted, model.load_count, model.store_count, model.fence_count, model.cfg_count,
             model.returned, model.error_returns);
    $display("INFO %0d L1 reads, %0d L1 writes, %0d texture beats, %0d core cycles",
             model.read_count, model.write_count, tex_beats, edge_count);
    $display("INFO fence checks: %0d acknowledgements, %0d L1 requests behind a fence of their group",
             model.ack_checks, model.fenced_requests);

    if (bench_errors + model.error_count + u_l1.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_errors + model.error_count + u_l1.error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  task automatic run_test(string name);
    $display("INFO test %s from edge %0d", name, edge_count);
    case (name)
      "forwarding":    run_forwarding();
      "latency":       run_latency();
      "miss":          run_miss();
      "group":         run_group();
      "random":        run_random();
      "directed":      run_directed();
      "bist":          run_bist();
      "bist_fault":    run_bist_fault();
      "reset_traffic": run_reset_traffic();
      "reset_first":   run_reset_first();
      "reset_short":   run_reset_short();
      "reset_texture": run_reset_texture();
      "entries":       run_entries();
      "barrier_order": run_barrier_order();
      "barrier_grant": run_barrier_grant();
      "fill_hold":     run_fill_hold();
      "shift_reset":   run_shift_reset();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int name_start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace = $test$plusargs("trace");

    stimulus_state = mix64(seed ^ 64'h5151_0000);
    ready_state    = mix64(seed ^ 64'h5151_1111);
    texture_state  = mix64(seed ^ 64'h5151_2222);
    if (stimulus_state == 0) stimulus_state = 1;
    if (ready_state == 0) ready_state = 1;
    if (texture_state == 0) texture_state = 1;

    model              = new(mix64(seed ^ 64'h5151_3333), $test$plusargs("sram_fault"));
    u_l1.memory_seed   = model.memory_seed;
    u_l1.random_state  = mix64(seed ^ 64'h5151_4444) | 64'h1;
    $display("INFO test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns);

    fork
      run_core_clock();
      run_fab_clock();
    join_none

    // Power-on reset
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(8);

    // A list of tests joined by commas runs in order
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    finish_run();
  end

endmodule
