-- Ashford-KVF bank pipeline B0 to B5, one rule firing per core_clk cycle

const
  LOOKUPS : 4;
  REGS : 2;
  CAPACITY : 2;
  LINES : 2;
  RES_LATENCY : 3;

  -- A release may come three cycles after the lookup's done in B3, a cycle
  -- earlier than the top can send it, so every later release is covered.
  -- One cycle less and the release reads the slot as B5 writes it.
  RELEASE_GAP : 3;

  -- Cut from 16 so that four lookups can reach the skip.
  REPLAY_WAIT : 2;

  -- The queue also holds one lookup of another bank, which hits there.
  OTHER : true;
  QUEUE : LOOKUPS + 1;

  -- Deregistration of the key of page 0, with the sweep cut to two cycles.
  -- The make fragment runs it as a second configuration.
  DEREG : false;
  SWEEP : 2;

  -- Seeded faults, set by the make fragment: 1 drops the B2..B4 match
  -- update, 2 lets the replay engine and the retry list read a reference
  -- before B5 has written its slot, 3 re-enters a retry only in the cycle
  -- after a register frees and reserves nothing for it, 4 gives the slot
  -- read port to replays ahead of releases, 5 leaves a freed register's
  -- bit in carried match vectors, 6 lets a release come one cycle earlier,
  -- 7 lets a cancelled register's fill write the caches.
  FAULT : 0;

type
  Lookup : 0..LOOKUPS-1;
  Sequence : 0..LOOKUPS;
  Position : 0..QUEUE;
  Reg : 0..REGS-1;
  Line : 0..LINES-1;
  Stage : 0..5;
  ResStage : 1..RES_LATENCY;

  Place : enum { Idle, InPipe, Parked, Listed, Done, Released, Complete };
  SlotData : enum { Empty, Request, Result };
  Kind : enum { Bubble, Fresh, Retry, Replay, Write };
  RegState : enum { Free, Waiting, Filled, Writing, Replaying };
  Reference : enum { NoRef, Unwritten, Written };
  Phase : enum { Registered, HostCleared, Sweeping, Deregistered };

  LookupRecord : record
    place : Place;
    line : Line;
    seq : 0..QUEUE-1;
    age : 0..RELEASE_GAP;
    slot : SlotData;
    retried : boolean;
    done_sent : boolean;
    after_dereg : boolean;
    ok : boolean;
  end;

  -- Fresh and Retry carry hit, match and stale. Retry also carries its
  -- reserved register in reg, Write the register whose fill it writes.
  Entry : record
    kind : Kind;
    id : Lookup;
    line : Line;
    hit : boolean;
    ok : boolean;
    parks : boolean;
    reg : Reg;
    match : array [Reg] of boolean;
    stale : array [Reg] of boolean;
  end;

  MergeRegister : record
    state : RegState;
    line : Line;
    refs : array [Lookup] of Reference;
    reserved : boolean;
    miss_out : boolean;
    fill_ok : boolean;
    cancelled : boolean;
    after_clear : boolean;
  end;

  RetryEntry : record
    id : Lookup;
    written : boolean;
  end;

  ResponseStage : record
    valid : boolean;
    id : Lookup;
  end;

var
  lookups : array [Lookup] of LookupRecord;
  next_admit : Sequence;
  next_seq : Position;
  next_release : Position;
  next_response : Position;
  other_place : Place;
  other_seq : 0..QUEUE-1;
  other_response : array [ResStage] of boolean;
  held : ResponseStage;

  pipe : array [Stage] of Entry;
  regs : array [Reg] of MergeRegister;
  last_alloc_valid : boolean;
  last_alloc : Reg;
  freed_last : boolean;

  retry : array [Lookup] of RetryEntry;
  retry_count : 0..LOOKUPS;

  cache : array [Line] of boolean;
  phase : Phase;
  sweep_left : 0..SWEEP;

  replay_wait : 0..REPLAY_WAIT;
  stat_replay_wait : boolean;

  response : array [ResStage] of ResponseStage;

-- helpers

function live(r : Reg) : boolean;
begin
  return regs[r].state != Free & !regs[r].cancelled;
end;

function reg_count(r : Reg) : 0..LOOKUPS;
var n : 0..LOOKUPS;
begin
  n := 0;
  for l : Lookup do
    if regs[r].refs[l] != NoRef then n := n + 1; end;
  end;
  return n;
