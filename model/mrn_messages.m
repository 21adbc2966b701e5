-- SIZES
-- 4 SSNs over a 2-entry ring: 1 epoch bit, at most half the SSN space in
-- flight, and a flush window of half the space.
const
  NPHYS: 3;
  NARCH: 1;
  NSSN: 4;
  NRING: 2;
  NADDR: 2;
  NROB: 3;
  NTRACK: 2;
  MAXSTORES: 2;
  MAXCOUNT: 9;
  MAXPEND: 9;
  MAXFREES: 1;

type
  phys_t: scalarset(NPHYS);
  arch_t: scalarset(NARCH);
  ssn_t: 0..NSSN-1;
  ring_t: 0..NRING-1;
  epoch_t: 0..(NSSN/NRING)-1;
  addr_t: scalarset(NADDR);
  rob_t: 0..NROB-1;
  robn_t: 0..NROB;
  track_t: scalarset(NTRACK);
  count_t: 0..MAXCOUNT;
  pend_t: 0..MAXPEND;
  distance_t: 0..NRING-1;

  kind_t: enum {STORE, LOAD};
  verify_t: enum {V_NONE, V_SENT, V_CONFIRM, V_REPLAY, V_ACCEPTED};

  -- an architectural mapping, with the load's own register when remapped
  mapping_t: record
    mapped: boolean;
    tag: phys_t;
    has_own: boolean;
    own: phys_t;
  end;

  op_t: record
    kind: kind_t;
    arch: arch_t;
    addr: addr_t;
    known: boolean;         -- store address written
    ssn: ssn_t;             -- store SSN, or load store count
    tag: phys_t;            -- store data register
    data_dead: boolean;     -- model only: data register reallocated
    old: mapping_t;         -- load previous mapping
    remap: boolean;
    remap_tag: phys_t;
    remap_dead: boolean;    -- model only
    wrong: boolean;         -- model only: an accepted confirm with the wrong store
    predicted: ssn_t;
    verify: verify_t;
  end;

  ring_entry_t: record
    valid: boolean;
    epoch: epoch_t;
    tag: phys_t;
  end;

  table_entry_t: record
    valid: boolean;
    epoch: epoch_t;
    addr: addr_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    tag: phys_t;
    count: count_t;
  end;

var
  -- CORE
  map: array [arch_t] of mapping_t;
  free_list: array [phys_t] of boolean;
  next_ssn: ssn_t;
  rob: array [rob_t] of op_t;
  rob_count: robn_t;

  -- CHANNELS
  free_pending: array [phys_t] of pend_t;
  release_answer: array [phys_t] of pend_t;
  orphan_verifies: 0..2*NROB;

  -- UNIT
  ring: array [ring_t] of ring_entry_t;
  table: array [ring_t] of table_entry_t;
  tracker: array [track_t] of tracker_entry_t;

-- HELPERS
function ssn_epoch(s: ssn_t): epoch_t;
begin
  return s / NRING;
end;

function ssn_index(s: ssn_t): ring_t;
begin
  return s % NRING;
end;

function in_window(s: ssn_t; restore: ssn_t): boolean;
begin
  return ((s + NSSN - restore) % NSSN) < NSSN / 2;
end;

function stores_in_flight(): robn_t;
var n: robn_t;
begin
  n := 0;
  for i: rob_t do
    if i < rob_count & rob[i].kind = STORE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- rename waits while frees are in flight, as the two-cycle free path bounds them
function frees_in_flight(): 0..NPHYS*MAXPEND;
var n: 0..NPHYS*MAXPEND;
begin
  n := 0;
  for p: phys_t do
    n := n + free_pending[p];
  endfor;
  return n;
end;

function names(m: mapping_t; p: phys_t): boolean;
begin
  return m.mapped & (m.tag = p | (m.has_own & m.own = p));
end;

-- live mapping instances of p, each of which will bring one free
function instances(p: phys_t): 0..15;
var n: 0..15;
begin
  n := free_pending[p];
  for a: arch_t do
    if map[a].mapped then
      if map[a].tag = p then n := n + 1; endif;
      if map[a].has_own & map[a].own = p then n := n + 1; endif;
    endif;
  endfor;
  for i: rob_t do
    if i < rob_count & rob[i].kind = LOAD & rob[i].old.mapped then
      if rob[i].old.tag = p then n := n + 1; endif;
      if rob[i].old.has_own & rob[i].old.own = p then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function tracked_count(p: phys_t): count_t;
