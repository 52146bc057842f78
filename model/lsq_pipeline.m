-- =============================================================================
-- lsq_pipeline.m
-- Slice ordering pipeline, cycle by cycle
-- =============================================================================

-- =============================================================================
-- Sizes and switches
-- =============================================================================

const
  ENTRIES        : 3;
  GROUPS         : 2;
  BYTES          : 2;
  ACCESSES       : 4;
  MASKS          : 3;
  LOSS_LIMIT     : 4;
  DISPATCHES     : 14;     -- load and store by group and mask, then fence by group
  TOP_CHOICES    : 10;     -- none, then grant, fill or release of each entry

  FWD_DISABLE    : false;
  CLEAR_WINS     : false;  -- same-cycle column clears also apply to the new row
  SECTOR_ORDER   : false;  -- stores also wait for older undrained stores of the sector
  SECTOR_CHECK   : true;   -- writes to the sector reach the L1 in acceptance order
  DEP_CHECK      : true;   -- dependency bits point at allocated entries

-- =============================================================================
-- Types
-- =============================================================================

type
  entry_t  : 0 .. ENTRIES - 1;
  group_t  : 0 .. GROUPS - 1;
  byte_t   : 0 .. BYTES - 1;
  seq_t    : 0 .. ACCESSES;
  value_t  : 0 .. ACCESSES;
  count_t  : 0 .. ACCESSES;
  loss_t   : 0 .. LOSS_LIMIT;
  code_t   : 1 .. MASKS;
  slot_t   : 0 .. ENTRIES - 1;
  depth_t  : 0 .. ENTRIES;

  mask_t   : array [byte_t] of boolean;
  word_t   : array [byte_t] of value_t;
  row_t    : array [entry_t] of boolean;

  kind_t   : enum { LOAD, STORE, FENCE };

  state_t  : enum {
    L_SELECT, L_WAIT, L_FWD, L_FWD_READ, L_MISS, L_FILL, L_STAGED, L_READY, L_RETURN,
    S_WAIT, S_READ, S_REQ, S_DRAINED, S_ACKED,
    F_PEND, F_DONE
  };

  read_t   : enum { RD_NONE, RD_FWD, RD_DRAIN };
  phase_t  : enum { OFFER, GRANT, HOLD };

  -- seq, word and expect are checker state, not flops
  entry_r : record
    valid  : boolean;
    kind   : kind_t;
    mask   : mask_t;
    group  : group_t;
    state  : state_t;
    source : entry_t;
    reads  : count_t;
    age    : row_t;
    dep    : row_t;
    seq    : seq_t;
    word   : word_t;
    expect : word_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- slice tables
  entries    : array [entry_t] of entry_r;
  select     : record valid : boolean; entry : entry_t; match : row_t; covers : row_t; end;
  sram       : record kind : read_t; entry : entry_t; data : word_t; end;
  staging    : record valid : boolean; entry : entry_t; phase : phase_t; data : word_t; end;
  request    : record valid : boolean; entry : entry_t; end;
  losses     : loss_t;
  returning  : record valid : boolean; entry : entry_t; end;
  unreported : row_t;

  -- top and L1
  topfree    : row_t;
  queue      : record count : depth_t; items : array [slot_t] of entry_t; end;
  fills      : array [entry_t] of record valid : boolean; data : word_t; end;

  -- reference
  accepted   : count_t;
  reference  : word_t;
  memory     : word_t;
  written    : array [byte_t] of seq_t;
  lastwrite  : seq_t;
  finished   : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function decode(code : code_t; b : byte_t) : boolean;
begin
  return ((code >> b) & 1) = 1;
end;

function overlap(a : mask_t; b : mask_t) : boolean;
begin
  return exists i : byte_t do a[i] & b[i] endexists;
end;

function contains(outer : mask_t; inner : mask_t) : boolean;
begin
  return forall i : byte_t do inner[i] -> outer[i] endforall;
end;

function is_load(j : entry_t) : boolean;
begin
  return entries[j].valid & entries[j].kind = LOAD;
end;

function is_store(j : entry_t) : boolean;
begin
  return entries[j].valid & entries[j].kind = STORE;
end;

function is_fence(j : entry_t) : boolean;
begin
  return entries[j].valid & entries[j].kind = FENCE;
end;

function undrained(j : entry_t) : boolean;
begin
  return is_store(j) &
         (entries[j].state = S_WAIT | entries[j].state = S_READ | entries[j].state = S_REQ);
