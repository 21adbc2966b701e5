-- SIZES
-- One load lane and one store per group, so the room threshold is two
-- entries (the group at P4 and the group at P5).
const
  NTAG: 2;
  NSSN: 4;
  NRING: 2;
  NTRACK: 2;
  ROOM: 2;
  MAXSTORES: 2;
  MAXLIVE: 3;
  MAXCOUNT: 3;

type
  tag_t: scalarset(NTAG);
  ssn_t: 0..NSSN-1;
  ring_t: 0..NRING-1;
  epoch_t: 0..(NSSN/NRING)-1;
  track_t: scalarset(NTRACK);
  trackn_t: 0..NTRACK;
  count_t: 0..MAXCOUNT;
  live_t: 0..MAXLIVE;
  inflight_t: 0..MAXSTORES;
  distance_t: 0..NRING-1;
  group_kind_t: enum {G_NONE, G_STORE, G_LOAD, G_STORE_LOAD};

  -- a group in P1..P4: at most one store, then at most one load
  group_t: record
    valid: boolean;
    has_store: boolean;
    has_load: boolean;
    ssn: ssn_t;               -- the store's SSN, or the next SSN
    store_tag: tag_t;
    store_invalid: boolean;
    store_dead: boolean;      -- model only: register reallocated
    distance: distance_t;
  end;

  -- a remapped lane in P5
  lane_t: record
    valid: boolean;
    tag: tag_t;
    dead: boolean;            -- model only
  end;

  ring_entry_t: record
    valid: boolean;
    epoch: epoch_t;
    tag: tag_t;
    dead: boolean;            -- model only
    stale: boolean;           -- model only: a squashed or older store of this SSN
  end;

  tracker_entry_t: record
    valid: boolean;
    tag: tag_t;
    count: count_t;
  end;

  free_t: record
    valid: boolean;
    tag: tag_t;
    keep: boolean;
  end;

  flush_t: record
    valid: boolean;
    restore: ssn_t;
  end;

var
  -- UNIT
  -- P1 to P3 read nothing and decide nothing, so they are one delay stage.
  delay: group_t;
  p4: group_t;
  p5: lane_t;
  ring: array [ring_t] of ring_entry_t;
  tracker: array [track_t] of tracker_entry_t;
  f1: free_t;
  f2: free_t;
  flush_registered: flush_t;

  -- CORE
  live: array [tag_t] of live_t;
  free_list: array [tag_t] of boolean;
  next_ssn: ssn_t;
  inflight: inflight_t;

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

function tracked_count(t: tag_t): count_t;
begin
  for e: track_t do
    if tracker[e].valid & tracker[e].tag = t then
      return tracker[e].count;
    endif;
  endfor;
  return 0;
end;

-- the registered free-entry count is the tracker as it stood at the clock edge
function room(): boolean;
var n: trackn_t;
begin
  n := 0;
  for e: track_t do
    if !tracker[e].valid then n := n + 1; endif;
  endfor;
  return n >= ROOM;
end;

function stores_in_pipeline(): inflight_t;
var n: inflight_t;
begin
  n := 0;
  if delay.valid & delay.has_store then n := n + 1; endif;
  if p4.valid & p4.has_store then n := n + 1; endif;
  return n;
end;

-- mapping instances of t that will still bring a free
function instances(t: tag_t): 0..7;
var n: 0..7;
begin
  n := live[t];
  if f1.valid & f1.tag = t then n := n + 1; endif;
  return n;
end;

procedure clear_group(var g: group_t);
begin
  undefine g;
  g.valid := false;
end;

procedure tracker_take(t: tag_t);
var done: boolean;
begin
  done := false;
  for e: track_t do
    if !done & tracker[e].valid & tracker[e].tag = t then
      assert tracker[e].count < MAXCOUNT "tracker count overflow";
      tracker[e].count := tracker[e].count + 1;
      done := true;
    endif;
  endfor;
  for e: track_t do
    if !done & !tracker[e].valid then
      tracker[e].valid := true;
      tracker[e].tag := t;
      tracker[e].count := 1;
      done := true;
    endif;
  endfor;
  assert done "P5 take with the tracker full";
end;

-- tracker side of an F1 free, returns keep
function tracker_free(t: tag_t): boolean;
begin
  for e: track_t do
    if tracker[e].valid & tracker[e].tag = t then
      tracker[e].count := tracker[e].count - 1;
      if tracker[e].count = 0 then
        undefine tracker[e];
        tracker[e].valid := false;
      endif;
      return true;
    endif;
  endfor;
  return false;
