-- Ashford-KVF bank messages: lookup, miss, fill, replay, release and deregistration

const
  LOOKUPS : 3;
  REGS : 2;
  CAPACITY : 2;

  -- Lines 0 and 1 are two pages of key 0, line 2 is a page of key 1.
  LINES : 3;

  -- Seeded faults, set by the make fragment: 1 completes a cancelled
  -- register's lookups and frees it at once, 2 keeps the cache write of a
  -- fill that was taken before the cancel.
  FAULT : 0;

type
  Lookup : 0..LOOKUPS-1;
  Sequence : 0..LOOKUPS;
  Reg : 0..REGS-1;
  Line : 0..LINES-1;

  Status : enum { OK, KEY_INVALID, PAGE_ABSENT };
  Place : enum { Idle, Read, Parked, Listed, Done, Complete };
  RegState : enum { Free, Waiting, Filled, Replaying };
  Phase : enum { Registered, HostCleared, Busy, Deregistered };
  Message : enum { NoMessage, Miss, Fill };

  LookupRecord : record
    place : Place;
    line : Line;
    hit : boolean;
    reserved : boolean;
    reg : Reg;
    retried : boolean;
    after_dereg : boolean;
    status : Status;
    frame : Line;
  end;

  MergeRegister : record
    state : RegState;
    line : Line;
    cancelled : boolean;
    refs : array [Lookup] of boolean;
    stale : array [Lookup] of boolean;
    reserved : boolean;
    status : Status;
    frame : Line;
  end;

  -- one message in flight per tag, either way
  Channel : record
    kind : Message;
    line : Line;
    status : Status;
    frame : Line;
  end;

var
  lookups : array [Lookup] of LookupRecord;
  next_admit : Sequence;
  next_release : Sequence;
  regs : array [Reg] of MergeRegister;
  channel : array [Reg] of Channel;
  retry : array [Lookup] of Lookup;
  retry_count : 0..LOOKUPS;
  cache : array [Line] of boolean;
  host_valid : boolean;
  phase : Phase;

function key_of(n : Line) : 0..1;
begin
  if n < 2 then return 0; end;
  return 1;
end;

function reg_count(r : Reg) : 0..LOOKUPS;
var n : 0..LOOKUPS;
begin
  n := 0;
  for l : Lookup do
    if regs[r].refs[l] then n := n + 1; end;
  end;
  return n;
end;

function no_stale(r : Reg) : boolean;
begin
  return forall l : Lookup do !regs[r].stale[l] end;
end;

procedure free_register(r : Reg);
begin
  undefine regs[r];
  regs[r].state := Free;
  regs[r].reserved := false;
  for l : Lookup do
    regs[r].refs[l] := false;
    regs[r].stale[l] := false;
  end;
end;

procedure complete(l : Lookup; s : Status; f : Line);
begin
  assert lookups[l].place = Read | lookups[l].place = Parked "second completion of one slot";
  lookups[l].place := Done;
  lookups[l].status := s;
  if s = OK then lookups[l].frame := f; else undefine lookups[l].frame; end;
  undefine lookups[l].hit;
  undefine lookups[l].reserved;
  undefine lookups[l].reg;
end;

procedure send_miss(r : Reg);
begin
  if channel[r].kind != NoMessage then
    error "miss on a tag whose fill is still outstanding";
  end;
  channel[r].kind := Miss;
  channel[r].line := regs[r].line;
end;

procedure leave_read(l : Lookup);
begin
  for r : Reg do regs[r].stale[l] := false; end;
end;

startstate "reset"
begin
  for l : Lookup do
    undefine lookups[l];
    lookups[l].place := Idle;
  end;
  next_admit := 0;
  next_release := 0;
  for r : Reg do
    free_register(r);
    undefine channel[r];
    channel[r].kind := NoMessage;
  end;
  undefine retry;
  retry_count := 0;
  for n : Line do cache[n] := false; end;
  host_valid := true;
  phase := Registered;