end;

function readable(x : Reference) : boolean;
begin
  if FAULT = 2 then return x != NoRef; end;
  return x = Written;
end;

function is_lookup(e : Entry) : boolean;
begin
  return e.kind = Fresh | e.kind = Retry;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.kind := Bubble;
end;

procedure new_lookup_entry(var e : Entry; k : Kind; l : Lookup);
begin
  undefine e;
  e.kind := k;
  e.id := l;
  e.line := lookups[l].line;
  for r : Reg do
    e.match[r] := false;
    e.stale[r] := false;
  end;
end;

procedure free_register(r : Reg);
begin
  undefine regs[r];
  regs[r].state := Free;
  regs[r].reserved := false;
  regs[r].miss_out := false;
  for l : Lookup do regs[r].refs[l] := NoRef; end;
  for s : Stage do
    if is_lookup(pipe[s]) then
      if FAULT != 5 then pipe[s].match[r] := false; end;
      pipe[s].stale[r] := false;
    end;
  end;
end;

procedure send_done(l : Lookup; ok : boolean);
begin
  assert lookups[l].place = InPipe "done for a lookup not in the pipeline";
  assert !lookups[l].done_sent "second done for one slot";
  lookups[l].done_sent := true;
  lookups[l].place := Done;
  lookups[l].age := 0;
  if DEREG then lookups[l].ok := ok; end;
end;

-- B4 merge or allocate

procedure decide(var e : Entry);
var merged : boolean;
var target : Reg;
var found : boolean;
begin
  merged := false;
  for r : Reg do
    if !merged & e.match[r] & live(r) & reg_count(r) < CAPACITY then
      merged := true;
      target := r;
    end;
  end;

  if merged then
    regs[target].refs[e.id] := Unwritten;
    lookups[e.id].place := Parked;
    if e.kind = Retry & FAULT != 3 then regs[e.reg].reserved := false; end;
  else
    found := false;
    if e.kind = Retry & FAULT != 3 then
      found := true;
      target := e.reg;
      assert regs[target].state = Free & regs[target].reserved "reserved register lost";
    else
      for r : Reg do
        if !found & regs[r].state = Free & !regs[r].reserved then
          found := true;
          target := r;
        end;
      end;
    end;

    if found then
      -- exactly one miss per page unless a register of that page is full
      for r : Reg do
        assert !(live(r) & regs[r].line = e.line & reg_count(r) < CAPACITY)
          "second miss for a page whose register has room";
      end;
      regs[target].state := Waiting;
      regs[target].line := e.line;
      regs[target].reserved := false;
      regs[target].refs[e.id] := Unwritten;
      regs[target].miss_out := true;
      regs[target].cancelled := false;
      regs[target].after_clear := phase != Registered;
      last_alloc_valid := true;
      last_alloc := target;
      lookups[e.id].place := Parked;
    else
      assert FAULT = 3 | !lookups[e.id].retried "retry sent back to the list";
      retry[retry_count].id := e.id;
      retry[retry_count].written := false;
      retry_count := retry_count + 1;
      lookups[e.id].place := Listed;
    end;
  end;
  e.parks := true;
end;

-- one core_clk cycle

procedure cycle(admit_line : 0..LINES; admit_other : boolean;
                fill_reg : 0..REGS; fill_ok : boolean; release : boolean;
                dereg : boolean);
