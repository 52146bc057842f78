-- =============================================================================
-- lsq_messages.m
-- Ordering protocol of the queue, message level
-- =============================================================================

-- =============================================================================
-- Sizes and switches
-- =============================================================================

const
  SLICES       : 2;
  ENTRIES      : 2;
  GROUPS       : 2;
  SECTORS      : 2;
  BYTES        : 2;
  ACCESSES     : 4;
  MASKS        : 3;      -- every non-empty mask of BYTES bytes

  FWD_DISABLE  : false;
  SECTOR_ORDER : false;  -- stores also wait for older undrained stores of the sector
  SECTOR_CHECK : true;   -- writes to one sector reach the L1 in acceptance order

-- =============================================================================
-- Types
-- =============================================================================

type
  slice_t  : 0 .. SLICES - 1;
  entry_t  : 0 .. ENTRIES - 1;
  group_t  : 0 .. GROUPS - 1;
  sector_t : 0 .. SECTORS - 1;
  byte_t   : 0 .. BYTES - 1;
  seq_t    : 0 .. ACCESSES;
  value_t  : 0 .. ACCESSES;
  count_t  : 0 .. ACCESSES;
  slot_t   : 0 .. ACCESSES - 1;
  code_t   : 1 .. MASKS;

  mask_t   : array [byte_t] of boolean;
  word_t   : array [byte_t] of value_t;
  row_t    : array [entry_t] of boolean;

  kind_t   : enum { LOAD, STORE, FENCE, BARRIER };

  state_t  : enum {
    LD_WAIT, LD_FWD, LD_SENT, LD_READY,
    ST_WAIT, ST_DRAINED, ST_ACCEPTED,
    FN_WAIT, FN_DONE
  };

  -- seq, word and expect are checker state, not flops
  entry_r : record
    valid  : boolean;
    kind   : kind_t;
    sector : sector_t;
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

  request_r : record
    valid  : boolean;
    slice  : slice_t;
    entry  : entry_t;
    write  : boolean;
    sector : sector_t;
    mask   : mask_t;
    data   : word_t;
    group  : group_t;
    seq    : seq_t;
  end;

  fill_r : record
    valid : boolean;
    data  : word_t;
  end;

  item_r : record
    fence : boolean;
    slice : slice_t;
    entry : entry_t;
  end;

  chain_r : record
    count : count_t;
    items : array [slot_t] of item_r;
    last  : seq_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- slices
  entries    : array [slice_t] of array [entry_t] of entry_r;

  -- top miss path
  holding    : array [slice_t] of request_r;

  -- messages toward the slices
  fills      : array [slice_t] of array [entry_t] of fill_r;
  dacks      : array [slice_t] of array [entry_t] of boolean;
  releases   : array [entry_t] of boolean;

  -- top return order
  chains     : array [group_t] of chain_r;

  -- reference and L1
  accepted   : count_t;
  groups     : 0 .. GROUPS;     -- groups and sectors are first used in ascending order
  sectors    : 0 .. SECTORS;
  reference  : array [sector_t] of word_t;
  memory     : array [sector_t] of word_t;
  written    : array [sector_t] of array [byte_t] of seq_t;
  lastwrite  : array [sector_t] of seq_t;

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

function is_fence(k : kind_t) : boolean;
begin
  return k = FENCE | k = BARRIER;
end;

function undrained(s : slice_t; j : entry_t) : boolean;
begin
  return entries[s][j].valid & entries[s][j].kind = STORE &
         entries[s][j].state = ST_WAIT;
end;

-- a load that has neither sent its miss nor received forwarded data
function unserved(s : slice_t; j : entry_t) : boolean;
begin
  return entries[s][j].valid & entries[s][j].kind = LOAD &
         (entries[s][j].state = LD_WAIT | entries[s][j].state = LD_FWD);
end;

function row_empty(s : slice_t; k : entry_t) : boolean;
begin
  return forall j : entry_t do !entries[s][k].dep[j] endforall;
