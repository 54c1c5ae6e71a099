-- One firing of the cycle rule is one clock cycle. All data lines share one
-- ECC line, and entry n holds data line n. Every read has a read-buffer line
-- as soon as one is free, and a return frees its line at once, as a master
-- that takes every beat does. The ECC line stays in the cache with every
-- sub-block valid, so a read in R3 is granted at once unless it is held.

const
  ENTRIES: 2;
  LINES: 2;
  -- read-buffer lines, and cycles from a read's grant to its return at most
  BUFFER_LINES: 2;
  LATENCY: 3;
  -- cycles that reads can hold back a close before it holds their ECC line
  HOLD_WAIT: 2;

  -- a flush runs from the start with every entry open and no writes, or
  -- writes open free entries and the low-water rule ends the eligibility of
  -- any entry at any time. With FLICKER the low-water rule instead picks the
  -- eligible entries anew in every cycle
  FLUSH_RUN: false;
  FLICKER: false;

  -- bounds checked: cycles an eligible entry stays open, cycles a flush
  -- stays busy, and cycles a read waits in R1 for a hold (0 leaves held
  -- reads uncounted)
  CLOSE_BOUND: 40;
  FLUSH_BOUND: 60;
  READ_BOUND: 30;
  -- the close wait is counted for entries from CHECKED_FROM up, and under
  -- FLICKER entries from STEADY_FROM up stay eligible while open
  CHECKED_FROM: 0;
  STEADY_FROM: ENTRIES;

  -- design rules, each of which gives a counterexample when taken out.
  -- HOLD_STAGE is where a read of a held ECC line waits: 0 nowhere (the RTL
  -- before the hold), 1 in R1, 2 in R2 and 3 in R3. FAIR_TRACKING passes the
  -- tracking on in entry order among the entries refused by reads
  HOLD_STAGE: 1;
  HOLD_ENDS_INELIGIBLE: true;
  FAIR_TRACKING: true;

type
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  slot_t: 0..BUFFER_LINES-1;
  age_t: 0..LATENCY;
  count_t: 0..BUFFER_LINES;

  read_kind: enum { FULL_HIT, DRAM };
  stage_rec: record
    valid: boolean;
    line: line_t;
    kind: read_kind;
  end;

  entry_rec: record
    open: boolean;
    lost: boolean;
    waited: 0..CLOSE_BOUND;
  end;

  outstanding_rec: record
    valid: boolean;
    age: age_t;
  end;

var
  entries: array [entry_t] of entry_rec;
  r1: stage_rec;
  r1_waited: 0..READ_BOUND;
  r2: stage_rec;
  r3: stage_rec;
  outstanding: array [slot_t] of outstanding_rec;

  -- close attempts: pick, fetch and try
  pointer: entry_t;
  fetch_valid: boolean;
  fetch_entry: entry_t;
  try_valid: boolean;
  try_entry: entry_t;

  -- entry tracked for the hold
  wait_valid: boolean;
  wait_entry: entry_t;
  wait_count: 0..HOLD_WAIT;

  -- entries whose last attempt was refused only by reads, and the entry after
  -- the one tracked last
  waiting: array [entry_t] of boolean;
  wait_pointer: entry_t;

  flush: boolean;
  flush_age: 0..FLUSH_BOUND;

-- lookups

