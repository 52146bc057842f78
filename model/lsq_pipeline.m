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
  EMPTY_HOLD     : 2;      -- cycles after allocation with the row's empty flag low

  FWD_DISABLE    : false;
  ALLOC_CLEAR    : true;   -- clears of the compare cycle mask the registered row
  CLEAR_WINS     : true;   -- clears of the write cycle mask the written row
  SECTOR_ORDER   : false;  -- stores also wait for older undrained stores of the sector
  SECTOR_CHECK   : false;  -- writes to the sector reach the L1 in acceptance order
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

  -- the RTL state codes, by kind
  state_t  : enum {
    L_NEW, L_WAIT, L_REQ, L_SENT, L_FWD, L_FNEXT, L_STAGE, L_READY,
    S_WAIT, S_REQ, S_SENT, S_READY,
    F_WAIT, F_READY
  };

  phase_t  : enum { OFFER, GRANT, HOLD };

  handle_r : record
    valid : boolean;
    entry : entry_t;
  end;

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
  -- entry array and matrices
  entries    : array [entry_t] of entry_r;
  written    : record valid : boolean; entry : entry_t; row : row_t; end;
  settling   : handle_r;

  -- select stage
  select     : record valid : boolean; entry : entry_t; match : row_t; covers : row_t; end;

  -- forward path
  backlog    : handle_r;
  forward    : handle_r;
  landing    : handle_r;
  staging    : record valid : boolean; entry : entry_t; phase : phase_t; data : word_t; end;
  returning  : handle_r;

  -- miss and drain path
  miss       : handle_r;
  drain      : handle_r;
  draining   : handle_r;
  drain_turn : boolean;
  losses     : loss_t;
  request    : handle_r;

  -- fence check, every pending fence each cycle
  picked     : row_t;
  checked    : row_t;
  older      : array [entry_t] of row_t;

  -- registered top inputs and the free port
  dack       : handle_r;
  released   : handle_r;
  unreported : row_t;

  -- top and L1
  topfree    : row_t;
  queue      : record count : depth_t; items : array [slot_t] of entry_t; end;
  fills      : array [entry_t] of record valid : boolean; data : word_t; end;

  -- reference
  accepted   : count_t;
  groups     : 0 .. GROUPS;
  byte_used  : boolean;
  reference  : word_t;
  memory     : word_t;
  lastbyte   : array [byte_t] of seq_t;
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

function holds(h : handle_r; e : entry_t) : boolean;
begin
  return h.valid & h.entry = e;
end;

function undrained(j : entry_t) : boolean;
begin
  return is_store(j) & (entries[j].state = S_WAIT | entries[j].state = S_REQ);
end;

-- a load that has neither sent its miss nor landed its forward copy
function load_pending(j : entry_t) : boolean;
begin
  return is_load(j) &
         (entries[j].state = L_NEW | entries[j].state = L_WAIT |
          entries[j].state = L_REQ | entries[j].state = L_FWD |
          entries[j].state = L_FNEXT);
end;

-- The empty flag is a register that stays low while the row waits for its
-- write and, with EMPTY_HOLD at 2, in the cycle after the write too. A freed
-- row is left empty, so a shorter hold reads an empty stale row.
function row_empty(k : entry_t) : boolean;
begin
  if written.valid & written.entry = k then
    return false;
  elsif holds(settling, k) then
    return EMPTY_HOLD < 2;
  else
    return forall j : entry_t do !entries[k].dep[j] endforall;
  endif;
end;

function miss_ready(j : entry_t) : boolean;
begin
  return is_load(j) & entries[j].state = L_WAIT & row_empty(j);
end;

function drain_ready(j : entry_t) : boolean;
begin
  return is_store(j) & entries[j].state = S_WAIT & row_empty(j);
end;

-- head of the group's return chain, items of this slice only
function is_head(k : entry_t) : boolean;
begin
  return entries[k].valid & entries[k].kind != STORE &
         !(exists j : entry_t do
             entries[j].valid & entries[j].kind != STORE & j != k &
             entries[j].group = entries[k].group & entries[j].seq < entries[k].seq
           endexists);
end;

-- A group has one head, so the top's choice is a group and the head's kind
-- decides between a grant and a release.
function head_ready(k : entry_t; filling : boolean) : boolean;
begin
  if entries[k].kind = LOAD then
    return (entries[k].state = L_READY & !filling) |
           (entries[k].state = L_STAGE & staging.valid & staging.entry = k &
            staging.phase = GRANT & !returning.valid);
  else
    return entries[k].kind = FENCE & entries[k].state = F_READY;
  endif;