end;

function in_chain(fence : boolean; s : slice_t; e : entry_t) : boolean;
begin
  return exists g : group_t do
           exists i : slot_t do
             i < chains[g].count & chains[g].items[i].fence = fence &
             chains[g].items[i].entry = e &
             (fence | chains[g].items[i].slice = s)
           endexists
         endexists;
end;

function complete() : boolean;
begin
  return accepted = ACCESSES &
         (forall s : slice_t do
            forall e : entry_t do !entries[s][e].valid endforall
          endforall);
end;

-- =============================================================================
-- Entry ownership
-- =============================================================================

-- Every holder of an entry number is checked before the entry is written again.
procedure check_owner(s : slice_t; e : entry_t; fence : boolean);
begin
  assert !entries[s][e].valid "allocation into a valid entry";
  assert !(holding[s].valid & holding[s].entry = e) "entry reused under its L1 request";
  assert !fills[s][e].valid "entry reused under a fill";
  assert !dacks[s][e] "entry reused under a drain acceptance";
  assert !releases[e] "entry reused under a release";
  assert !in_chain(fence, s, e) "entry reused while in the return chain";
  for j : entry_t do
    if entries[s][j].valid then
      assert !entries[s][j].dep[e] "entry reused under a dependency bit";
      assert !(entries[s][j].kind = LOAD & entries[s][j].state = LD_FWD &
               entries[s][j].source = e) "entry reused under a forward read";
    endif;
  endfor;
end;

procedure free_entry(s : slice_t; e : entry_t);
begin
  undefine entries[s][e];
  entries[s][e].valid := false;
  for j : entry_t do
    if entries[s][j].valid then
      entries[s][j].dep[e] := false;
    endif;
  endfor;
end;

procedure clear_column(s : slice_t; e : entry_t);
begin
  for j : entry_t do
    if entries[s][j].valid then
      entries[s][j].dep[e] := false;
    endif;
  endfor;
end;

procedure try_free_store(s : slice_t; e : entry_t);
begin
  if entries[s][e].state = ST_ACCEPTED & entries[s][e].reads = 0 then
    free_entry(s, e);
  endif;
end;

-- =============================================================================
-- Compare and allocate
-- =============================================================================

procedure allocate(s : slice_t; e : entry_t; kind : kind_t; sector : sector_t;
                   mask : mask_t; group : group_t; seq : seq_t;
                   expect : word_t);
var
  youngest : entry_t;
  found    : boolean;
begin
  check_owner(s, e, is_fence(kind));

  -- compare
  entries[s][e].valid  := true;
  entries[s][e].kind   := kind;
  entries[s][e].reads  := 0;
  entries[s][e].group  := group;
  entries[s][e].seq    := seq;
  for j : entry_t do
    entries[s][e].age[j] := j != e & entries[s][j].valid;
    entries[s][e].dep[j] := false;
    if j != e & entries[s][j].valid then
      entries[s][j].age[e] := false;
    endif;
  endfor;

  if is_fence(kind) then
    entries[s][e].state := FN_WAIT;
    return;
  endif;

  entries[s][e].sector := sector;
  entries[s][e].mask   := mask;
  for j : entry_t do
    if j != e & entries[s][j].valid then
      if is_fence(entries[s][j].kind) then
        entries[s][e].dep[j] := entries[s][j].group = group;
      elsif entries[s][j].sector = sector then
        if kind = LOAD then
          entries[s][e].dep[j] := undrained(s, j) & overlap(mask, entries[s][j].mask);
        else
          entries[s][e].dep[j] :=
            (unserved(s, j) & overlap(mask, entries[s][j].mask)) |
            (undrained(s, j) & (SECTOR_ORDER | overlap(mask, entries[s][j].mask)));
        endif;
      endif;
    endif;
  endfor;

  if kind = STORE then
    entries[s][e].state := ST_WAIT;
    for b : byte_t do
      entries[s][e].word[b] := mask[b] ? seq : 0;
    endfor;
    return;
  endif;

  -- select
  entries[s][e].expect := expect;
  found := false;
  for j : entry_t do
    if j != e & undrained(s, j) & entries[s][j].sector = sector &
       overlap(mask, entries[s][j].mask) then
      if forall i : entry_t do
           (i != j & i != e & undrained(s, i) & entries[s][i].sector = sector &
            overlap(mask, entries[s][i].mask)) -> entries[s][j].age[i]
         endforall then
        youngest := j;
        found := true;
      endif;
    endif;
  endfor;

  if found & !FWD_DISABLE & contains(entries[s][youngest].mask, mask) then
    entries[s][e].state  := LD_FWD;
    entries[s][e].source := youngest;
    entries[s][youngest].reads := entries[s][youngest].reads + 1;
  else
    entries[s][e].state := LD_WAIT;
  endif;
