-- stripes, filing, release, read and resync of the deskew buffer at message level
-- scaled: 2 planes, 2 slots, sequence modulo 8, one payload word written with the trailer, loss of lock after
-- 2 bad events
-- a link sends any sequence in any order, which covers losses, jumps, corruption and sender restarts
-- HUNT and PRESYNC are merged: a plane enters SYNC at any expected sequence within reach of the head
-- a plane in SYNC that drifts out of reach is far: it is not active, its E is dropped, and it may come back
-- within reach at any E or lose its lock
-- a plane that leaves SYNC counts once more for the starts within reach; the E that the design keeps for the
-- later heads is left out
-- a ghost bit per slot and plane checks that a released cell's valid planes hold that cell's data
-- the pointers load in one step from the slowest plane in SYNC, where the design searches over several cycles

const
  PLANES: 2;
  SLOTS: 2;
  MODULUS: 8;
  LOSE_BAD: 2;
  JUMP: SLOTS - 1;
  REACH: SLOTS;
  IN_FLIGHT: 1;

type
  plane_t: scalarset(PLANES);
  seq_t: 0..MODULUS-1;
  slot_t: 0..SLOTS-1;
  offset_t: -(MODULUS/2)..MODULUS/2-1;
  stripe_t: record
    seq: seq_t;
    granted: boolean;
  end;

var
  -- plane receivers
  in_sync: array [plane_t] of boolean;
  far: array [plane_t] of boolean;
  expected: array [plane_t] of seq_t;
  bad: array [plane_t] of 0..LOSE_BAD-1;
  miss: array [plane_t] of boolean;
  busy: array [plane_t] of boolean;
  stripe: array [plane_t] of stripe_t;

  -- deskew control
  ptr_valid: boolean;
  rp: seq_t;
  op: seq_t;
  resync: boolean;
  valid: array [slot_t] of array [plane_t] of boolean;
  erased: array [slot_t] of array [plane_t] of boolean;
  started: array [slot_t] of boolean;
  mask: array [slot_t] of array [plane_t] of boolean;

  -- ghost: an intact stripe in sequence for the cell whose miss is on its way
  in_step: array [plane_t] of boolean;

  -- ghost: the slot holds the data of the cell it stands for, and the valid filings made
  holds: array [slot_t] of array [plane_t] of boolean;
  filed: array [slot_t] of array [plane_t] of boolean;

function diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function signed(a: seq_t; b: seq_t): offset_t;
begin
  if diff(a, b) >= MODULUS/2 then
    return diff(a, b) - MODULUS;
  end;
  return diff(a, b);
end;