end;

-- INITIAL STATE
startstate "reset"
  undefine delay;
  undefine p4;
  undefine p5;
  undefine ring;
  undefine tracker;
  undefine f1;
  undefine f2;
  undefine flush_registered;
  delay.valid := false;
  p4.valid := false;
  p5.valid := false;
  for i: ring_t do
    ring[i].valid := false;
  endfor;
  for e: track_t do
    tracker[e].valid := false;
  endfor;
  f1.valid := false;
  f2.valid := false;
  flush_registered.valid := false;
  for t: tag_t do
    live[t] := 0;
    free_list[t] := true;
  endfor;
  next_ssn := 0;
  inflight := 0;
endstartstate;

-- CLOCK
-- Each firing is one cycle. The inputs of the cycle are the rule's parameters:
-- a group or a flush at rename, one free at F0, and the retirement of the
-- oldest store. A load that is not predicted changes nothing, so every
-- modelled load is predicted and its distance is free.
ruleset kind: group_kind_t; store_tag: tag_t; distance: distance_t;
        flush: boolean; squashed: inflight_t;
        free_valid: boolean; free_tag: tag_t; retire: boolean do
  rule "cycle"
    (flush -> (kind = G_NONE & squashed <= inflight))
    & (!flush -> squashed = 0)
    & (retire -> (!flush & inflight > stores_in_pipeline()))
    & ((kind = G_STORE | kind = G_STORE_LOAD) -> inflight - (retire ? 1 : 0) < MAXSTORES)
    & ((kind = G_LOAD | kind = G_STORE_LOAD) | distance = 0)
    & (free_valid -> live[free_tag] > 0)
    & ((kind = G_STORE | kind = G_STORE_LOAD) -> (live[store_tag] > 0 | free_list[store_tag]))
  ==>
  var g: group_t;
      lane: lane_t;
      s: ssn_t;
      candidate_valid: boolean;
      candidate: tag_t;
      candidate_dead: boolean;
      candidate_stale: boolean;
      keep: boolean;
      discard: boolean;
      write: boolean;
      write_entry: ring_entry_t;
      store_ssn: ssn_t;
      remap_room: boolean;
  begin
    discard := flush_registered.valid;
    remap_room := room();
    if retire then
      inflight := inflight - 1;
    endif;

    -- P5 tracker take, core applies the prediction
    if p5.valid then
      assert !free_list[p5.tag] "remapped onto a register on the free list";
      assert !p5.dead "remapped onto a reallocated register";
      tracker_take(p5.tag);
      assert live[p5.tag] < MAXLIVE "live bound";
      live[p5.tag] := live[p5.tag] + 1;
    endif;

    -- F1 free after the P5 take
    keep := false;
    if f1.valid then
      keep := tracker_free(f1.tag);
    endif;

    -- P4 remap decision
    g := p4;
    undefine lane;
    lane.valid := false;
    undefine write_entry;
    write := false;
    if g.valid & !discard then
      if g.has_load & !flush then
        s := (g.ssn + (g.has_store ? 1 : 0) + NSSN - 1 - g.distance) % NSSN;
        if g.has_store & s = g.ssn then
          candidate_valid := !g.store_invalid;
          candidate := g.store_tag;
          candidate_dead := g.store_dead;
          candidate_stale := false;
        else
          candidate_valid := ring[ssn_index(s)].valid & ring[ssn_index(s)].epoch = ssn_epoch(s);
          if candidate_valid then
            candidate := ring[ssn_index(s)].tag;
            candidate_dead := ring[ssn_index(s)].dead;
            candidate_stale := ring[ssn_index(s)].stale;
          endif;
        endif;
        if candidate_valid & remap_room & !(f1.valid & f1.tag = candidate) then
          assert !candidate_stale "ring entry of a squashed or older store with the same SSN";
          lane.valid := true;
          lane.tag := candidate;
          lane.dead := candidate_dead;
        endif;
      endif;
      if g.has_store & !flush then
        write := true;
        store_ssn := g.ssn;
        write_entry.valid := !g.store_invalid & !(f1.valid & f1.tag = g.store_tag);
        if write_entry.valid then
          write_entry.epoch := ssn_epoch(g.ssn);
          write_entry.tag := g.store_tag;
          write_entry.dead := g.store_dead;
          write_entry.stale := false;
        endif;
      endif;
    endif;

    -- F1 invalidates ring entries and stores in P1..P4
    if f1.valid then
      for i: ring_t do
        if ring[i].valid & ring[i].tag = f1.tag then
          undefine ring[i];
          ring[i].valid := false;
        endif;
      endfor;
      if delay.valid & delay.has_store & delay.store_tag = f1.tag then
        delay.store_invalid := true;
      endif;
      if p4.valid & p4.has_store & p4.store_tag = f1.tag then
        p4.store_invalid := true;
      endif;
    endif;

    -- P4 ring write
    if write then
      if write_entry.valid then
        ring[ssn_index(store_ssn)] := write_entry;
      else
        undefine ring[ssn_index(store_ssn)];
        ring[ssn_index(store_ssn)].valid := false;
      endif;
    endif;

    -- registered flush clears the window
    if flush_registered.valid then
      for i: ring_t do
        if ring[i].valid & in_window(ring[i].epoch * NRING + i, flush_registered.restore) then
          undefine ring[i];
          ring[i].valid := false;
        endif;
      endfor;
    endif;

    -- F2 keep answer at the core
    if f2.valid & !f2.keep then
      assert instances(f2.tag) = 0 "keep 0 while a mapping still names the register";
      assert !free_list[f2.tag] "keep 0 for a register already on the free list";
      free_list[f2.tag] := true;
    endif;

    -- PIPELINE REGISTERS
    undefine f2;
    f2.valid := f1.valid;
    if f1.valid then
      f2.tag := f1.tag;
      f2.keep := keep;
    endif;
    undefine f1;
    f1.valid := free_valid;
    if free_valid then
      f1.tag := free_tag;
      live[free_tag] := live[free_tag] - 1;
    endif;

    p5 := lane;

    -- the registered flush discards P1..P4
    if discard | !delay.valid then
      clear_group(p4);
    else
      p4 := delay;
    endif;

    -- RENAME INPUT
    clear_group(delay);
    delay.valid := kind != G_NONE & !flush;
    if delay.valid then
      delay.has_store := kind = G_STORE | kind = G_STORE_LOAD;
      delay.has_load := kind = G_LOAD | kind = G_STORE_LOAD;
      delay.ssn := next_ssn;
      if delay.has_store then
        -- model only: a reallocated register holds no older value
        if free_list[store_tag] then
          free_list[store_tag] := false;
          live[store_tag] := 1;
          for i: ring_t do
            if ring[i].valid & ring[i].tag = store_tag then
              ring[i].dead := true;
            endif;
          endfor;
          if p4.valid & p4.has_store & p4.store_tag = store_tag then
            p4.store_dead := true;
          endif;
          if p5.valid & p5.tag = store_tag then
            p5.dead := true;
          endif;
        endif;
        delay.store_tag := store_tag;
        delay.store_invalid := false;
        delay.store_dead := false;
        if ring[ssn_index(next_ssn)].valid & ring[ssn_index(next_ssn)].epoch = ssn_epoch(next_ssn) then
          ring[ssn_index(next_ssn)].stale := true;
        endif;
        next_ssn := (next_ssn + 1) % NSSN;
        inflight := inflight + 1;
      endif;
      if delay.has_load then
        delay.distance := distance;
      endif;
    endif;

    undefine flush_registered;
    flush_registered.valid := flush;
    if flush then
      for k := 1 to MAXSTORES do
        if k <= squashed then
          store_ssn := (next_ssn + NSSN - k) % NSSN;
          if ring[ssn_index(store_ssn)].valid & ring[ssn_index(store_ssn)].epoch = ssn_epoch(store_ssn) then
            ring[ssn_index(store_ssn)].stale := true;
          endif;
        endif;
      endfor;
      next_ssn := (next_ssn + NSSN - squashed) % NSSN;
      inflight := inflight - squashed;
      flush_registered.restore := next_ssn;
    endif;
  endrule;
endruleset;

-- OWNERSHIP
invariant "tracker count equals outstanding remaps"
  forall t: tag_t do
    tracked_count(t) = (instances(t) > 0 ? instances(t) - 1 : 0)
  endforall;

invariant "free register has no mapping"
  forall t: tag_t do
    free_list[t] -> instances(t) = 0
  endforall;

invariant "one tracker entry per tag"
  forall e: track_t do
    forall f: track_t do
      (e != f & tracker[e].valid & tracker[f].valid) -> tracker[e].tag != tracker[f].tag
    endforall
  endforall;

-- DEADLOCK
liveness "tracker drains"
  forall e: track_t do !tracker[e].valid endforall;