end;

procedure append(g : group_t; fence : boolean; s : slice_t; e : entry_t);
begin
  chains[g].items[chains[g].count].fence := fence;
  chains[g].items[chains[g].count].slice := fence ? 0 : s;
  chains[g].items[chains[g].count].entry := e;
  chains[g].count := chains[g].count + 1;
end;

procedure pop(g : group_t; seq : seq_t);
begin
  assert seq > chains[g].last "return out of acceptance order";
  chains[g].last := seq;
  for i : slot_t do
    if i + 1 < chains[g].count then
      chains[g].items[i] := chains[g].items[i + 1];
    endif;
  endfor;
  chains[g].count := chains[g].count - 1;
  undefine chains[g].items[chains[g].count];
  if chains[g].count = 0 then
    chains[g].last := 0;
  endif;
end;

-- =============================================================================
-- Request accept and dispatch
-- =============================================================================

ruleset kind : kind_t; group : group_t; sector : sector_t; code : code_t do
  rule "accept"
    accepted < ACCESSES &
    (!is_fence(kind) | (sector = 0 & code = 1)) &
    group <= groups & (is_fence(kind) | sector <= sectors) &
    (is_fence(kind) ->
       exists e : entry_t do
         forall s : slice_t do !entries[s][e].valid endforall
       endexists) &
    (!is_fence(kind) ->
       exists e : entry_t do
         !entries[sector][e].valid
       endexists)
  ==>
  var
    mask   : mask_t;
    expect : word_t;
    seq    : seq_t;
    picked : entry_t;
    found  : boolean;
  begin
    accepted := accepted + 1;
    seq := accepted;
    if group = groups then
      groups := groups + 1;
    endif;
    if !is_fence(kind) & sector = sectors then
      sectors := sectors + 1;
    endif;
    for b : byte_t do
      mask[b] := decode(code, b);
      expect[b] := (kind = LOAD & mask[b]) ? reference[sector][b] : 0;
    endfor;

    -- lowest free entry, common to every slice for a fence
    found := false;
    for e : entry_t do
      if !found &
         (is_fence(kind) ->
            forall s : slice_t do !entries[s][e].valid endforall) &
         (!is_fence(kind) -> (!entries[sector][e].valid)) then
        picked := e;
        found := true;
      endif;
    endfor;

    if is_fence(kind) then
      for s : slice_t do
        allocate(s, picked, kind, sector, mask, group, seq, expect);
      endfor;
      append(group, true, 0, picked);
    else
      allocate(sector, picked, kind, sector, mask, group, seq, expect);
      if kind = LOAD then
        append(group, false, sector, picked);
      endif;
    endif;

    if kind = STORE then
      for b : byte_t do
        if mask[b] then
          reference[sector][b] := seq;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- =============================================================================
-- Slice events
-- =============================================================================