end;

-- admission and B1 cache read

ruleset n : Line do
  rule "admit"
    next_admit < LOOKUPS & phase != Busy
  ==>
  begin
    lookups[next_admit].place := Read;
    lookups[next_admit].line := n;
    lookups[next_admit].hit := cache[n];
    lookups[next_admit].reserved := false;
    lookups[next_admit].retried := false;
    lookups[next_admit].after_dereg := phase = Deregistered;
    next_admit := next_admit + 1;
  end;
end;

-- B4 merge, allocate or retry, against every register as it stands

ruleset l : Lookup do
  rule "resolve"
    lookups[l].place = Read
  ==>
  var merged : boolean;
  var found : boolean;
  var target : Reg;
  begin
    leave_read(l);
    if lookups[l].reserved then regs[lookups[l].reg].reserved := false; end;

    if lookups[l].hit then
      complete(l, OK, lookups[l].line);
    else
      merged := false;
      for r : Reg do
        if !merged & regs[r].state != Free & !regs[r].cancelled
           & regs[r].line = lookups[l].line & reg_count(r) < CAPACITY then
          merged := true;
          target := r;
        end;
      end;

      found := false;
      if !merged then
        if lookups[l].reserved then
          found := true;
          target := lookups[l].reg;
          assert regs[target].state = Free "reserved register lost";
        else
          for r : Reg do
            if !found & regs[r].state = Free & !regs[r].reserved then
              found := true;
              target := r;
            end;
          end;
        end;
      end;

      if merged | found then
        if found then
          regs[target].state := Waiting;
          regs[target].line := lookups[l].line;
          regs[target].cancelled := false;
          send_miss(target);
        end;
        regs[target].refs[l] := true;
        lookups[l].place := Parked;
        undefine lookups[l].hit;
        undefine lookups[l].reserved;
        undefine lookups[l].reg;
      else
        assert !lookups[l].retried "retry sent back to the list";
        retry[retry_count] := l;
        retry_count := retry_count + 1;
        lookups[l].place := Listed;
        undefine lookups[l].hit;
        undefine lookups[l].reserved;
        undefine lookups[l].reg;
      end;
    end;
  end;
end;

-- retry re-entry at B1, with a free register held for it

ruleset r : Reg do
  rule "retry"
    retry_count > 0 & regs[r].state = Free & !regs[r].reserved
    & !(exists q : Reg do q < r & regs[q].state = Free & !regs[q].reserved end)
  ==>
  var l : Lookup;
  begin
    l := retry[0];
    for k := 0 to LOOKUPS - 2 do
      if k + 1 < retry_count then retry[k] := retry[k + 1]; end;
    end;
    undefine retry[retry_count - 1];
    retry_count := retry_count - 1;

    regs[r].reserved := true;
    lookups[l].place := Read;
    lookups[l].hit := cache[lookups[l].line];
    lookups[l].reserved := true;
    lookups[l].reg := r;
    lookups[l].retried := true;
  end;
end;

-- fetch engine reads the host table and answers each miss once

ruleset r : Reg do
ruleset present : boolean do
  rule "fetch"
    channel[r].kind = Miss & (present | host_valid | key_of(channel[r].line) = 1)
  ==>
  begin
    channel[r].kind := Fill;
    if !host_valid & key_of(channel[r].line) = 0 then
      channel[r].status := KEY_INVALID;
      undefine channel[r].frame;
    elsif present then
      channel[r].status := OK;
      channel[r].frame := channel[r].line;
    else
      channel[r].status := PAGE_ABSENT;
      undefine channel[r].frame;
    end;
  end;
end;
end;

-- fill taken by its register at once