function slot(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

function in_window(s: seq_t): boolean;
begin
  if !ptr_valid then
    return false;
  end;
  return diff(s, rp) <= diff((op + SLOTS - 1) % MODULUS, rp);
end;

function released_cell(s: seq_t): boolean;
begin
  if !ptr_valid then
    return false;
  end;
  return diff(s, op) < diff(rp, op);
end;

function is_active(p: plane_t): boolean;
begin
  if !ptr_valid | !in_sync[p] | far[p] then
    return false;
  end;
  return signed(expected[p], rp) >= -REACH & signed(expected[p], rp) <= REACH;
end;

function in_reach(s: seq_t): boolean;
begin
  return !ptr_valid | (signed(s, rp) >= -REACH & signed(s, rp) <= REACH);
end;

function write_open(p: plane_t; s: seq_t): boolean;
begin
  return in_sync[p] & !far[p] & ptr_valid & !resync & in_window(s);
end;

function settled(p: plane_t): boolean;
begin
  if !is_active(p) | resync then
    return true;
  end;
  return valid[slot(rp)][p] | erased[slot(rp)][p] | signed(expected[p], rp) >= 1;
end;

function all_settled(): boolean;
begin
  for p: plane_t do
    if !settled(p) then
      return false;
    end;
  end;
  return true;
end;

function buffer_empty(): boolean;
begin
  for s: slot_t do
    for p: plane_t do
      if valid[s][p] | erased[s][p] then
        return false;
      end;
    end;
  end;
  return rp = op;
end;

-- a flag in a slot that has not been released keeps the drain going during resync
function flag_pending(): boolean;
var c: seq_t;
begin
  for k := 0 to SLOTS - 1 do
    c := (rp + k) % MODULUS;
    if in_window(c) then
      for p: plane_t do
        if valid[slot(c)][p] | erased[slot(c)][p] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure end_stripe(p: plane_t);
begin
  busy[p] := false;
  undefine stripe[p];
end;

procedure go_far(p: plane_t);
begin
  far[p] := true;
  undefine expected[p];
  undefine bad[p];
  miss[p] := false;
  in_step[p] := false;
  end_stripe(p);
end;

procedure drop_lock(p: plane_t);
begin
  go_far(p);
  in_sync[p] := false;
  far[p] := false;
end;

-- a plane that leaves SYNC still counts as active for the starts, with the E of its last lock action
procedure leave(p: plane_t);
var c: seq_t;
begin
  if !resync & is_active(p) then
    for k := 0 to SLOTS - 1 do
      c := (rp + k) % MODULUS;
      if in_window(c) & signed(expected[p], c) >= 1 then
        started[slot(c)] := true;
      end;
    end;
  end;
  drop_lock(p);
end;

procedure count_bad(p: plane_t);
begin
  if bad[p] = LOSE_BAD - 1 then
    leave(p);
  else
    bad[p] := bad[p] + 1;
  end;
end;

procedure file(p: plane_t; s: seq_t; as_valid: boolean);
begin
  if in_window(s) & !resync then
    assert !released_cell(s) "filing into a released cell";
    if as_valid then
      assert holds[slot(s)][p] "valid filed without the stripe's data in the slot";
      valid[slot(s)][p] := true;
      filed[slot(s)][p] := true;
    else
      erased[slot(s)][p] := true;
    end;
  end;
end;

-- sequences are shifted by a multiple of the slot count so that rp, or else some plane's E, lies in 0..SLOTS-1
procedure shift(var s: seq_t; k: seq_t);
begin
  if !isundefined(s) then
    s := (s + MODULUS - k) % MODULUS;
  end;
end;

procedure normalise();
var k: seq_t;
begin
  k := 0;
  if ptr_valid then
    k := rp - rp % SLOTS;
  else
    for p: plane_t do
      if k = 0 & in_sync[p] & !far[p] then
        k := expected[p] - expected[p] % SLOTS;
      end;
    end;
  end;
  shift(rp, k);
  shift(op, k);
  for p: plane_t do
    shift(expected[p], k);
    if busy[p] then
      shift(stripe[p].seq, k);
    end;
  end;
end;

-- resync, drain, deadline starts and grant withdrawal follow every step
procedure update_control();
var c: seq_t;
var any_active: boolean;
begin
  for p: plane_t do
    if in_sync[p] & !far[p] & !in_reach(expected[p]) then
      go_far(p);
    end;
  end;

  if ptr_valid then
    any_active := false;
    for p: plane_t do
      if is_active(p) then
        any_active := true;
      end;
    end;
    if !any_active then
      resync := true;
    end;
  end;

  if ptr_valid then
    if resync & buffer_empty() then
      ptr_valid := false;
      resync := false;
      undefine rp;
      undefine op;
      -- the old contents stand for no cell once the pointers reload
      for s: slot_t do
        started[s] := false;
        for p: plane_t do
          holds[s][p] := false;
        end;
      end;
    end;
  end;
  -- deadline starts
  if ptr_valid & !resync then
    for k := 0 to SLOTS - 1 do
      c := (rp + k) % MODULUS;
      if in_window(c) then
        for p: plane_t do
          if is_active(p) & signed(expected[p], c) >= 1 then
            started[slot(c)] := true;
          end;
          -- a flag starts its cell, so a plane that files it and loses lock at the same trailer still does
          if valid[slot(c)][p] | erased[slot(c)][p] then
            started[slot(c)] := true;
          end;
        end;
      end;
    end;

    -- head start
    for p: plane_t do
      if in_sync[p] & (!is_active(p) | signed(expected[p], rp) >= 1) then
        started[slot(rp)] := true;
      end;
    end;
  end;

  for p: plane_t do
    if busy[p] then
      if !write_open(p, stripe[p].seq) then
        stripe[p].granted := false;
      end;
    end;
  end;

  -- the ghost bit matters only under a valid flag or a granted stripe, so it is dropped elsewhere
  for p: plane_t do
    for s: slot_t do
      if !valid[s][p] & !(busy[p] & stripe[p].granted & slot(stripe[p].seq) = s) then
        holds[s][p] := false;
      end;
    end;
  end;
  normalise();
end;

startstate
  for p: plane_t do
    in_sync[p] := false;
    far[p] := false;
    undefine expected[p];
    undefine bad[p];
    miss[p] := false;
    in_step[p] := false;
    busy[p] := false;
    undefine stripe[p];
  end;
  ptr_valid := false;
  undefine rp;
  undefine op;
  resync := false;
  for s: slot_t do
    started[s] := false;
    undefine mask[s];
    for p: plane_t do
      valid[s][p] := false;
      erased[s][p] := false;
      holds[s][p] := false;
      filed[s][p] := false;
    end;
  end;
end;

ruleset p: plane_t do

  ruleset s: seq_t do
    rule "plane reaches SYNC"
      !in_sync[p] & in_reach(s)
    ==>
    begin
      in_sync[p] := true;
      expected[p] := s;
      bad[p] := 0;
      update_control();
    end;

    ruleset b: 0..LOSE_BAD-1 do
      rule "far plane comes within reach"
        in_sync[p] & far[p] & in_reach(s)
      ==>
      begin
        far[p] := false;
        expected[p] := s;
        bad[p] := b;
        update_control();
      end;
    end;
  end;

  rule "far plane loses lock"
    in_sync[p] & far[p]
  ==>
  begin
    drop_lock(p);
    update_control();
  end;

  -- a stripe at E that is not intact stands for every sequence that is neither E nor a jump
  ruleset k: 0..JUMP do
    rule "stripe header"
      in_sync[p] & !far[p]
    ==>
    var s: seq_t;
    begin
      s := (expected[p] + k) % MODULUS;
      if busy[p] then
        count_bad(p);
      end;
      if in_sync[p] then
        busy[p] := true;
        stripe[p].seq := s;
        stripe[p].granted := false;
        -- a plane writes a slot at most once for each cell
        if write_open(p, s) & !valid[slot(s)][p] & !erased[slot(s)][p] then
          stripe[p].granted := diff(s, expected[p]) <= JUMP;
        end;
      end;
      update_control();
    end;
  end;

  -- the payload is written as the trailer arrives; good tells whether the stripe is intact
  ruleset good: boolean do
  rule "payload and trailer"
    busy[p]
  ==>
  var s: seq_t;
  var written: boolean;
  begin
    s := stripe[p].seq;
    written := false;
    if stripe[p].granted & write_open(p, s) then
      assert !released_cell(s) "write into a released cell";
      holds[slot(s)][p] := good;
      written := good;
    end;
    end_stripe(p);
    if good & s = expected[p] then
      if written then
        file(p, s, true);
      end;
      if miss[p] & s = (rp + MODULUS - 1) % MODULUS then
        in_step[p] := true;
      end;
      expected[p] := (s + 1) % MODULUS;
      bad[p] := 0;
    elsif good & diff(s, expected[p]) >= 1 & diff(s, expected[p]) <= JUMP then
      if written then
        file(p, s, true);
      end;
      expected[p] := (s + 1) % MODULUS;
      count_bad(p);
    else
      file(p, expected[p], false);
      expected[p] := (expected[p] + 1) % MODULUS;
      count_bad(p);
    end;
    update_control();
  end;
  end;

end;

rule "load pointers"
  !ptr_valid & exists p: plane_t do in_sync[p] & !far[p] endexists
==>
var slowest: plane_t;
var found: boolean;
begin
  found := false;
  for p: plane_t do
    if in_sync[p] & !far[p] then
      if !found then
        slowest := p;
        found := true;
      elsif signed(expected[p], expected[slowest]) < 0 then
        slowest := p;
      end;
    end;
  end;
  ptr_valid := true;
  rp := expected[slowest];
  op := expected[slowest];
  update_control();
end;

rule "release"
  ptr_valid & diff(rp, op) < IN_FLIGHT
  & !(exists p: plane_t do miss[p] endexists)
  & (resync -> flag_pending())
  & (all_settled() | started[slot(rp)])
==>
var h: slot_t;
begin
  h := slot(rp);
  for p: plane_t do
    mask[h][p] := !valid[h][p];
    assert !valid[h][p] | holds[h][p] "a released cell takes other data for a plane that is not erased";
    assert !filed[h][p] | valid[h][p] "a stripe filed valid is not used by its cell";
  end;
  cover "a stripe filed before a loss of lock is used"
    exists p: plane_t do valid[h][p] & !in_sync[p] endexists;
  cover "a stripe filed before a relock behind it is used"
    exists p: plane_t do valid[h][p] & in_sync[p] & !far[p] & signed(expected[p], rp) <= 0 endexists;
  for p: plane_t do
    miss[p] := !settled(p);
  end;
  rp := (rp + 1) % MODULUS;
  update_control();
end;

-- the miss reaches the plane at any step before the next release, where the design takes one edge, and a plane
-- whose E has passed the released cell by then drops it
ruleset p: plane_t do
  rule "deadline miss"
    miss[p]
  ==>
  begin
    miss[p] := false;
    if signed(expected[p], rp) < 0 then
      assert !in_step[p] "a miss counts after an intact stripe in sequence for its cell";
      count_bad(p);
    end;
    in_step[p] := false;
    update_control();
  end;
end;

rule "read and clear"
  ptr_valid & rp != op
==>
var h: slot_t;
begin
  h := slot(op);
  for p: plane_t do
    valid[h][p] := false;
    erased[h][p] := false;
    holds[h][p] := false;
    filed[h][p] := false;
  end;
  started[h] := false;
  undefine mask[h];
  op := (op + 1) % MODULUS;
  update_control();
end;

invariant "pointers in order"
  ptr_valid -> diff(rp, op) <= IN_FLIGHT;

invariant "flags only with valid pointers"
  forall s: slot_t do
    forall p: plane_t do
      (valid[s][p] | erased[s][p]) -> ptr_valid
    endforall
  endforall;

invariant "no resync without pointers"
  resync -> ptr_valid;

-- a head without a deadline may only wait for active planes that have not reached it; otherwise a plane
-- unsettled for it holds the block out of resync while the head never becomes due
invariant "an unsettled head has a deadline once a plane has filed it, passed it or left reach"
  ptr_valid & !resync & !all_settled() & !started[slot(rp)]
  -> forall p: plane_t do
       !valid[slot(rp)][p] & !erased[slot(rp)][p] & (in_sync[p] -> is_active(p) & signed(expected[p], rp) <= 0)
     endforall;

-- a later cell's deadline does not wait for a plane that holds the head, because the head starts no later
invariant "no later cell has a deadline before an unsettled head"
  ptr_valid & !resync & !all_settled() & !started[slot(rp)]
  -> forall k: 1..SLOTS-1 do
       !(in_window((rp + k) % MODULUS) & started[slot((rp + k) % MODULUS)])
     endforall;

-- with one cell in flight a released cell waits for its read, so this says a release is always reachable
liveness "a cell is always released again"
  ptr_valid & rp != op;

liveness "resync always completes"
  !resync;