end;

-- a load that has neither sent its miss nor had its forward copy staged
function unserved(j : entry_t) : boolean;
begin
  return is_load(j) &
         (entries[j].state = L_SELECT | entries[j].state = L_WAIT |
          entries[j].state = L_FWD | entries[j].state = L_FWD_READ |
          entries[j].state = L_MISS);
end;

function row_empty(k : entry_t) : boolean;
begin
  return forall j : entry_t do !entries[k].dep[j] endforall;
end;

-- head of the group's return chain, items of this slice only
function is_head(k : entry_t) : boolean;
begin
  return entries[k].valid & entries[k].kind != STORE &
         !(exists j : entry_t do
             entries[j].valid & entries[j].kind != STORE & j != k &
             entries[j].group = entries[k].group & entries[j].seq < entries[k].seq &
             !(entries[j].kind = LOAD & entries[j].state = L_RETURN)
           endexists);
end;

function complete() : boolean;
begin
  return accepted = ACCESSES &
         (forall j : entry_t do !entries[j].valid & !unreported[j] endforall);
end;

-- =============================================================================
-- Entry ownership
-- =============================================================================

procedure check_owner(e : entry_t);
begin
  assert topfree[e] & !entries[e].valid & !unreported[e] "allocation into an entry that is not free";
  assert !(select.valid & select.entry = e) "entry reused under the select stage";
  assert !(sram.kind != RD_NONE & sram.entry = e) "entry reused under a store SRAM read";
  assert !(staging.valid & staging.entry = e) "entry reused under the staging register";
  assert !(request.valid & request.entry = e) "entry reused under the request register";
  assert !(returning.valid & returning.entry = e) "entry reused under a return read";
  assert !fills[e].valid "entry reused under a fill";
  assert !(exists i : slot_t do i < queue.count & queue.items[i] = e endexists)
    "entry reused under an L1 request";
  for j : entry_t do
    if entries[j].valid then
      assert !entries[j].dep[e] "entry reused under a dependency bit";
      assert !(entries[j].kind = LOAD & entries[j].state = L_FWD & entries[j].source = e)
        "entry reused under a forward read";
    endif;
  endfor;
end;

procedure free_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
  unreported[e] := true;
end;

-- =============================================================================
-- One core clock cycle
-- =============================================================================