ruleset s : slice_t; e : entry_t do

  -- forward copy
  rule "forward copy"
    entries[s][e].valid & entries[s][e].kind = LOAD & entries[s][e].state = LD_FWD
  ==>
  var
    source : entry_t;
  begin
    source := entries[s][e].source;
    assert entries[s][source].valid & entries[s][source].kind = STORE
      "forward read from an entry that is not a store";
    for b : byte_t do
      entries[s][e].word[b] := entries[s][e].mask[b] ? entries[s][source].word[b] : 0;
    endfor;
    entries[s][e].state := LD_READY;
    undefine entries[s][e].source;
    entries[s][source].reads := entries[s][source].reads - 1;
    clear_column(s, e);
    try_free_store(s, source);
  endrule;

  -- miss or drain into the top holding register
  rule "miss or drain request"
    !holding[s].valid & entries[s][e].valid & row_empty(s, e) &
    ((entries[s][e].kind = LOAD & entries[s][e].state = LD_WAIT) |
     (entries[s][e].kind = STORE & entries[s][e].state = ST_WAIT))
  ==>
  begin
    holding[s].valid  := true;
    holding[s].slice  := s;
    holding[s].entry  := e;
    holding[s].write  := entries[s][e].kind = STORE;
    holding[s].sector := entries[s][e].sector;
    holding[s].mask   := entries[s][e].mask;
    holding[s].group  := entries[s][e].group;
    holding[s].seq    := entries[s][e].seq;
    if entries[s][e].kind = STORE then
      holding[s].data := entries[s][e].word;
      entries[s][e].state := ST_DRAINED;
    else
      for b : byte_t do
        holding[s].data[b] := 0;
      endfor;
      entries[s][e].state := LD_SENT;
    endif;
    clear_column(s, e);
  endrule;

  -- fence done in this slice
  rule "fence done"
    entries[s][e].valid & is_fence(entries[s][e].kind) & entries[s][e].state = FN_WAIT &
    !(exists j : entry_t do
        j != e & entries[s][j].valid & entries[s][e].age[j] &
        (entries[s][e].kind = BARRIER | entries[s][j].group = entries[s][e].group)
      endexists)
  ==>
  begin
    entries[s][e].state := FN_DONE;
  endrule;

  -- fill
  rule "fill"
    fills[s][e].valid
  ==>
  begin
    assert entries[s][e].valid & entries[s][e].kind = LOAD &
           entries[s][e].state = LD_SENT "fill for an entry that expects none";
    for b : byte_t do
      entries[s][e].word[b] := entries[s][e].mask[b] ? fills[s][e].data[b] : 0;
    endfor;
    entries[s][e].state := LD_READY;
    undefine fills[s][e];
    fills[s][e].valid := false;
  endrule;

  -- drain accepted
  rule "drain accepted"
    dacks[s][e]
  ==>
  begin
    assert entries[s][e].valid & entries[s][e].kind = STORE &
           entries[s][e].state = ST_DRAINED "drain acceptance for an entry that expects none";
    dacks[s][e] := false;
    entries[s][e].state := ST_ACCEPTED;
    try_free_store(s, e);
  endrule;

endruleset;

-- =============================================================================
-- Top miss path and L1
-- =============================================================================

ruleset s : slice_t do
  rule "L1 accept"
    holding[s].valid
  ==>
  var
    e : entry_t;
  begin
    e := holding[s].entry;

    -- fence order at the L1
    for f : entry_t do
      assert !(entries[0][f].valid & is_fence(entries[0][f].kind) &
               entries[0][f].group = holding[s].group & entries[0][f].seq < holding[s].seq &
               !releases[f]) "L1 request ahead of an older fence of its group";
    endfor;

    if holding[s].write then
      if SECTOR_CHECK then
        assert lastwrite[holding[s].sector] < holding[s].seq "writes to a sector out of acceptance order";
      endif;
      lastwrite[holding[s].sector] := holding[s].seq;
      for b : byte_t do
        if holding[s].mask[b] then
          assert written[holding[s].sector][b] < holding[s].seq "writes to a byte out of acceptance order";
          written[holding[s].sector][b] := holding[s].seq;
          memory[holding[s].sector][b] := holding[s].data[b];
        endif;
      endfor;
      assert !dacks[s][e] "second drain acceptance in flight";
      dacks[s][e] := true;
    else
      assert !fills[s][e].valid "second fill in flight";
      fills[s][e].valid := true;
      fills[s][e].data := memory[holding[s].sector];
    endif;

    undefine holding[s];
    holding[s].valid := false;
  endrule;