begin
  for e: track_t do
    if tracker[e].valid & tracker[e].tag = p then
      return tracker[e].count;
    endif;
  endfor;
  return 0;
end;

-- position of the in-flight store with SSN s older than position limit, or NROB
function store_position(s: ssn_t; limit: robn_t): robn_t;
begin
  for i: rob_t do
    if i < limit & rob[i].kind = STORE & rob[i].ssn = s then
      return i;
    endif;
  endfor;
  return NROB;
end;

procedure send_free(p: phys_t);
begin
  assert free_pending[p] < MAXPEND "free channel overflow";
  free_pending[p] := free_pending[p] + 1;
end;

procedure send_free_mapping(m: mapping_t);
begin
  if m.mapped then
    send_free(m.tag);
    if m.has_own then
      send_free(m.own);
    endif;
  endif;
end;

procedure clear_rob_entry(i: rob_t);
begin
  undefine rob[i];
end;

-- Unit side of rn_flush with restore point R
procedure unit_flush(restore: ssn_t);
var s: ssn_t;
begin
  for i: ring_t do
    if ring[i].valid then
      s := ring[i].epoch * NRING + i;
      if in_window(s, restore) then
        undefine ring[i];
        ring[i].valid := false;
      endif;
    endif;
    if table[i].valid then
      s := table[i].epoch * NRING + i;
      if in_window(s, restore) then
        undefine table[i];
        table[i].valid := false;
      endif;
    endif;
  endfor;
end;

-- Squash every op from position k on, youngest first, then flush the unit
procedure squash_from(k: rob_t);
var i: robn_t;
begin
  i := rob_count;
  while i > k do
    i := i - 1;
    if rob[i].kind = STORE then
      next_ssn := rob[i].ssn;
    else
      send_free_mapping(map[rob[i].arch]);
      map[rob[i].arch] := rob[i].old;
      if rob[i].remap & rob[i].verify = V_SENT then
        orphan_verifies := orphan_verifies + 1;
      endif;
    endif;
    clear_rob_entry(i);
  endwhile;
  rob_count := k;
  unit_flush(next_ssn);
end;

procedure tracker_take(p: phys_t);
var done: boolean;
begin
  done := false;
  for e: track_t do
    if !done & tracker[e].valid & tracker[e].tag = p then
      assert tracker[e].count < MAXCOUNT "tracker count overflow";
      tracker[e].count := tracker[e].count + 1;
      done := true;
    endif;
  endfor;
  for e: track_t do
    if !done & !tracker[e].valid then
      tracker[e].valid := true;
      tracker[e].tag := p;
      tracker[e].count := 1;
      done := true;
    endif;
  endfor;
  assert done "tracker take without room";
end;

function tracker_room(p: phys_t): boolean;
begin
  for e: track_t do
    if !tracker[e].valid | tracker[e].tag = p then
      return true;
    endif;
  endfor;
  return false;
end;

-- INITIAL STATE
startstate "reset"
  undefine map;
  undefine rob;
  undefine ring;
  undefine table;
  undefine tracker;
  for a: arch_t do
    map[a].mapped := false;
  endfor;
  for p: phys_t do
    free_list[p] := true;
    free_pending[p] := 0;
    release_answer[p] := 0;
  endfor;
  for i: ring_t do
    ring[i].valid := false;
    table[i].valid := false;
  endfor;
  for e: track_t do
    tracker[e].valid := false;
  endfor;
  next_ssn := 0;
  rob_count := 0;
  orphan_verifies := 0;
endstartstate;

-- RENAME
ruleset a: arch_t; x: addr_t do
  rule "rename store"
    rob_count < NROB & frees_in_flight() <= MAXFREES & stores_in_flight() < MAXSTORES & map[a].mapped
  ==>
  var t: phys_t;
  begin
    t := map[a].tag;
    rob[rob_count].kind := STORE;
    rob[rob_count].arch := a;
    rob[rob_count].addr := x;
    rob[rob_count].known := false;
    rob[rob_count].ssn := next_ssn;
    rob[rob_count].tag := t;
    rob[rob_count].data_dead := false;
    rob_count := rob_count + 1;

    -- ring write at the store's SSN
    ring[ssn_index(next_ssn)].valid := true;
    ring[ssn_index(next_ssn)].epoch := ssn_epoch(next_ssn);
    ring[ssn_index(next_ssn)].tag := t;

    next_ssn := (next_ssn + 1) % NSSN;
  endrule;
endruleset;