var port_busy : boolean;
var b0 : Entry;
var b0_taken : boolean;
var alloc_before : boolean;
var head : Lookup;
var replay_pending : boolean;
var picked : boolean;
var pick_reg : Reg;
var pick_id : Lookup;
var free_found : boolean;
var free_reg : Reg;
var any_stale : boolean;
var release_here : boolean;
var out : Lookup;
begin
  clear_entry(b0);
  b0_taken := phase = Sweeping;
  port_busy := false;
  alloc_before := last_alloc_valid;
  last_alloc_valid := false;

  -- client bus, fixed latency after each bank's release
  if response[RES_LATENCY].valid & other_response[RES_LATENCY] then
    error "two results on one client bus in one cycle";
  end;
  if response[RES_LATENCY].valid then
    out := response[RES_LATENCY].id;
    assert lookups[out].place = Released "result without release";
    assert lookups[out].seq = next_response "queue results out of order";
    undefine lookups[out];
    lookups[out].place := Complete;
    next_response := next_response + 1;
  end;
  if other_response[RES_LATENCY] then
    assert other_seq = next_response "queue results out of order";
    other_place := Complete;
    undefine other_seq;
    next_response := next_response + 1;
  end;
  for k := RES_LATENCY to 2 by -1 do
    response[k] := response[k - 1];
    other_response[k] := other_response[k - 1];
  end;
  undefine response[1];
  response[1].valid := false;
  other_response[1] := false;

  -- release of the queue head to its bank
  release_here := false;
  if release then
    if other_place = Done & other_seq = next_release then
      other_place := Released;
      other_response[1] := true;
    else
      for l : Lookup do
        if lookups[l].place = Done then
          if lookups[l].seq = next_release then head := l; end;
        end;
      end;
      if lookups[head].after_dereg & lookups[head].line = 0 then
        assert !lookups[head].ok "deregistered key returned an address";
      end;
      lookups[head].place := Released;
      undefine lookups[head].age;
      release_here := true;
    end;
    next_release := next_release + 1;
  end;

  -- release wins the slot read port
  if release_here & FAULT != 4 then
    assert lookups[head].slot = Result "release read a slot without its result";
    response[1].valid := true;
    response[1].id := head;
    port_busy := true;
  end;
  if release_here & FAULT = 4 then
    held.valid := true;
    held.id := head;
  end;

  -- B1 cache read and merge compare
  if is_lookup(pipe[1]) then
    pipe[1].hit := cache[pipe[1].line];
    for r : Reg do
      pipe[1].match[r] := live(r) & regs[r].line = pipe[1].line;
    end;
  end;

  -- B1 fill write bubble
  if pipe[1].kind = Write then
    if regs[pipe[1].reg].fill_ok & (FAULT = 7 | !regs[pipe[1].reg].cancelled) then
      cache[regs[pipe[1].reg].line] := true;
    end;
    for s := 2 to 4 do
      if is_lookup(pipe[s]) then pipe[s].stale[pipe[1].reg] := true; end;
    end;
    regs[pipe[1].reg].state := Replaying;
  end;

  -- B2..B4 compare with last cycle's allocation
  if FAULT != 1 & alloc_before & live(last_alloc) then
    for s := 2 to 4 do
      if is_lookup(pipe[s]) & regs[last_alloc].line = pipe[s].line then
        pipe[s].match[last_alloc] := true;
      end;
    end;
  end;

  -- B3 done for hits and replays
  if (is_lookup(pipe[3]) & pipe[3].hit) | pipe[3].kind = Replay then
    send_done(pipe[3].id, pipe[3].kind != Replay | DEREG & pipe[3].ok);
  end;

  -- B4 loop
  if is_lookup(pipe[4]) then
    if pipe[4].hit then
      if pipe[4].kind = Retry & FAULT != 3 then regs[pipe[4].reg].reserved := false; end;
      pipe[4].parks := false;
    else
      decide(pipe[4]);
    end;
  end;

  -- slot and register reads, which see the slot before this cycle's write

  -- fill write needs only a B0 bubble
  for r : Reg do
    if !b0_taken & regs[r].state = Filled then
      b0_taken := true;
      b0.kind := Write;
      b0.reg := r;
      regs[r].state := Writing;
    end;
  end;

  -- replay engine
  picked := false;
  for r : Reg do
    for l : Lookup do
      if !picked & regs[r].state = Replaying & readable(regs[r].refs[l]) then
        picked := true;
        pick_reg := r;
        pick_id := l;
      end;
    end;
  end;
  replay_pending := picked;
  if picked & !port_busy & !b0_taken then
    assert lookups[pick_id].slot = Request "replay read a slot before its lookup was written";
    assert regs[pick_reg].line = lookups[pick_id].line "replay took the fill of another page";
    regs[pick_reg].refs[pick_id] := NoRef;
    lookups[pick_id].place := InPipe;
    b0.kind := Replay;
    b0.id := pick_id;
    b0.line := regs[pick_reg].line;
    if DEREG then b0.ok := regs[pick_reg].fill_ok & !regs[pick_reg].cancelled; end;
    b0_taken := true;
    port_busy := true;
    replay_pending := false;
    replay_wait := 0;
  end;

  -- seeded fault: the release reads only after the replay
  if held.valid & !port_busy then
    assert lookups[held.id].slot = Result "release read a slot without its result";
    response[1] := held;
    undefine held;
    held.valid := false;
    port_busy := true;
  end;

  -- stat_replay_wait counts cycles a release took the port from a replay
  if !replay_pending then
    replay_wait := 0;
  elsif release_here & replay_wait < REPLAY_WAIT then
    replay_wait := replay_wait + 1;
  end;
  stat_replay_wait := replay_wait = REPLAY_WAIT;

  -- retry list, with a register reserved until the retry passes B4
  free_found := false;
  for r : Reg do
    if !free_found & regs[r].state = Free & !regs[r].reserved then
      free_found := true;
      free_reg := r;
    end;
  end;
  if retry_count > 0 & free_found & !port_busy & !b0_taken
     & (FAULT = 2 | retry[0].written) & (FAULT != 3 | freed_last) then
    assert lookups[retry[0].id].slot = Request "retry read a slot before its lookup was written";
    new_lookup_entry(b0, Retry, retry[0].id);
    if FAULT != 3 then
      b0.reg := free_reg;
      regs[free_reg].reserved := true;
    end;
    lookups[retry[0].id].place := InPipe;
    lookups[retry[0].id].retried := true;
    for k := 0 to LOOKUPS - 2 do
      if k + 1 < retry_count then retry[k] := retry[k + 1]; end;
    end;
    undefine retry[retry_count - 1];
    retry_count := retry_count - 1;
    b0_taken := true;
    port_busy := true;
  end;

  -- B0 admits only into a cycle nobody else took
  if admit_line < LINES & !b0_taken then
    lookups[next_admit].place := InPipe;
    lookups[next_admit].line := admit_line;
    lookups[next_admit].slot := Empty;
    lookups[next_admit].retried := false;
    lookups[next_admit].done_sent := false;
    lookups[next_admit].seq := next_seq;
    lookups[next_admit].after_dereg := phase = Deregistered;
    new_lookup_entry(b0, Fresh, next_admit);
    next_admit := next_admit + 1;
    next_seq := next_seq + 1;
    b0_taken := true;
  end;
  if admit_other then
    other_place := Done;
    other_seq := next_seq;
    next_seq := next_seq + 1;
  end;

  -- B5 slot write
  if pipe[5].kind = Replay then
    lookups[pipe[5].id].slot := Result;
  elsif is_lookup(pipe[5]) then
    if pipe[5].parks then
      lookups[pipe[5].id].slot := Request;
      for r : Reg do
        if regs[r].refs[pipe[5].id] = Unwritten then regs[r].refs[pipe[5].id] := Written; end;
      end;
      for k : Lookup do
        if k < retry_count then
          if retry[k].id = pipe[5].id then retry[k].written := true; end;
        end;
      end;
    else
      lookups[pipe[5].id].slot := Result;
    end;
  end;

  -- shift
  for s := 5 to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[0] := b0;
  if pipe[2].kind = Write then clear_entry(pipe[2]); end;

  -- fill taken at once
  if fill_reg < REGS then
    regs[fill_reg].state := Filled;
    regs[fill_reg].miss_out := false;
    regs[fill_reg].fill_ok := fill_ok;
  end;

  -- deregistration, host table first, then cancel and sweep with B0 paused
  if dereg & phase = Registered then
    phase := HostCleared;
  elsif dereg then
    for r : Reg do
      if live(r) & regs[r].line = 0 then
        regs[r].cancelled := true;
        for s : Stage do
          if is_lookup(pipe[s]) then pipe[s].match[r] := false; end;
        end;
      end;
    end;
    phase := Sweeping;
    sweep_left := SWEEP;
  elsif phase = Sweeping then
    sweep_left := sweep_left - 1;
    if sweep_left = 0 then
      cache[0] := false;
      phase := Deregistered;
    end;
  end;

  -- register frees once replayed and no earlier cache reader is left before B4
  freed_last := false;
  for r : Reg do
    if regs[r].state = Replaying & reg_count(r) = 0 then
      any_stale := false;
      for s := 2 to 4 do
        if is_lookup(pipe[s]) then
          if pipe[s].stale[r] then any_stale := true; end;
        end;
      end;
      if !any_stale then
        free_register(r);
        freed_last := true;
      end;
    end;
  end;

  -- done ages toward the earliest release
  for l : Lookup do
    if lookups[l].place = Done & lookups[l].age < RELEASE_GAP then
      lookups[l].age := lookups[l].age + 1;
    end;
  end;