ruleset dispatch : 0 .. DISPATCHES; ready : boolean; accept : boolean;
        top : 0 .. TOP_CHOICES - 1 do
  rule "cycle"
    -- inputs the top and the L1 may drive
    (dispatch > 0 ->
       (accepted < ACCESSES & exists j : entry_t do topfree[j] endexists)) &
    (accept -> queue.count > 0) &
    (ready -> request.valid) &
    (top > 0 & top <= ENTRIES ->
       (is_load(top - 1) & is_head(top - 1) &
        ((entries[top - 1].state = L_READY) |
         (entries[top - 1].state = L_STAGED & staging.valid &
          staging.entry = top - 1 & staging.phase = GRANT & !returning.valid)))) &
    (top > ENTRIES & top <= 2 * ENTRIES ->
       (fills[top - ENTRIES - 1].valid)) &
    (top > 2 * ENTRIES ->
       (is_fence(top - 2 * ENTRIES - 1) & is_head(top - 2 * ENTRIES - 1) &
        entries[top - 2 * ENTRIES - 1].state = F_DONE))
  ==>
  var
    -- dispatch
    kind        : kind_t;
    group       : group_t;
    mask        : mask_t;
    alloc       : boolean;
    k           : entry_t;
    new_age     : row_t;
    new_dep     : row_t;
    new_match   : row_t;
    new_cover   : row_t;
    expect      : word_t;
    found       : boolean;

    -- select
    forward     : boolean;
    youngest    : entry_t;

    -- top choices
    grant       : boolean;
    staged      : boolean;
    fill        : boolean;
    release     : boolean;
    target      : entry_t;

    -- store and return SRAM
    writeback   : boolean;
    leaves      : boolean;
    stage_free  : boolean;
    req_free    : boolean;
    fwd_cand    : boolean;
    fwd_entry   : entry_t;
    drain_cand  : boolean;
    drain_entry : entry_t;
    miss_cand   : boolean;
    miss_entry  : entry_t;
    read        : read_t;
    read_entry  : entry_t;
    handshake   : boolean;

    -- events of this edge
    cleared     : row_t;
    freed       : row_t;
    done        : row_t;
    head        : entry_t;
    report      : boolean;
  begin
    -- decode the top's choice
    grant   := top > 0 & top <= ENTRIES;
    fill    := top > ENTRIES & top <= 2 * ENTRIES;
    release := top > 2 * ENTRIES;
    if grant then
      target := top - 1;
      staged := entries[target].state = L_STAGED;
    elsif fill then
      target := top - ENTRIES - 1;
      staged := false;
    elsif release then
      target := top - 2 * ENTRIES - 1;
      staged := false;
    else
      staged := false;
    endif;

    for j : entry_t do
      cleared[j] := false;
      freed[j] := false;
      done[j]  := false;
    endfor;

    -- compare against every entry (cycle 4)
    alloc := dispatch > 0;
    if alloc then
      if dispatch <= 12 then
        kind  := (dispatch - 1) / 6 = 0 ? LOAD : STORE;
        group := ((dispatch - 1) % 6) / 3;
        for b : byte_t do
          mask[b] := decode(((dispatch - 1) % 3) + 1, b);
        endfor;
      else
        kind  := FENCE;
        group := dispatch - 13;
        for b : byte_t do
          mask[b] := false;
        endfor;
      endif;

      found := false;
      for j : entry_t do
        if !found & topfree[j] then
          k := j;
          found := true;
        endif;
      endfor;
      check_owner(k);

      for j : entry_t do
        new_age[j]   := entries[j].valid;
        new_match[j] := kind = LOAD & undrained(j) & overlap(mask, entries[j].mask);
        new_cover[j] := new_match[j] & contains(entries[j].mask, mask);
        if kind = FENCE then
          new_dep[j] := false;
        elsif is_fence(j) then
          new_dep[j] := entries[j].group = group;
        elsif kind = LOAD then
          new_dep[j] := new_match[j];
        else
          new_dep[j] := (unserved(j) & overlap(mask, entries[j].mask)) |
                        (undrained(j) & (SECTOR_ORDER | overlap(mask, entries[j].mask)));
        endif;
      endfor;
      for b : byte_t do
        expect[b] := (kind = LOAD & mask[b]) ? reference[b] : 0;
      endfor;
    endif;

    -- youngest older overlapping store (cycle 5)
    forward := false;
    if select.valid then
      for j : entry_t do
        if select.match[j] &
           (forall i : entry_t do (select.match[i] & i != j) -> entries[j].age[i] endforall) then
          youngest := j;
          forward := select.covers[j] & !FWD_DISABLE;
        endif;
      endfor;
    endif;

    -- staging register
    writeback := false;
    leaves := false;
    if staging.valid & staging.phase != OFFER then
      if grant & staged then
        leaves := true;
      elsif !(grant & !staged) & !fill then
        writeback := true;
        leaves := true;
      endif;
    endif;
    stage_free := (!staging.valid | leaves) & sram.kind != RD_FWD;

    -- request register
    handshake := ready;
    req_free := (!request.valid | handshake) & sram.kind != RD_DRAIN;

    -- store SRAM port: allocation write, forward read, drain read
    fwd_cand := false;
    drain_cand := false;
    miss_cand := false;
    for j : entry_t do
      if !fwd_cand & is_load(j) & entries[j].state = L_FWD then
        fwd_cand := true;
        fwd_entry := j;
      endif;
      if !drain_cand & is_store(j) & entries[j].state = S_WAIT & row_empty(j) then
        drain_cand := true;
        drain_entry := j;
      endif;
      if !miss_cand & is_load(j) & entries[j].state = L_WAIT & row_empty(j) then
        miss_cand := true;
        miss_entry := j;
      endif;
    endfor;
    fwd_cand := fwd_cand & stage_free;
    drain_cand := drain_cand & req_free;
    miss_cand := miss_cand & req_free;

    read := RD_NONE;
    if alloc & kind = STORE then
      read := RD_NONE;
    elsif fwd_cand & drain_cand then
      if losses = LOSS_LIMIT then
        read := RD_DRAIN;
        read_entry := drain_entry;
        losses := 0;
      else
        read := RD_FWD;
        read_entry := fwd_entry;
        losses := losses + 1;
      endif;
    elsif fwd_cand then
      read := RD_FWD;
      read_entry := fwd_entry;
    elsif drain_cand then
      read := RD_DRAIN;
      read_entry := drain_entry;
      losses := 0;
    endif;
    miss_cand := miss_cand & read != RD_DRAIN;

    -- fence done check
    for f : entry_t do
      if is_fence(f) & entries[f].state = F_PEND then
        done[f] := !(exists j : entry_t do
                       j != f & entries[j].valid & entries[f].age[j] &
                       entries[j].group = entries[f].group
                     endexists);
      endif;
    endfor;

    -- stores whose drain was accepted and whose forward reads are over
    for j : entry_t do
      if is_store(j) & entries[j].state = S_ACKED & entries[j].reads = 0 &
         !(select.valid & select.match[j]) then
        freed[j] := true;
      endif;
    endfor;

    -- =========================================================================
    -- Edge
    -- =========================================================================

    -- return register
    if returning.valid then
      assert entries[returning.entry].word = entries[returning.entry].expect
        "load returned wrong data";
      freed[returning.entry] := true;
      returning.valid := false;
      undefine returning.entry;
    endif;

    -- top grant, fill and release
    if grant then
      if staged then
        assert staging.data = entries[target].expect "load returned wrong data";
        freed[target] := true;
      else
        entries[target].state := L_RETURN;
        returning.valid := true;
        returning.entry := target;
      endif;
    elsif fill then
      assert is_load(target) & entries[target].state = L_FILL "fill for an entry that expects none";
      for b : byte_t do
        entries[target].word[b] := entries[target].mask[b] ? fills[target].data[b] : 0;
      endfor;
      entries[target].state := L_READY;
      undefine fills[target];
      fills[target].valid := false;
    elsif release then
      cleared[target] := true;
      freed[target] := true;
    endif;

    -- staging register
    if staging.valid then
      if leaves then
        if writeback then
          entries[staging.entry].word := staging.data;
          entries[staging.entry].state := L_READY;
        endif;
        undefine staging;
        staging.valid := false;
      elsif staging.phase = OFFER then
        staging.phase := GRANT;
      else
        staging.phase := HOLD;
      endif;
    endif;

    -- read data of the previous cycle
    if sram.kind = RD_FWD then
      assert !staging.valid "forward copy into a busy staging register";
      staging.valid := true;
      staging.entry := sram.entry;
      staging.phase := OFFER;
      staging.data  := sram.data;
      entries[sram.entry].state := L_STAGED;
      cleared[sram.entry] := true;
    endif;

    -- L1 acceptance of the oldest request
    if accept then
      head := queue.items[0];
      assert !(exists f : entry_t do
                 is_fence(f) & entries[f].group = entries[head].group &
                 entries[f].seq < entries[head].seq
               endexists) "L1 request ahead of an older fence of its group";
      if entries[head].kind = STORE then
        assert entries[head].state = S_DRAINED "drain acceptance for an entry that expects none";
        if SECTOR_CHECK then
          assert lastwrite < entries[head].seq "writes to a sector out of acceptance order";
        endif;
        lastwrite := entries[head].seq;
        for b : byte_t do
          if entries[head].mask[b] then
            assert written[b] < entries[head].seq "writes to a byte out of acceptance order";
            written[b] := entries[head].seq;
            memory[b] := entries[head].word[b];
          endif;
        endfor;
        entries[head].state := S_ACKED;
      else
        assert !fills[head].valid "second fill in flight";
        fills[head].valid := true;
        fills[head].data := memory;
      endif;
      for i : slot_t do
        if i + 1 < queue.count then
          queue.items[i] := queue.items[i + 1];
        endif;
      endfor;
      queue.count := queue.count - 1;
      undefine queue.items[queue.count];
    endif;

    -- request register to the top
    if request.valid & handshake then
      queue.items[queue.count] := request.entry;
      queue.count := queue.count + 1;
      if entries[request.entry].kind = LOAD then
        entries[request.entry].state := L_FILL;
      else
        entries[request.entry].state := S_DRAINED;
      endif;
      cleared[request.entry] := true;
      undefine request;
      request.valid := false;
    endif;
    if sram.kind = RD_DRAIN then
      request.valid := true;
      request.entry := sram.entry;
      entries[sram.entry].state := S_REQ;
    endif;
    if miss_cand then
      request.valid := true;
      request.entry := miss_entry;
      entries[miss_entry].state := L_MISS;
    endif;

    -- store SRAM read of this cycle
    if read = RD_FWD then
      sram.kind  := RD_FWD;
      sram.entry := read_entry;
      for b : byte_t do
        sram.data[b] := entries[read_entry].mask[b] ?
                        entries[entries[read_entry].source].word[b] : 0;
      endfor;
      entries[read_entry].state := L_FWD_READ;
      entries[entries[read_entry].source].reads :=
        entries[entries[read_entry].source].reads - 1;
    elsif read = RD_DRAIN then
      sram.kind  := RD_DRAIN;
      sram.entry := read_entry;
      undefine sram.data;
      entries[read_entry].state := S_READ;
    else
      undefine sram;
      sram.kind := RD_NONE;
    endif;

    -- select result
    if select.valid then
      if forward then
        entries[select.entry].state  := L_FWD;
        entries[select.entry].source := youngest;
        entries[youngest].reads := entries[youngest].reads + 1;
      else
        entries[select.entry].state := L_WAIT;
      endif;
      undefine select;
      select.valid := false;
    endif;

    -- fence done pulses
    for f : entry_t do
      if done[f] then
        entries[f].state := F_DONE;
      endif;
    endfor;

    -- free port: one report per cycle
    report := false;
    for j : entry_t do
      if !report & unreported[j] then
        unreported[j] := false;
        topfree[j] := true;
        report := true;
      endif;
    endfor;

    -- frees of this edge
    for j : entry_t do
      if freed[j] then
        cleared[j] := true;
        free_entry(j);
      endif;
    endfor;

    -- column clears
    for i : entry_t do
      if entries[i].valid then
        for j : entry_t do
          if cleared[j] then
            entries[i].dep[j] := false;
          endif;
        endfor;
      endif;
    endfor;

    -- allocation write; the new row is written after the clears of this edge
    if alloc then
      topfree[k] := false;
      accepted := accepted + 1;
      entries[k].valid := true;
      entries[k].kind  := kind;
      entries[k].group := group;
      entries[k].seq   := accepted;
      entries[k].reads := 0;
      for j : entry_t do
        entries[k].age[j] := new_age[j];
        entries[k].dep[j] := new_dep[j] & !(CLEAR_WINS & cleared[j]);
        if entries[j].valid & j != k then
          entries[j].age[k] := false;
        endif;
      endfor;
      if kind = FENCE then
        entries[k].state := F_PEND;
      else
        entries[k].mask := mask;
        if kind = STORE then
          entries[k].state := S_WAIT;
          for b : byte_t do
            entries[k].word[b] := mask[b] ? accepted : 0;
            if mask[b] then
              reference[b] := accepted;
            endif;
          endfor;
        else
          entries[k].state  := L_SELECT;
          entries[k].expect := expect;
          select.valid := true;
          select.entry := k;
          select.match := new_match;
          select.covers := new_cover;
        endif;
      endif;
    endif;
  endrule;
