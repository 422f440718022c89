-- release, read and clear of the deskew control, one rule firing per core cycle
-- scaled: one writing plane, 3 slots, sequence modulo 6, four reads per cell, locator latency 2
-- a stripe is written in two parts of two rows each
-- the plane registers its window test every cycle and acts on it a cycle later, so a write or a filing lands
-- two edges after the test, and the control sets a flag with no test of its own
-- the settle test and the head's deadline are one free input of every cycle, and so is the loss of every
-- ACTIVE plane that starts a resync

const
  PLANES: 1;
  SLOTS: 3;
  MODULUS: 6;
  WORDS: 4;
  PARTS: 2;
  LOCATOR_CYCLES: 2;
  IN_FLIGHT: 2;
  STALL_LIMIT: 12;
  RESYNC_LIMIT: 8 * SLOTS + 8;

type
  plane_t: 0..PLANES-1;
  seq_t: 0..MODULUS-1;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  phase_t: enum {IDLE, HEADER, PART0, PART1};
  locator_t: 0..LOCATOR_CYCLES+2;

var
  -- pointers and flags
  ptr_valid: boolean;
  rp: seq_t;
  op: seq_t;
  resync: boolean;
  resync_age: 0..2;
  valid: array [slot_t] of array [plane_t] of boolean;
  erased: array [slot_t] of array [plane_t] of boolean;

  -- release pipeline: the settle test, or the deadline, is a free input registered for two cycles
  settle_term: boolean;
  ready_head: boolean;
  pending_term: boolean;
  pending: boolean;
  flags_term: boolean;
  flags_any: boolean;
  hold: 0..2;

  -- locator: 0 idle, 1..LOCATOR_CYCLES busy, LOCATOR_CYCLES+1 result held, LOCATOR_CYCLES+2 freeing
  locator: locator_t;
  locator_cell: seq_t;
  held_mask: array [plane_t] of boolean;

  -- read sequencer
  reading: boolean;
  word: word_t;
  gap: boolean;
  read_mask: array [plane_t] of boolean;
  since_take: 0..4;

  -- plane writers: stripe phase, its cell, grant, then the registered write and filing
  phase: array [plane_t] of phase_t;
  cell: array [plane_t] of seq_t;
  granted: array [plane_t] of boolean;
  seen: array [plane_t] of boolean;
  write_cell: array [plane_t] of seq_t;
  write_part: array [plane_t] of 0..PARTS-1;
  write_pending: array [plane_t] of boolean;
  file_cell: array [plane_t] of seq_t;
  file_valid: array [plane_t] of boolean;
  file_pending: array [plane_t] of boolean;

  -- ghost: parts of the slot's owner that have reached the memory, and cells the plane's E has passed
  parts: array [plane_t] of array [slot_t] of 0..PARTS;
  passed_cell: array [plane_t] of array [slot_t] of boolean;

  -- ghost: cycles without progress
  stall: 0..STALL_LIMIT;
  resync_time: 0..RESYNC_LIMIT;

function diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + MODULUS - b) % MODULUS;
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

function any_flag(): boolean;
begin
  for s: slot_t do
    for p: plane_t do
      if valid[s][p] | erased[s][p] then
        return true;
      end;
    end;
  end;
  return false;
end;

function unreleased_flag(): boolean;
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

-- rp is kept in 0..SLOTS-1 by a shift of a multiple of the slot count
procedure normalise();
var k: seq_t;
begin
  if ptr_valid then
    k := rp - rp % SLOTS;
    rp := diff(rp, k);
    op := diff(op, k);
    if !isundefined(locator_cell) then
      locator_cell := diff(locator_cell, k);
    end;
    for p: plane_t do
      if phase[p] != IDLE then
        cell[p] := diff(cell[p], k);
      end;
      if write_pending[p] then
        write_cell[p] := diff(write_cell[p], k);
      end;
      if file_pending[p] then
        file_cell[p] := diff(file_cell[p], k);
      end;
    end;
  end;
end;