end;

function can_release() : boolean;
begin
  if next_release = QUEUE then return false; end;
  if other_place = Done & other_seq = next_release then return true; end;
  if stat_replay_wait | held.valid then return false; end;
  return exists l : Lookup do
    lookups[l].place = Done & lookups[l].seq = next_release
    & (lookups[l].age = RELEASE_GAP | FAULT = 6 & lookups[l].age = RELEASE_GAP - 1)
  end;
end;

procedure reset();
begin
  for l : Lookup do
    undefine lookups[l];
    lookups[l].place := Idle;
  end;
  next_admit := 0;
  next_seq := 0;
  next_release := 0;
  next_response := 0;
  if OTHER then other_place := Idle; else other_place := Complete; end;
  undefine other_seq;
  undefine held;
  held.valid := false;
  for s : Stage do clear_entry(pipe[s]); end;
  for r : Reg do
    undefine regs[r];
    regs[r].state := Free;
    regs[r].reserved := false;
    regs[r].miss_out := false;
    for l : Lookup do regs[r].refs[l] := NoRef; end;
  end;
  last_alloc_valid := false;
  undefine last_alloc;
  freed_last := false;
  undefine retry;
  retry_count := 0;
  for n : Line do cache[n] := false; end;
  phase := Registered;
  undefine sweep_left;
  replay_wait := 0;
  stat_replay_wait := false;
  for k : ResStage do
    undefine response[k];
    response[k].valid := false;
    other_response[k] := false;
  end;