ruleset a: arch_t; x: addr_t; predict: boolean; distance: distance_t; own: phys_t do
  rule "rename load"
    rob_count < NROB & frees_in_flight() <= MAXFREES & free_list[own] & (predict | distance = 0)
  ==>
  var s: ssn_t;
      hit: boolean;
      t: phys_t;
  begin
    -- a reallocated register no longer holds any older store's value
    free_list[own] := false;
    for i: rob_t do
      if i < rob_count then
        if rob[i].kind = STORE & rob[i].tag = own then
          rob[i].data_dead := true;
        endif;
        if rob[i].kind = LOAD & rob[i].remap & rob[i].remap_tag = own then
          rob[i].remap_dead := true;
        endif;
      endif;
    endfor;

    rob[rob_count].kind := LOAD;
    rob[rob_count].arch := a;
    rob[rob_count].addr := x;
    rob[rob_count].ssn := next_ssn;
    rob[rob_count].old := map[a];

    -- predictor abstracted: any distance the ring can hold
    hit := false;
    if predict then
      s := (next_ssn + NSSN - 1 - distance) % NSSN;
      hit := ring[ssn_index(s)].valid & ring[ssn_index(s)].epoch = ssn_epoch(s);
      if hit then
        t := ring[ssn_index(s)].tag;
        hit := tracker_room(t);
      endif;
    endif;

    rob[rob_count].remap := hit;
    if hit then
      tracker_take(t);
      rob[rob_count].remap_tag := t;
      rob[rob_count].remap_dead := false;
      for i: rob_t do
        if i < rob_count & rob[i].kind = STORE & rob[i].ssn = s then
          assert rob[i].tag = t "ring entry names another store's register";
          rob[rob_count].remap_dead := rob[i].data_dead;
        endif;
      endfor;
      rob[rob_count].predicted := s;
      rob[rob_count].verify := V_NONE;
      map[a].mapped := true;
      map[a].tag := t;
      map[a].has_own := true;
      map[a].own := own;
    else
      map[a].mapped := true;
      map[a].tag := own;
      map[a].has_own := false;
      undefine map[a].own;
    endif;
    rob_count := rob_count + 1;
  endrule;
endruleset;

-- RETIRE AND SQUASH
rule "retire store"
  rob_count > 0 & rob[0].kind = STORE & rob[0].known
==>
begin
  for i: rob_t do
    if i + 1 < rob_count then
      rob[i] := rob[i + 1];
    endif;
  endfor;
  rob_count := rob_count - 1;
  clear_rob_entry(rob_count);
endrule;

rule "retire load"
  rob_count > 0 & rob[0].kind = LOAD & (!rob[0].remap | rob[0].verify = V_ACCEPTED)
==>
begin
  -- DATA
  if rob[0].remap then
    assert !rob[0].wrong "confirmed load did not get the youngest older store's value";
    assert !rob[0].remap_dead "remapped register was reallocated";
  endif;
  send_free_mapping(rob[0].old);
  for i: rob_t do
    if i + 1 < rob_count then
      rob[i] := rob[i + 1];
    endif;
  endfor;
  rob_count := rob_count - 1;
  clear_rob_entry(rob_count);
endrule;

ruleset k: rob_t do
  rule "mispredict flush"
    k < rob_count
  ==>
  begin
    squash_from(k);
  endrule;
endruleset;

-- FREES AND KEEP ANSWERS
ruleset p: phys_t do
  rule "unit free"
    free_pending[p] > 0
  ==>
  var keep: boolean;
  begin
    keep := false;
    for e: track_t do
      if tracker[e].valid & tracker[e].tag = p then
        assert tracker[e].count > 0 "tracked entry at count 0";
        keep := true;
        tracker[e].count := tracker[e].count - 1;
        if tracker[e].count = 0 then
          undefine tracker[e];
          tracker[e].valid := false;
        endif;
      endif;
    endfor;
    for i: ring_t do
      if ring[i].valid & ring[i].tag = p then
        undefine ring[i];
        ring[i].valid := false;
      endif;
    endfor;
    free_pending[p] := free_pending[p] - 1;
    if !keep then
      release_answer[p] := release_answer[p] + 1;
    endif;
  endrule;

  rule "core takes keep 0"
    release_answer[p] > 0
  ==>
  begin
    assert !free_list[p] "keep 0 for a register already on the free list";
    release_answer[p] := release_answer[p] - 1;
    free_list[p] := true;
  endrule;
endruleset;