startstate
  ptr_valid := true;
  rp := 0;
  op := 0;
  resync := false;
  resync_age := 0;
  for s: slot_t do
    for p: plane_t do
      valid[s][p] := false;
      erased[s][p] := false;
      parts[p][s] := 0;
      passed_cell[p][s] := false;
    end;
  end;
  for p: plane_t do
    undefine held_mask[p];
    undefine read_mask[p];
    phase[p] := IDLE;
    undefine cell[p];
    granted[p] := false;
    seen[p] := false;
    write_pending[p] := false;
    undefine write_cell[p];
    undefine write_part[p];
    file_pending[p] := false;
    undefine file_cell[p];
    undefine file_valid[p];
  end;
  settle_term := false;
  ready_head := false;
  pending_term := false;
  pending := false;
  flags_term := false;
  flags_any := false;
  hold := 0;
  locator := 0;
  undefine locator_cell;
  reading := false;
  word := 0;
  gap := false;
  since_take := 4;
  stall := 0;
  resync_time := 0;
end;

ruleset advance: boolean do
ruleset go: boolean do
ruleset act0: 0..3 do
ruleset give_up: boolean do
rule "core cycle"
  -- act = 0: no beat; otherwise a beat, and a header (act 2, 3) is for the cell at rp or at the end of the window
  (act0 <= 1 | phase[0] = IDLE | phase[0] = PART1)
  & (give_up -> ptr_valid & !resync)