end;

function group_ready(g : group_t; filling : boolean) : boolean;
begin
  return exists k : entry_t do
           entries[k].valid & entries[k].group = g & head_ready(k, filling) & is_head(k)
         endexists;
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
  assert !(written.valid & written.entry = e) & !holds(settling, e) "entry reused under its row write";
  assert !(select.valid & select.entry = e) "entry reused under the select stage";
  assert !holds(backlog, e) & !holds(forward, e) & !holds(landing, e)
    "entry reused under a forward read";
  assert !(staging.valid & staging.entry = e) "entry reused under the staging register";
  assert !holds(returning, e) "entry reused under a return read";
  assert !holds(miss, e) & !holds(drain, e) & !holds(draining, e) & !holds(request, e)
    "entry reused under a miss or drain";
  assert !holds(dack, e) & !holds(released, e) "entry reused under a top input";
  assert !picked[e] & !checked[e] "entry reused under a fence check";
  assert !fills[e].valid "entry reused under a fill";
  assert !(exists i : slot_t do i < queue.count & queue.items[i] = e endexists)
    "entry reused under an L1 request";
  for j : entry_t do
    if entries[j].valid then
      assert !entries[j].dep[e] "entry reused under a dependency bit";
      assert !(entries[j].kind = LOAD &
               (entries[j].state = L_FWD | entries[j].state = L_FNEXT) &
               entries[j].source = e) "entry reused under a forward read";
    endif;
  endfor;
end;

procedure free_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
  for j : entry_t do
    entries[e].dep[j] := false;
  endfor;
  unreported[e] := true;
end;

-- =============================================================================
-- One core clock cycle
-- =============================================================================