-- LOAD-STORE UNIT
ruleset i: rob_t do
  rule "store address write"
    i < rob_count & rob[i].kind = STORE & !rob[i].known
  ==>
  var s: ssn_t;
      x: addr_t;
      p: robn_t;
  begin
    s := rob[i].ssn;
    x := rob[i].addr;
    rob[i].known := true;
    table[ssn_index(s)].valid := true;
    table[ssn_index(s)].epoch := ssn_epoch(s);
    table[ssn_index(s)].addr := x;

    -- ordering check on confirmed younger loads
    for j: rob_t do
      if j > i & j < rob_count & rob[j].kind = LOAD & rob[j].remap
         & rob[j].verify = V_ACCEPTED & rob[j].addr = x then
        p := store_position(rob[j].predicted, j);
        if p = NROB | p < i then
          rob[j].verify := V_REPLAY;
        endif;
      endif;
    endfor;
  endrule;

  -- verifies in flight are bounded as the load pipes bound them
  rule "send verify"
    i < rob_count & rob[i].kind = LOAD & rob[i].remap & rob[i].verify = V_NONE
    & orphan_verifies < NROB
  ==>
  begin
    rob[i].verify := V_SENT;
  endrule;

  rule "unit verify"
    i < rob_count & rob[i].kind = LOAD & rob[i].remap & rob[i].verify = V_SENT
  ==>
  var s: ssn_t;
      e: table_entry_t;
  begin
    s := rob[i].predicted;
    e := table[ssn_index(s)];
    if e.valid & e.epoch = ssn_epoch(s) & e.addr = rob[i].addr then
      rob[i].verify := V_CONFIRM;
    else
      rob[i].verify := V_REPLAY;
    endif;
  endrule;

  rule "take confirm"
    i < rob_count & rob[i].kind = LOAD & rob[i].remap & rob[i].verify = V_CONFIRM
  ==>
  var p: robn_t;
      ok: boolean;
  begin
    p := store_position(rob[i].predicted, i);
    ok := p < NROB;
    for j: rob_t do
      if ok & j > p & j < i & rob[j].kind = STORE & rob[j].known & rob[j].addr = rob[i].addr then
        ok := false;
      endif;
    endfor;
    -- model only: the youngest older store to the address, by the addresses to come
    if ok then
      rob[i].verify := V_ACCEPTED;
      rob[i].wrong := rob[p].addr != rob[i].addr;
      for j: rob_t do
        if j > p & j < i & rob[j].kind = STORE & rob[j].addr = rob[i].addr then
          rob[i].wrong := true;
        endif;
      endfor;
    else
      rob[i].verify := V_REPLAY;
    endif;
  endrule;

  rule "replay"
    i < rob_count & rob[i].kind = LOAD & rob[i].remap & rob[i].verify = V_REPLAY
  ==>
  begin
    squash_from(i);
  endrule;
endruleset;

rule "unit answers squashed verify"
  orphan_verifies > 0
==>
begin
  orphan_verifies := orphan_verifies - 1;
endrule;

-- OWNERSHIP
invariant "free register is named by no mapping"
  forall p: phys_t do
    free_list[p] ->
      (forall a: arch_t do !names(map[a], p) endforall
       & forall i: rob_t do
           i < rob_count ->
             ((rob[i].kind = LOAD -> !names(rob[i].old, p))
              & (rob[i].kind = STORE -> rob[i].tag != p))
         endforall
       & free_pending[p] = 0)
  endforall;

invariant "tracker count equals outstanding remaps"
  forall p: phys_t do
    tracked_count(p) = (instances(p) > 0 ? instances(p) - 1 : 0)
  endforall;

invariant "one tracker entry per tag"
  forall e: track_t do
    forall f: track_t do
      (e != f & tracker[e].valid & tracker[f].valid) -> tracker[e].tag != tracker[f].tag
    endforall
  endforall;

-- ORDER
invariant "stores in flight hold consecutive SSNs"
  forall i: rob_t do
    forall j: rob_t do
      (i < j & j < rob_count & rob[i].kind = STORE & rob[j].kind = STORE
       & forall k: rob_t do (k > i & k < j) -> rob[k].kind = LOAD endforall)
      -> rob[j].ssn = (rob[i].ssn + 1) % NSSN
    endforall
  endforall;

-- DEADLOCK
liveness "every verify is answered"
  orphan_verifies = 0
  & forall i: rob_t do
      i < rob_count -> (rob[i].kind = STORE | !rob[i].remap | rob[i].verify != V_SENT)
    endforall;

liveness "tracker drains"
  forall e: track_t do !tracker[e].valid endforall;