end;

startstate "reset"
begin
  reset();
end;

-- A drained bank starts again, so that a state in which nothing can move is a
-- stuttering deadlock and not the end of a run.
rule "restart"
  other_place = Complete & forall l : Lookup do lookups[l].place = Complete end
==>
begin
  reset();
end;

ruleset admit_line : 0..LINES do
ruleset admit_other : boolean do
ruleset fill_reg : 0..REGS do
ruleset fill_ok : boolean do
ruleset release : boolean do
ruleset dereg : boolean do
  rule "cycle"
    (admit_line = LINES | next_admit < LOOKUPS)
    & (!admit_other | OTHER & other_place = Idle)
    & (fill_reg = REGS & fill_ok | fill_reg < REGS & regs[fill_reg].miss_out)
    & (!release | can_release())
    & (!dereg | DEREG & (phase = Registered | phase = HostCleared))
    & (!fill_ok | fill_reg = REGS | !(regs[fill_reg].after_clear & regs[fill_reg].line = 0))
  ==>
  begin
    cycle(admit_line, admit_other, fill_reg, fill_ok, release, dereg);
  end;
end;
end;
end;
end;
end;
end;

-- ownership

invariant "every parked lookup has exactly one reference"
  forall l : Lookup do
    (lookups[l].place = Parked) =
      (exists r : Reg do regs[r].refs[l] != NoRef end)
  end;

invariant "a lookup is referenced by at most one register"
  forall l : Lookup do
    forall r : Reg do
      forall q : Reg do
        (r != q) -> !(regs[r].refs[l] != NoRef & regs[q].refs[l] != NoRef)
      end
    end
  end;

invariant "every listed lookup is on the retry list once"
  forall l : Lookup do
    (lookups[l].place = Listed) =
      (exists k : Lookup do k < retry_count & retry[k].id = l end)
  end;

invariant "every lookup in the pipeline is in a stage"
  forall l : Lookup do
    (lookups[l].place = InPipe) ->
      (exists s : Stage do
         (pipe[s].kind = Fresh | pipe[s].kind = Retry | pipe[s].kind = Replay)
         & pipe[s].id = l
       end)
  end;

invariant "register within its capacity"
  forall r : Reg do reg_count(r) <= CAPACITY end;

invariant "only free registers are reserved"
  forall r : Reg do regs[r].reserved -> regs[r].state = Free end;