ruleset r : Reg do
  rule "fill"
    channel[r].kind = Fill
  ==>
  begin
    if regs[r].state != Waiting then
      error "fill for a register that is not waiting";
    end;
    if regs[r].line != channel[r].line then
      error "fill for another key or page";
    end;
    regs[r].state := Filled;
    regs[r].status := channel[r].status;
    if channel[r].status = OK then regs[r].frame := channel[r].frame; end;
    undefine channel[r];
    channel[r].kind := NoMessage;
  end;
end;

-- cache write in a B0 pause, seen by every later cache read

ruleset r : Reg do
  rule "write caches"
    regs[r].state = Filled
  ==>
  begin
    if regs[r].status = OK & (FAULT = 2 | !regs[r].cancelled) then
      cache[regs[r].line] := true;
    end;
    for l : Lookup do
      regs[r].stale[l] := lookups[l].place = Read & !lookups[l].hit;
    end;
    regs[r].state := Replaying;
  end;
end;

-- replay of one parked lookup against the fill

ruleset r : Reg do
ruleset l : Lookup do
  rule "replay"
    regs[r].state = Replaying & regs[r].refs[l]
  ==>
  begin
    if lookups[l].place != Parked then
      error "replay of a slot that is not parked";
    end;
    regs[r].refs[l] := false;
    if regs[r].cancelled then
      complete(l, KEY_INVALID, lookups[l].line);
    elsif regs[r].status = OK then
      complete(l, OK, regs[r].frame);
    else
      complete(l, regs[r].status, lookups[l].line);
    end;
  end;
end;
end;

ruleset r : Reg do
  rule "free"
    regs[r].state = Replaying & reg_count(r) = 0 & no_stale(r)
  ==>
  begin
    free_register(r);
  end;
end;

-- deregistration of key 0, host table first

rule "host clears key"
  phase = Registered
==>
begin
  host_valid := false;
  phase := HostCleared;
end;

rule "deregister"
  phase = HostCleared
==>
begin
  for r : Reg do
    if regs[r].state != Free & key_of(regs[r].line) = 0 then
      if FAULT = 1 then
        for l : Lookup do
          if regs[r].refs[l] then complete(l, KEY_INVALID, lookups[l].line); end;
        end;
        free_register(r);
      else
        regs[r].cancelled := true;
      end;
    end;
  end;
  phase := Busy;
end;

rule "sweep"
  phase = Busy
==>
begin
  for n : Line do
    if key_of(n) = 0 then cache[n] := false; end;
  end;
  phase := Deregistered;
end;

-- release of the queue head and its result

rule "release"
  next_release < LOOKUPS & lookups[next_release].place = Done
==>
var l : Lookup;
begin
  l := next_release;
  if lookups[l].status = OK then
    assert lookups[l].frame = lookups[l].line "result carries another page's frame";
  end;
  if lookups[l].after_dereg & key_of(lookups[l].line) = 0 then
    assert lookups[l].status = KEY_INVALID "deregistered key returned an address";
  end;
  undefine lookups[l];
  lookups[l].place := Complete;
  next_release := next_release + 1;
end;

-- ownership

invariant "every parked lookup has exactly one reference"
  forall l : Lookup do
    (lookups[l].place = Parked) = (exists r : Reg do regs[r].refs[l] end)
    & forall r : Reg do forall q : Reg do
        (r != q) -> !(regs[r].refs[l] & regs[q].refs[l])
      end end
  end;

invariant "every listed lookup is on the retry list once"
  forall l : Lookup do
    (lookups[l].place = Listed) =
      (exists k : Lookup do k < retry_count & retry[k] = l end)
  end;

invariant "register within its capacity"
  forall r : Reg do reg_count(r) <= CAPACITY end;

invariant "only free registers are reserved"
  forall r : Reg do regs[r].reserved -> regs[r].state = Free end;

invariant "a cancelled register holds only its own key"
  forall r : Reg do
    (regs[r].state != Free & regs[r].cancelled) -> key_of(regs[r].line) = 0
  end;

-- deadlock

liveness "every lookup completes"
  forall l : Lookup do lookups[l].place = Complete end;