==>
var release: boolean;
var take: boolean;
var read: boolean;
var last_read: boolean;
var drain: boolean;
var act: array [plane_t] of 0..3;
var next_valid: array [slot_t] of array [plane_t] of boolean;
var next_erased: array [slot_t] of array [plane_t] of boolean;
var c: seq_t;
begin
  act[0] := act0;

  -- release from the registered reductions
  release := ptr_valid & hold = 0 & locator = 0 & diff(rp, op) < IN_FLIGHT
             & (resync -> pending) & (!resync -> ready_head);

  -- read sequencer, only at advance edges
  read := false;
  take := false;
  last_read := false;
  if advance & !gap then
    if reading then
      read := true;
    elsif ptr_valid & rp != op & locator = LOCATOR_CYCLES + 1 then
      read := true;
      take := true;
    end;
  end;
  if read then
    assert since_take >= 4 | !take "take within five advance edges of the previous take";
    if take then
      assert locator_cell = op "locator result belongs to another cell";
      for p: plane_t do
        read_mask[p] := held_mask[p];
      end;
      word := 0;
    end;
    -- data check: the read samples the memory before this edge's writes
    for p: plane_t do
      if !read_mask[p] then
        assert parts[p][slot(op)] > word / 2 "read of a row that has not been written";
      end;
    end;
    last_read := word = WORDS - 1;
  end;

  -- filings land as the plane sent them; one may reach a cell released up to two edges before, whose
  -- last read clears it, and a release samples only the head slot, which holds no released cell
  next_valid := valid;
  next_erased := erased;
  for p: plane_t do
    if file_pending[p] & ptr_valid then
      c := file_cell[p];
      assert in_window(c) | released_cell(c) "a flag lands after its cell has left the buffer";
      if file_valid[p] then
        assert parts[p][slot(c)] = PARTS "valid filed before its data";
        next_valid[slot(c)][p] := true;
      else
        next_erased[slot(c)][p] := true;
      end;
    end;
  end;

  -- memory writes land at this edge
  for p: plane_t do
    if write_pending[p] then
      c := write_cell[p];
      assert !(released_cell(c) & c = op & (reading | read)) "write into a cell being read";
      assert in_window(c) | released_cell(c) "write into a slot of another cell";
      parts[p][slot(c)] := write_part[p] + 1;
    end;
  end;

  -- clear with the last read
  if last_read then
    for p: plane_t do
      next_valid[slot(op)][p] := false;
      next_erased[slot(op)][p] := false;
      parts[p][slot(op)] := 0;
      passed_cell[p][slot(op)] := false;
    end;
  end;

  -- plane writers act on last cycle's window test, and a grant is withdrawn in any cycle that failed it
  for p: plane_t do
    if phase[p] != IDLE then
      granted[p] := granted[p] & seen[p];
    end;
    write_pending[p] := false;
    undefine write_cell[p];
    undefine write_part[p];
    file_pending[p] := false;
    undefine file_cell[p];
    undefine file_valid[p];
    if act[p] >= 1 then
      if phase[p] = IDLE | phase[p] = PART1 then
        if phase[p] = PART1 then
          if in_window(cell[p]) then
            passed_cell[p][slot(cell[p])] := true;
          end;
          file_pending[p] := seen[p];
          if file_pending[p] then
            file_cell[p] := cell[p];
            file_valid[p] := granted[p];
          end;
        end;
        if act[p] >= 2 & ptr_valid then
          phase[p] := HEADER;
          if act[p] = 2 then
            cell[p] := rp;
          else
            cell[p] := (op + SLOTS - 1) % MODULUS;
          end;
          -- a plane never writes a cell it has filed, because its E has passed it (message model)
          granted[p] := in_window(cell[p]) & !resync & !passed_cell[p][slot(cell[p])]
                        & !valid[slot(cell[p])][p] & !erased[slot(cell[p])][p];
        else
          phase[p] := IDLE;
          undefine cell[p];
          granted[p] := false;
        end;
      else
        if granted[p] then
          write_pending[p] := true;
          write_cell[p] := cell[p];
          if phase[p] = HEADER then
            write_part[p] := 0;
            phase[p] := PART0;
          else
            write_part[p] := 1;
            phase[p] := PART1;
          end;
        else
          if phase[p] = HEADER then
            phase[p] := PART0;
          else
            phase[p] := PART1;
          end;
        end;
      end;
    end;
  end;

  for p: plane_t do
    seen[p] := phase[p] != IDLE & in_window(cell[p]) & !resync;
  end;

  -- release
  if release then
    for p: plane_t do
      held_mask[p] := !valid[slot(rp)][p];
    end;
    locator_cell := rp;
    rp := (rp + 1) % MODULUS;
    hold := 2;
  elsif hold > 0 then
    hold := hold - 1;
  end;

  -- locator
  if release then
    locator := 1;
  elsif locator >= 1 & locator <= LOCATOR_CYCLES then
    locator := locator + 1;
  elsif take then
    locator := LOCATOR_CYCLES + 2;
    undefine locator_cell;
    undefine held_mask;
  elsif locator = LOCATOR_CYCLES + 2 then
    locator := 0;
  end;

  -- read sequencer state
  if read then
    gap := true;
    if last_read then
      reading := false;
      word := 0;
      undefine read_mask;
      op := (op + 1) % MODULUS;
    else
      reading := true;
      word := word + 1;
    end;
  elsif advance then
    gap := false;
  end;
  if take then
    since_take := 0;
  elsif advance & since_take < 4 then
    since_take := since_take + 1;
  end;

  valid := next_valid;
  erased := next_erased;

  -- registered reductions for the next cycles, taken in this cycle's frame
  ready_head := settle_term & hold = 0 & !release;
  settle_term := go;
  pending := pending_term;
  pending_term := unreleased_flag();
  flags_any := flags_term;
  flags_term := any_flag();

  -- resync and drain: a drain needs two cycles of resync so that no write or filing is still on its way
  drain := resync & resync_age = 2 & !flags_any & !any_flag() & rp = op & !reading;
  if drain then
    for p: plane_t do
      assert !write_pending[p] & !file_pending[p] "a write or a filing is on its way when the pointers clear";
    end;
    ptr_valid := false;
    resync := false;
    resync_age := 0;
  elsif resync then
    if resync_age < 2 then
      resync_age := resync_age + 1;
    end;
  elsif ptr_valid & give_up then
    resync := true;
  end;

  -- bounded response
  if read | drain | !advance | !ptr_valid | (!resync & !go) then
    stall := 0;
  else
    assert stall < STALL_LIMIT "no read and no drain while advance is high and the head may go";
    stall := stall + 1;
  end;
  if !resync | !advance then
    resync_time := 0;
  else
    assert resync_time < RESYNC_LIMIT "resync does not drain while advance is high";
    resync_time := resync_time + 1;
  end;

  normalise();
end;
end; end; end; end;

ruleset restart: slot_t do
rule "load pointers"
  !ptr_valid
==>
begin
  ptr_valid := true;
  rp := restart;
  op := restart;
  -- flags are held clear while the pointers are invalid, so a filing that landed with the drain is gone
  for p: plane_t do
    for s: slot_t do
      valid[s][p] := false;
      erased[s][p] := false;
      parts[p][s] := 0;
      passed_cell[p][s] := false;
    end;
  end;
  ready_head := false;
  pending := false;
  pending_term := false;
  hold := 2;
end;
end;

invariant "pointers in order"
  ptr_valid -> diff(rp, op) <= IN_FLIGHT;

invariant "reads follow the oldest released cell"
  reading -> ptr_valid & rp != op;

-- progress is checked as a bounded response, because a liveness proof of this model does not finish in time:
-- with advance held high and the head free to go (or a resync under way), a read or the drain comes within
-- STALL_LIMIT cycles, and a resync drains within RESYNC_LIMIT cycles of advance