endruleset;

-- =============================================================================
-- Top return chain and fence unit
-- =============================================================================

ruleset g : group_t do
  rule "grant"
    chains[g].count > 0 &
    (chains[g].items[0].fence ->
       forall s : slice_t do
         entries[s][chains[g].items[0].entry].valid &
         entries[s][chains[g].items[0].entry].state = FN_DONE
       endforall) &
    (!chains[g].items[0].fence ->
       (entries[chains[g].items[0].slice][chains[g].items[0].entry].valid &
        entries[chains[g].items[0].slice][chains[g].items[0].entry].state = LD_READY))
  ==>
  var
    item : item_r;
    fseq : seq_t;
    kind : kind_t;
  begin
    item := chains[g].items[0];
    if item.fence then
      -- acknowledge: every older access of the group (barrier: of any group) is complete
      fseq := entries[0][item.entry].seq;
      kind := entries[0][item.entry].kind;
      for s : slice_t do
        for j : entry_t do
          assert !(entries[s][j].valid & entries[s][j].seq < fseq &
                   (kind = BARRIER | entries[s][j].group = g))
            "fence acknowledged before an older access completed";
        endfor;
      endfor;
      pop(g, fseq);
      releases[item.entry] := true;
    else
      -- return the word and free the load
      pop(g, entries[item.slice][item.entry].seq);
      assert entries[item.slice][item.entry].word = entries[item.slice][item.entry].expect
        "load returned wrong data";
      free_entry(item.slice, item.entry);
    endif;
  endrule;
endruleset;

ruleset e : entry_t do
  rule "release"
    releases[e]
  ==>
  begin
    for s : slice_t do
      assert entries[s][e].valid & is_fence(entries[s][e].kind) &
             entries[s][e].state = FN_DONE "release for an entry that is not a done fence";
      free_entry(s, e);
    endfor;
    releases[e] := false;
  endrule;
endruleset;

-- =============================================================================
-- End of program
-- =============================================================================

rule "idle after the program"
  complete()
==>
begin
  assert memory = reference "L1 memory differs from the reference";
endrule;

-- =============================================================================
-- Reset
-- =============================================================================

startstate
begin
  for s : slice_t do
    for e : entry_t do
      undefine entries[s][e];
      entries[s][e].valid := false;
      undefine fills[s][e];
      fills[s][e].valid := false;
      dacks[s][e] := false;
    endfor;
    undefine holding[s];
    holding[s].valid := false;
  endfor;
  for e : entry_t do
    releases[e] := false;
  endfor;
  for g : group_t do
    undefine chains[g];
    chains[g].count := 0;
    chains[g].last := 0;
  endfor;
  accepted := 0;
  groups := 0;
  sectors := 0;
  for c : sector_t do
    lastwrite[c] := 0;
    for b : byte_t do
      reference[c][b] := 0;
      memory[c][b] := 0;
      written[c][b] := 0;
    endfor;
  endfor;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "final memory equals the reference"
  complete() -> memory = reference;

invariant "every in-flight message has an owner"
  forall s : slice_t do
    forall e : entry_t do
      (fills[s][e].valid -> (entries[s][e].valid & entries[s][e].state = LD_SENT)) &
      (dacks[s][e] -> (entries[s][e].valid & entries[s][e].state = ST_DRAINED))
    endforall
  endforall;