ruleset dispatch : 0 .. DISPATCHES; ready : boolean; accept : boolean;
        top : 0 .. GROUPS; fill : 0 .. ENTRIES do
  rule "cycle"
    -- inputs the top and the L1 may drive
    (dispatch > 0 ->
       (accepted < ACCESSES & exists j : entry_t do topfree[j] endexists &
        (dispatch <= 12 -> (((dispatch - 1) % 6) / 3 <= groups &
                            (byte_used | ((dispatch - 1) % 3) != 1))) &
        (dispatch > 12 -> dispatch - 13 <= groups))) &
    (accept -> queue.count > 0) &
    (ready -> request.valid) &
    (fill > 0 -> fills[fill - 1].valid) &
    (top > 0 -> group_ready(top - 1, fill > 0))
  ==>
  var
    -- compare and allocate
    kind        : kind_t;
    group       : group_t;
    mask        : mask_t;
    alloc       : boolean;
    k           : entry_t;
    found       : boolean;
    new_age     : row_t;
    new_row     : row_t;
    new_match   : row_t;
    new_cover   : row_t;
    expect      : word_t;

    -- select
    resolve     : boolean;
    youngest    : entry_t;
    protect     : row_t;

    -- top inputs
    grant       : boolean;
    staged      : boolean;
    release     : boolean;
    target      : entry_t;

    -- forward path
    staged_grant : boolean;
    grant_read  : boolean;
    writeback   : boolean;
    stage_leave : boolean;
    backlog_go  : boolean;
    direct      : boolean;
    backlog_pick : handle_r;
    fwd_try     : boolean;
    fwd_issue   : boolean;

    -- miss and drain path
    fire        : boolean;
    can_load    : boolean;
    miss_go     : boolean;
    drain_try   : boolean;
    drain_first : boolean;
    drain_go    : boolean;
    miss_pick   : handle_r;
    drain_pick  : handle_r;

    -- events of this edge
    cleared     : row_t;
    freed       : row_t;
    done        : row_t;
    head        : entry_t;
    report      : boolean;
  begin
    -- =========================================================================
    -- Inputs
    -- =========================================================================

    grant   := false;
    release := false;
    staged  := false;
    if top > 0 then
      for j : entry_t do
        if entries[j].valid & entries[j].group = top - 1 & head_ready(j, fill > 0) & is_head(j) then
          target := j;
        endif;
      endfor;
      grant   := entries[target].kind = LOAD;
      release := !grant;
      staged  := grant & entries[target].state = L_STAGE;
    endif;
    staged_grant := grant & staged;
    grant_read   := grant & !staged;
    fire := request.valid & ready;

    -- column clears of this cycle
    for j : entry_t do
      cleared[j] := (fire & request.entry = j) |
                    (landing.valid & landing.entry = j) |
                    (released.valid & released.entry = j);
      freed[j] := false;
      done[j]  := false;
    endfor;

    -- =========================================================================
    -- Compare against every entry (cycle 4)
    -- =========================================================================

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

      -- The RTL registers the row in two halves. Only their AND is ever used, so
      -- the model keeps the AND, masked with the clears of this cycle.
      for j : entry_t do
        new_age[j]   := entries[j].valid;
        new_match[j] := kind = LOAD & undrained(j) & overlap(mask, entries[j].mask);
        new_cover[j] := new_match[j] & contains(entries[j].mask, mask);
        if kind = FENCE then
          new_row[j] := false;
        elsif is_fence(j) then
          new_row[j] := entries[j].group = group;
        elsif kind = LOAD then
          new_row[j] := new_match[j];
        else
          new_row[j] := (load_pending(j) & overlap(mask, entries[j].mask)) |
                        (undrained(j) & (SECTOR_ORDER | overlap(mask, entries[j].mask)));
        endif;
        new_row[j] := new_row[j] & !(ALLOC_CLEAR & cleared[j]);
      endfor;
      for b : byte_t do
        expect[b] := (kind = LOAD & mask[b]) ? reference[b] : 0;
      endfor;
    endif;

    -- =========================================================================
    -- Youngest older overlapping store (cycle 5)
    -- =========================================================================

    resolve := false;
    for j : entry_t do
      protect[j] := select.valid & select.match[j];
    endfor;
    if select.valid then
      for j : entry_t do
        if select.match[j] &
           (forall i : entry_t do (select.match[i] & i != j) -> entries[j].age[i] endforall) then
          youngest := j;
          resolve := select.covers[j] & !FWD_DISABLE;
        endif;
      endfor;
    endif;

    -- =========================================================================
    -- Forward path
    -- =========================================================================

    -- staging register and return SRAM
    writeback   := staging.valid & staging.phase != OFFER & !staged_grant &
                   fill = 0 & !grant_read;
    stage_leave := staging.valid & (staged_grant | writeback);

    -- backlog candidate, next forward register
    backlog_go := !forward.valid & backlog.valid;
    direct     := !forward.valid & !backlog.valid;
    backlog_pick.valid := false;
    for j : entry_t do
      if !backlog_pick.valid & is_load(j) & entries[j].state = L_FWD & !holds(backlog, j) then
        backlog_pick.valid := true;
        backlog_pick.entry := j;
      endif;
    endfor;
    fwd_try := forward.valid & !landing.valid & (!staging.valid | stage_leave);

    -- =========================================================================
    -- Miss and drain path
    -- =========================================================================

    can_load  := !draining.valid & (!request.valid | fire);
    miss_go   := miss.valid & can_load & !(drain.valid & drain_turn);
    drain_try := drain.valid & !draining.valid & !request.valid & (!miss.valid | drain_turn);

    miss_pick.valid := false;
    drain_pick.valid := false;
    for j : entry_t do
      if !miss_pick.valid & miss_ready(j) & !holds(miss, j) then
        miss_pick.valid := true;
        miss_pick.entry := j;
      endif;
      if !drain_pick.valid & drain_ready(j) & !holds(drain, j) then
        drain_pick.valid := true;
        drain_pick.entry := j;
      endif;
    endfor;

    -- store SRAM port: allocation write, forward read, drain read
    drain_first := losses = LOSS_LIMIT;
    drain_go  := !(alloc & kind = STORE) & drain_try & (drain_first | !fwd_try);
    fwd_issue := !(alloc & kind = STORE) & fwd_try & !(drain_try & drain_first);
    if drain_go then
      losses := 0;
    elsif drain_try & !drain_first then
      losses := losses + 1;
    endif;

    -- =========================================================================
    -- Fence check and store frees
    -- =========================================================================

    for f : entry_t do
      if checked[f] & is_fence(f) & entries[f].state = F_WAIT then
        done[f] := !(exists j : entry_t do
                       older[f][j] & entries[j].valid & entries[j].group = entries[f].group
                     endexists);
      endif;
    endfor;

    for j : entry_t do
      if is_store(j) & entries[j].state = S_READY & entries[j].reads = 0 & !protect[j] then
        freed[j] := true;
      endif;
    endfor;

    -- =========================================================================
    -- Edge
    -- =========================================================================

    -- return read of the previous cycle
    undefine returning;
    returning.valid := false;

    -- grant and release
    if grant then
      if staged then
        assert staging.data = entries[target].expect "load returned wrong data";
      else
        assert entries[target].word = entries[target].expect "load returned wrong data";
        returning.valid := true;
        returning.entry := target;
      endif;
      freed[target] := true;
    elsif release then
      freed[target] := true;
    endif;
    undefine released;
    released.valid := release;
    if release then
      released.entry := target;
    endif;

    -- fill into the return SRAM
    if fill > 0 then
      assert is_load(fill - 1) & entries[fill - 1].state = L_SENT "fill for an entry that expects none";
      for b : byte_t do
        entries[fill - 1].word[b] := entries[fill - 1].mask[b] ? fills[fill - 1].data[b] : 0;
      endfor;
      entries[fill - 1].state := L_READY;
      undefine fills[fill - 1];
      fills[fill - 1].valid := false;
    endif;

    -- drain acceptance, one cycle late
    if dack.valid then
      assert is_store(dack.entry) & entries[dack.entry].state = S_SENT
        "drain acceptance for an entry that expects none";
      entries[dack.entry].state := S_READY;
    endif;
    undefine dack;
    dack.valid := false;

    -- staging register
    if staging.valid then
      if stage_leave then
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

    -- forward copy lands
    if landing.valid then
      assert !staging.valid "forward copy into a busy staging register";
      assert is_store(entries[landing.entry].source) "forward read from an entry that is not a store";
      staging.valid := true;
      staging.entry := landing.entry;
      staging.phase := OFFER;
      for b : byte_t do
        staging.data[b] := entries[landing.entry].mask[b] ?
                           entries[entries[landing.entry].source].word[b] : 0;
      endfor;
      entries[landing.entry].state := L_STAGE;
      entries[entries[landing.entry].source].reads :=
        entries[entries[landing.entry].source].reads - 1;
    endif;
    undefine landing;
    landing.valid := fwd_issue;
    if fwd_issue then
      landing.entry := forward.entry;
    endif;

    -- next forward register
    if fwd_issue then
      undefine forward;
      forward.valid := false;
    elsif backlog_go then
      forward.valid := true;
      forward.entry := backlog.entry;
      entries[backlog.entry].state := L_FNEXT;
    elsif direct & select.valid & resolve then
      forward.valid := true;
      forward.entry := select.entry;
    endif;

    -- backlog candidate
    if !backlog.valid | backlog_go then
      backlog := backlog_pick;
    endif;

    -- L1 acceptance of the oldest request
    -- The top's drain acceptance register is folded into the L1 timing, so the
    -- slice sees dack_valid in the cycle after the acceptance.
    if accept then
      head := queue.items[0];
      assert !(exists f : entry_t do
                 is_fence(f) & entries[f].group = entries[head].group &
                 entries[f].seq < entries[head].seq
               endexists) "L1 request ahead of an older fence of its group";
      if entries[head].kind = STORE then
        assert entries[head].state = S_SENT "drain acceptance for an entry that expects none";
        if SECTOR_CHECK then
          assert lastwrite < entries[head].seq "writes to a sector out of acceptance order";
          lastwrite := entries[head].seq;
        endif;
        for b : byte_t do
          if entries[head].mask[b] then
            assert lastbyte[b] < entries[head].seq "writes to a byte out of acceptance order";
            lastbyte[b] := entries[head].seq;
            memory[b] := entries[head].word[b];
          endif;
        endfor;
        dack.valid := true;
        dack.entry := head;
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
    if draining.valid then
      assert !request.valid "drain data into a busy request register";
    endif;
    if fire then
      queue.items[queue.count] := request.entry;
      queue.count := queue.count + 1;
      if entries[request.entry].kind = LOAD then
        entries[request.entry].state := L_SENT;
      else
        entries[request.entry].state := S_SENT;
      endif;
      undefine request;
      request.valid := false;
    endif;
    if draining.valid then
      request := draining;
    elsif miss_go then
      request := miss;
      entries[miss.entry].state := L_REQ;
    endif;

    -- drain read of this cycle
    undefine draining;
    draining.valid := drain_go;
    if drain_go then
      draining.entry := drain.entry;
      entries[drain.entry].state := S_REQ;
      drain_turn := false;
    elsif miss_go & drain.valid then
      drain_turn := true;
    endif;

    -- miss and drain candidates
    if !miss.valid | miss_go then
      miss := miss_pick;
    endif;
    if !drain.valid | drain_go then
      drain := drain_pick;
    endif;

    -- select result
    if select.valid then
      if resolve then
        entries[select.entry].state  := direct ? L_FNEXT : L_FWD;
        entries[select.entry].source := youngest;
        entries[youngest].reads := entries[youngest].reads + 1;
      else
        entries[select.entry].state := L_WAIT;
      endif;
      undefine select;
      select.valid := false;
    endif;

    -- fence check, two stages
    for f : entry_t do
      if done[f] then
        entries[f].state := F_READY;
      endif;
      checked[f] := picked[f];
      if picked[f] then
        for j : entry_t do
          older[f][j] := entries[f].age[j] & entries[j].valid;
        endfor;
      else
        undefine older[f];
      endif;
      picked[f] := is_fence(f) & entries[f].state = F_WAIT & !done[f];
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

    -- row write, one cycle after the compare
    undefine settling;
    settling.valid := written.valid;
    if written.valid then
      assert entries[written.entry].valid "row written into a free entry";
      settling.entry := written.entry;
      for j : entry_t do
        entries[written.entry].dep[j] := written.row[j] & !(CLEAR_WINS & cleared[j]);
      endfor;
    endif;
    undefine written;
    written.valid := false;

    -- allocation
    if alloc then
      topfree[k] := false;
      accepted := accepted + 1;
      if group = groups then
        groups := groups + 1;
      endif;
      entries[k].valid := true;
      entries[k].kind  := kind;
      entries[k].group := group;
      entries[k].seq   := accepted;
      entries[k].reads := 0;
      for j : entry_t do
        entries[k].age[j] := new_age[j];
        if entries[j].valid & j != k then
          entries[j].age[k] := false;
        endif;
      endfor;
      written.valid := true;
      written.entry := k;
      written.row   := new_row;
      if kind = FENCE then
        entries[k].state := F_WAIT;
      else
        -- a full mask leaves the two bytes interchangeable
        if exists b : byte_t do !mask[b] endexists then
          byte_used := true;
        endif;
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
          entries[k].state  := L_NEW;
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
-- unchanged once the pipeline has settled. This rule alternates once the
-- program has completed, so that only a hang is reported as a deadlock.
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
    for i : entry_t do
      entries[j].dep[i] := false;
    endfor;
    unreported[j] := false;
    topfree[j] := true;
    picked[j] := false;
    checked[j] := false;
    undefine older[j];
    undefine fills[j];
    fills[j].valid := false;
  endfor;
  undefine written;
  written.valid := false;
  undefine settling;
  settling.valid := false;
  undefine select;
  select.valid := false;
  undefine backlog;
  backlog.valid := false;
  undefine forward;
  forward.valid := false;
  undefine landing;
  landing.valid := false;
  undefine staging;
  staging.valid := false;
  undefine returning;
  returning.valid := false;
  undefine miss;
  miss.valid := false;
  undefine drain;
  drain.valid := false;
  undefine draining;
  draining.valid := false;
  drain_turn := false;
  losses := 0;
  undefine request;
  request.valid := false;
  undefine dack;
  dack.valid := false;
  undefine released;
  released.valid := false;
  undefine queue;
  queue.count := 0;
  accepted := 0;
  groups := 0;
  byte_used := false;
  lastwrite := 0;
  finished := false;
  for b : byte_t do
    reference[b] := 0;
    memory[b] := 0;
    lastbyte[b] := 0;
  endfor;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "final memory equals the reference"
  complete() -> memory = reference;

-- A released fence leaves its column set for one cycle, until the clear from
-- the released register.
invariant "dependency bits point at allocated entries"
  DEP_CHECK -> forall i : entry_t do
    entries[i].valid ->
      forall j : entry_t do
        entries[i].dep[j] -> (entries[j].valid | holds(released, j))
      endforall
  endforall;

invariant "forward source is an allocated store"
  forall i : entry_t do
    (is_load(i) & (entries[i].state = L_FWD | entries[i].state = L_FNEXT)) ->
      is_store(entries[i].source)
  endforall;

invariant "candidate registers hold ready entries"
  (miss.valid -> miss_ready(miss.entry)) &
  (drain.valid -> drain_ready(drain.entry)) &
  (backlog.valid -> (is_load(backlog.entry) & entries[backlog.entry].state = L_FWD));