function pins(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if outstanding[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lines_in_use(): count_t;
begin
  if r3.valid then
    return pins() + 1;
  endif;
  return pins();
end;

function holding(): boolean;
begin
  return HOLD_STAGE != 0 & wait_valid & wait_count = HOLD_WAIT;
end;

-- no other waiting entry comes first, counting on from the wait pointer
function first_waiting(entry: entry_t): boolean;
begin
  for e: entry_t do
    if waiting[e] & e != entry
       & (e + ENTRIES - wait_pointer) % ENTRIES < (entry + ENTRIES - wait_pointer) % ENTRIES then
      return false;
    endif;
  endfor;
  return true;
end;

-- inputs of a cycle: a read entering R1 (0 none, then a DRAM read of each
-- line, then a full hit of each line), the DRAM return of one read, the
-- entries that the low-water rule makes eligible and a write that opens an
-- entry
ruleset read_in: 0..2*LINES; ret: 0..BUFFER_LINES; low_water: 0..(1 << ENTRIES) - 1; write_in: 0..ENTRIES do
rule "cycle"
  (read_in > LINES -> entries[read_in - LINES - 1].open)
  & (ret != BUFFER_LINES -> outstanding[ret].valid)
  & (ret = BUFFER_LINES -> !exists s: slot_t do outstanding[s].valid & outstanding[s].age = LATENCY endexists)
  & (ret != BUFFER_LINES -> (outstanding[ret].age = LATENCY
                             | !exists s: slot_t do outstanding[s].valid & outstanding[s].age = LATENCY endexists))
  & (write_in != ENTRIES -> (!entries[write_in].open & !FLUSH_RUN))
  & (FLUSH_RUN -> low_water = 0)
  -- under FLICKER the bit of a closed or steady entry changes nothing, so it
  -- is held at 0 to save firings
  & (FLICKER -> low_water < (1 << STEADY_FROM))
  & (FLICKER -> forall e: entry_t do entries[e].open | ((low_water >> e) & 1) = 0 endforall)
==>
var eligible: array [entry_t] of boolean;
    hold: boolean;
    line_available: boolean;
    r2_active: boolean;
    grant: boolean;
    commit: boolean;
    r1_advance: boolean;
    overtakes: boolean;
    pinned: boolean;
    close: boolean;
    read_refused: boolean;
    pick_valid: boolean;
    pick: entry_t;
    found: boolean;
    open_at_start: array [entry_t] of boolean;
    placed: boolean;
begin

  -- eligibility and the hold, from the start of the cycle
  for e: entry_t do
    open_at_start[e] := entries[e].open;
    if flush then
      eligible[e] := entries[e].open;
    elsif FLICKER then
      eligible[e] := entries[e].open & (e >= STEADY_FROM | ((low_water >> e) & 1) = 1);
    else
      eligible[e] := entries[e].open & !entries[e].lost;
    endif;
  endfor;
  hold := holding();

  -- read pipeline decisions
  line_available := lines_in_use() < BUFFER_LINES;
  r2_active := r2.valid & line_available;
  grant := r3.valid & !(HOLD_STAGE = 3 & hold);
  assert !(r3.valid & !grant) "held read asks for an ECC fill";
  commit := r2.valid & line_available & !(HOLD_STAGE = 2 & hold) & (r2.kind = FULL_HIT | !r3.valid);
  r1_advance := r1.valid & !r2.valid & !(HOLD_STAGE = 1 & hold);

  -- close attempt
  close := false;
  read_refused := false;
  if try_valid then
    overtakes := (r2_active & r2.line = try_entry) | (r3.valid & r3.line = try_entry);
    pinned := pins() > 0;
    close := entries[try_entry].open & !overtakes & !pinned;
    read_refused := entries[try_entry].open & (overtakes | pinned);
  endif;

  -- next attempt, searching from the pointer
  pick_valid := !fetch_valid & !try_valid & exists e: entry_t do eligible[e] endexists;
  found := false;
  pick := 0;
  for e: entry_t do
    if !found & e >= pointer & eligible[e] then
      pick := e;
      found := true;
    endif;
  endfor;
  for e: entry_t do
    if !found & eligible[e] then
      pick := e;
      found := true;
    endif;
  endfor;

  -- DRAM returns and grants
  for s: slot_t do
    if outstanding[s].valid & outstanding[s].age < LATENCY then
      outstanding[s].age := outstanding[s].age + 1;
    endif;
  endfor;
  if ret != BUFFER_LINES then
    outstanding[ret].valid := false;
    outstanding[ret].age := 0;
  endif;
  if grant then
    placed := false;
    for s: slot_t do
      if !placed & !outstanding[s].valid then
        outstanding[s].valid := true;
        outstanding[s].age := 0;
        placed := true;
      endif;
    endfor;
    assert placed "grant without a read-buffer line";
  endif;

  -- R3, R2 and R1
  if commit & r2.kind = DRAM then
    r3 := r2;
  elsif grant then
    undefine r3;
    r3.valid := false;
  endif;

  if r1_advance then
    r2 := r1;
  elsif commit then
    undefine r2;
    r2.valid := false;
  endif;

  if READ_BOUND > 0 & r1.valid & !r1_advance & hold then
    assert r1_waited < READ_BOUND "read held past its bound";
    r1_waited := r1_waited + 1;
  endif;
  if !r1.valid | r1_advance then
    r1_waited := 0;
    undefine r1;
    r1.valid := false;
    if read_in != 0 then
      r1.valid := true;
      if read_in > LINES then
        r1.line := read_in - LINES - 1;
        r1.kind := FULL_HIT;
      else
        r1.line := read_in - 1;
        r1.kind := DRAM;
      endif;
    endif;
  endif;

  -- entries
  if close then
    entries[try_entry].open := false;
  endif;
  for e: entry_t do
    if !eligible[e] | !entries[e].open | e < CHECKED_FROM then
      entries[e].waited := 0;
    else
      assert entries[e].waited < CLOSE_BOUND "close waits past its bound";
      entries[e].waited := entries[e].waited + 1;
    endif;
  endfor;
  if !FLICKER then
    for e: entry_t do
      if ((low_water >> e) & 1) = 1 then
        entries[e].lost := true;
      endif;
    endfor;
  endif;
  if write_in != ENTRIES then
    entries[write_in].open := true;
    entries[write_in].lost := false;
    entries[write_in].waited := 0;
  endif;

  -- tracked entry
  if wait_valid then
    if !open_at_start[wait_entry] | (HOLD_ENDS_INELIGIBLE & !eligible[wait_entry]) then
      wait_valid := false;
    endif;
    if wait_count < HOLD_WAIT then
      wait_count := wait_count + 1;
    endif;
    if !wait_valid then
      if FAIR_TRACKING then
        wait_pointer := (wait_entry + 1) % ENTRIES;
      endif;
      undefine wait_entry;
      wait_count := 0;
    endif;
  elsif read_refused & (!FAIR_TRACKING | first_waiting(try_entry)) then
    wait_valid := true;
    wait_count := 0;
    wait_entry := try_entry;
  endif;

  -- waiting entries
  if FAIR_TRACKING then
    if try_valid then
      waiting[try_entry] := read_refused;
    endif;
    for e: entry_t do
      if !open_at_start[e] | !eligible[e] then
        waiting[e] := false;
      endif;
    endfor;
  endif;

  -- attempt pipeline
  if try_valid then
    pointer := (try_entry + 1) % ENTRIES;
  endif;
  try_valid := fetch_valid;
  if fetch_valid then
    try_entry := fetch_entry;
  else
    undefine try_entry;
  endif;
  fetch_valid := pick_valid;
  if pick_valid then
    fetch_entry := pick;
  else
    undefine fetch_entry;
  endif;

  -- flush
  if flush then
    if !exists e: entry_t do entries[e].open endexists then
      flush := false;
      flush_age := 0;
    else
      assert flush_age < FLUSH_BOUND "flush busy past its bound";
      flush_age := flush_age + 1;
    endif;
  endif;
endrule;
endruleset;

startstate
begin
  for e: entry_t do
    entries[e].open := FLUSH_RUN;
    entries[e].lost := false;
    entries[e].waited := 0;
  endfor;
  undefine r1; r1.valid := false;
  r1_waited := 0;
  undefine r2; r2.valid := false;
  undefine r3; r3.valid := false;
  for s: slot_t do
    outstanding[s].valid := false;
    outstanding[s].age := 0;
  endfor;
  pointer := 0;
  fetch_valid := false;
  undefine fetch_entry;
  try_valid := false;
  undefine try_entry;
  wait_valid := false;
  undefine wait_entry;
  wait_count := 0;
  for e: entry_t do
    waiting[e] := false;
  endfor;
  wait_pointer := 0;
  flush := FLUSH_RUN;
  flush_age := 0;
end;