endruleset;

-- =============================================================================
-- End of program
-- =============================================================================

-- The clock can always tick, so a hang shows as a state that every input leaves
-- unchanged. This rule alternates once the program has completed, so that only a
-- hang is reported as a deadlock.
rule "idle after the program"
  complete()
==>
begin
  finished := !finished;
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate
begin
  for j : entry_t do
    undefine entries[j];
    entries[j].valid := false;
    unreported[j] := false;
    topfree[j] := true;
    undefine fills[j];
    fills[j].valid := false;
  endfor;
  undefine select;
  select.valid := false;
  undefine sram;
  sram.kind := RD_NONE;
  undefine staging;
  staging.valid := false;
  undefine request;
  request.valid := false;
  undefine returning;
  returning.valid := false;
  undefine queue;
  queue.count := 0;
  losses := 0;
  accepted := 0;
  lastwrite := 0;
  finished := false;
  for b : byte_t do
    reference[b] := 0;
    memory[b] := 0;
    written[b] := 0;
  endfor;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "final memory equals the reference"
  complete() -> memory = reference;

invariant "dependency bits point at allocated entries"
  DEP_CHECK -> forall i : entry_t do
    entries[i].valid ->
      forall j : entry_t do entries[i].dep[j] -> entries[j].valid endforall
  endforall;

invariant "forward source is an allocated store"
  forall i : entry_t do
    (is_load(i) & entries[i].state = L_FWD) -> is_store(entries[i].source)
  endforall;
