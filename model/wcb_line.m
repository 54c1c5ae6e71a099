-- Every handler is one atomic step, so the model allows any interleaving of
-- requests, evictions, ECC cache steps and scheduler completions.

const
  LINES: 2;
  PARTS: 2;
  ENTRIES: 2;
  HAZARDS: 2;
  WRITES: 2;
  READS: 2;
  QUEUE: 2;

  -- no close while a data read pins the line's ECC line, and no
  -- replacement of a pinned ECC line
  CLOSE_AFTER_READS: true;
  PIN_ECC_LINES: true;

  -- an ECC fill is not offered while the write-back of its line is pending
  FILL_AFTER_WRITEBACK: true;

type
  line_t: 0..LINES-1;
  part_t: 0..PARTS-1;
  entry_t: 0..ENTRIES-1;
  hazard_t: 0..HAZARDS-1;
  read_t: 0..READS-1;
  version_t: 0..WRITES;
  write_t: 1..WRITES;
  slot_t: 0..QUEUE-1;

  line_data: array [part_t] of version_t;
  part_mask: array [part_t] of boolean;

  entry_state: enum { E_FREE, E_OPEN, E_CLOSED };
  entry_rec: record
    state: entry_state;
    line: line_t;
    written: part_mask;
    data: line_data;
    pins: 0..READS;
  end;

  hazard_step: enum { H_IDLE, H_FILL, H_FILL_WAIT, H_SEND };
  hazard_rec: record
    step: hazard_step;
    entry: entry_t;
    line: line_t;
    sent: boolean;
    checked: boolean;
  end;

  cache_state: enum { C_INVALID, C_FILLING, C_VALID };
  cache_rec: record
    state: cache_state;
    tag: line_t;
    check: line_data;
    dirty: boolean;
    pins: 0..READS+HAZARDS;
  end;

  writeback_rec: record
    valid: boolean;
    tag: line_t;
    check: line_data;
  end;

  read_state: enum { R_IDLE, R_WAIT, R_DRAM, R_DONE };
  read_rec: record
    state: read_state;
    line: line_t;
    floor: line_data;
    partial: boolean;
    entry: entry_t;
  end;

  write_rec: record
    valid: boolean;
    line: line_t;
    mask: part_mask;
    version: write_t;
  end;

  command_kind: enum { READ_DATA, READ_RMW, READ_ECC, WRITE_DATA, WRITE_ECC };
  command_rec: record
    valid: boolean;
    kind: command_kind;
    line: line_t;
    tag: 0..READS+HAZARDS;
    data: line_data;
  end;

var
  entries: array [entry_t] of entry_rec;
  hazards: array [hazard_t] of hazard_rec;
  cache: cache_rec;
  writeback: writeback_rec;
  reads: array [read_t] of read_rec;
  pending: write_rec;
  writes_issued: 0..WRITES;
  queue: array [slot_t] of command_rec;
  dram_data: array [line_t] of line_data;
  dram_check: array [line_t] of line_data;
  reference: array [line_t] of line_data;
  written_line: array [write_t] of line_t;
  written_mask: array [write_t] of part_mask;

-- functions

function ecc_line(line: line_t): line_t;
begin
  -- data line n is covered by ECC line n, so two data lines compete for
  -- the single cache line
  return line;
end;

function queue_full(): boolean;
begin
  return queue[QUEUE-1].valid;
end;

procedure enqueue(kind: command_kind; line: line_t; tag: 0..READS+HAZARDS; data: line_data);
var placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & !queue[i].valid then
      queue[i].valid := true;
      queue[i].kind := kind;
      queue[i].line := line;
      queue[i].tag := tag;
      queue[i].data := data;
      placed := true;
    endif;
  endfor;
  assert placed "command queue overflow";
end;

procedure dequeue(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i < QUEUE-1 then
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[QUEUE-1];
  queue[QUEUE-1].valid := false;
end;

function same_address(a: command_kind; b: command_kind): boolean;
begin
  return (a = READ_ECC | a = WRITE_ECC) = (b = READ_ECC | b = WRITE_ECC);
end;

function hazard_on(line: line_t): boolean;
begin
  return exists h: hazard_t do hazards[h].step != H_IDLE & hazards[h].line = line endexists;
end;

-- a data read of any line under the same ECC line blocks the close
function ecc_line_read_pinned(line: line_t): boolean;
begin
  return exists r: read_t do reads[r].state = R_DRAM & ecc_line(reads[r].line) = ecc_line(line) endexists;
end;

function cache_holds(line: line_t): boolean;
begin
  return cache.state = C_VALID & cache.tag = ecc_line(line);
end;

function ecc_wanted(line: line_t): boolean;
begin
  return (exists r: read_t do reads[r].state = R_WAIT & ecc_line(reads[r].line) = line endexists)
       | (exists h: hazard_t do hazards[h].step != H_IDLE & ecc_line(hazards[h].line) = line
                                & (hazards[h].step = H_FILL | (hazards[h].step = H_SEND & !hazards[h].checked)) endexists);
end;

procedure check_return(line: line_t; data: line_data);
begin
  assert cache_holds(line) "check bytes not in the ECC cache at read return";
  for p: part_t do
    assert cache.check[p] = data[p] "read data does not match its check bytes";
  endfor;
end;

procedure check_read(r: read_t; data: line_data);
begin
  for p: part_t do
    assert data[p] >= reads[r].floor[p] "read misses a write completed before it";
    assert data[p] <= reference[reads[r].line][p] "read returns a value not yet written";
    if data[p] != 0 then
      assert written_line[data[p]] = reads[r].line & written_mask[data[p]][p] "read returns another line's data";
    endif;
  endfor;
end;

-- read returns and their handlers

procedure return_data(tag: 0..READS+HAZARDS; data: line_data);
var merged: line_data;
begin
  if tag >= READS then
    error "data read return with an RMW tag";
  endif;
  alias r: reads[tag] do
    if r.state != R_DRAM then
      error "data read return with no outstanding read";
    endif;
    check_return(r.line, data);
    merged := data;
    if r.partial then
      alias e: entries[r.entry] do
        assert e.state != E_FREE & e.line = r.line "partial hit lost its entry";
        for p: part_t do
          if e.written[p] then
            merged[p] := e.data[p];
          endif;
        endfor;
        e.pins := e.pins - 1;
      endalias;
    endif;
    check_read(tag, merged);
    cache.pins := cache.pins - 1;
    r.state := R_DONE;
    undefine r.line;
    undefine r.floor;
    undefine r.entry;
    r.partial := false;
  endalias;
end;

procedure return_rmw(tag: 0..READS+HAZARDS; data: line_data);
begin
  if tag < READS then
    error "RMW return with a data read tag";
  endif;
  alias h: hazards[tag-READS] do
    if h.step != H_FILL_WAIT then
      error "RMW return with no outstanding fill";
    endif;
    check_return(h.line, data);
    alias e: entries[h.entry] do
      for p: part_t do
        if !e.written[p] then
          e.data[p] := data[p];
          e.written[p] := true;
        endif;
      endfor;
    endalias;
    cache.pins := cache.pins - 1;
    h.step := H_SEND;
  endalias;
end;

procedure return_ecc(line: line_t; data: line_data);
begin
  if cache.state != C_FILLING | cache.tag != line then
    error "ECC fill return with no fill outstanding";
  endif;
  cache.state := C_VALID;
  cache.check := data;
  cache.dirty := false;
end;

-- write requests

ruleset line: line_t; mask0: boolean; mask1: boolean do
rule "write request"
  !pending.valid & writes_issued < WRITES & (mask0 | mask1)
==>
begin
  writes_issued := writes_issued + 1;
  pending.valid := true;
  pending.line := line;
  pending.mask[0] := mask0;
  pending.mask[1] := mask1;
  pending.version := writes_issued;
endrule;
endruleset;

rule "write merge"
  pending.valid & !hazard_on(pending.line)
  & ((exists e: entry_t do entries[e].state != E_FREE & entries[e].line = pending.line endexists)
     | (exists e: entry_t do entries[e].state = E_FREE endexists))
==>
var target: entry_t;
    found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & entries[e].state != E_FREE & entries[e].line = pending.line then
      target := e;
      found := true;
    endif;
  endfor;
  if found then
    assert entries[target].state = E_OPEN "write finds its line closed with no hazard entry";
  else
    for e: entry_t do
      if !found & entries[e].state = E_FREE then
        target := e;
        found := true;
      endif;
    endfor;
    alias e: entries[target] do
      e.state := E_OPEN;
      e.line := pending.line;
      e.pins := 0;
      for p: part_t do
        e.written[p] := false;
        e.data[p] := 0;
      endfor;
    endalias;
  endif;

  alias e: entries[target] do
    for p: part_t do
      if pending.mask[p] then
        e.written[p] := true;
        e.data[p] := pending.version;
        reference[pending.line][p] := pending.version;
      endif;
    endfor;
  endalias;
  written_line[pending.version] := pending.line;
  written_mask[pending.version] := pending.mask;
  undefine pending;
  pending.valid := false;
endrule;

-- read requests

ruleset r: read_t; line: line_t do
rule "read request"
  reads[r].state = R_IDLE & (r = 0 | reads[r-1].state != R_IDLE)
==>
begin
  reads[r].state := R_WAIT;
  reads[r].line := line;
  reads[r].floor := reference[line];
  reads[r].partial := false;
endrule;
endruleset;

ruleset r: read_t do
rule "read full hit"
  reads[r].state = R_WAIT
  & exists e: entry_t do entries[e].state != E_FREE & entries[e].line = reads[r].line
                         & forall p: part_t do entries[e].written[p] endforall endexists
==>
var data: line_data;
begin
  for e: entry_t do
    if entries[e].state != E_FREE & entries[e].line = reads[r].line then
      data := entries[e].data;
    endif;
  endfor;
  check_read(r, data);
  reads[r].state := R_DONE;
  undefine reads[r].line;
  undefine reads[r].floor;
endrule;

rule "read to dram"
  reads[r].state = R_WAIT & !hazard_on(reads[r].line) & cache_holds(reads[r].line) & !queue_full()
  & !(exists e: entry_t do entries[e].state != E_FREE & entries[e].line = reads[r].line
                           & forall p: part_t do entries[e].written[p] endforall endexists)
==>
var none: line_data;
begin
  undefine none;
  for e: entry_t do
    if entries[e].state = E_OPEN & entries[e].line = reads[r].line
       & (entries[e].written[0] | entries[e].written[1]) then
      reads[r].partial := true;
      reads[r].entry := e;
      entries[e].pins := entries[e].pins + 1;
    endif;
  endfor;
  cache.pins := cache.pins + 1;
  enqueue(READ_DATA, reads[r].line, r, none);
  reads[r].state := R_DRAM;
endrule;
endruleset;

-- eviction

ruleset e: entry_t; h: hazard_t do
rule "close entry"
  entries[e].state = E_OPEN & hazards[h].step = H_IDLE
  & (!CLOSE_AFTER_READS | !ecc_line_read_pinned(entries[e].line))
==>
begin
  entries[e].state := E_CLOSED;
  hazards[h].entry := e;
  hazards[h].line := entries[e].line;
  hazards[h].sent := false;
  hazards[h].checked := false;
  if forall p: part_t do entries[e].written[p] endforall then
    hazards[h].step := H_SEND;
  else
    hazards[h].step := H_FILL;
  endif;
endrule;
endruleset;

ruleset h: hazard_t do
rule "issue RMW read"
  hazards[h].step = H_FILL & cache_holds(hazards[h].line) & !queue_full()
==>
var none: line_data;
begin
  undefine none;
  cache.pins := cache.pins + 1;
  enqueue(READ_RMW, hazards[h].line, READS + h, none);
  hazards[h].step := H_FILL_WAIT;
endrule;

rule "send line"
  hazards[h].step = H_SEND & !hazards[h].sent & !queue_full()
==>
begin
  enqueue(WRITE_DATA, hazards[h].line, 0, entries[hazards[h].entry].data);
  hazards[h].sent := true;
endrule;

rule "write check bytes"
  hazards[h].step = H_SEND & !hazards[h].checked & cache_holds(hazards[h].line)
==>
begin
  cache.check := entries[hazards[h].entry].data;
  cache.dirty := true;
  hazards[h].checked := true;
endrule;

rule "release hazard entry"
  hazards[h].step = H_SEND & hazards[h].sent & hazards[h].checked
==>
begin
  alias e: entries[hazards[h].entry] do
    assert e.pins = 0 "pinned entry freed";
    undefine e;
    e.state := E_FREE;
  endalias;
  undefine hazards[h];
  hazards[h].step := H_IDLE;
endrule;
endruleset;

-- ECC cache

ruleset line: line_t do
rule "replace ECC line"
  cache.state = C_VALID & cache.tag != line & ecc_wanted(line)
  & (!PIN_ECC_LINES | cache.pins = 0) & (!cache.dirty | !writeback.valid)
==>
begin
  if cache.dirty then
    writeback.valid := true;
    writeback.tag := cache.tag;
    writeback.check := cache.check;
  endif;
  undefine cache;
  cache.state := C_INVALID;
endrule;

rule "issue ECC fill"
  cache.state = C_INVALID & ecc_wanted(line) & !queue_full()
  & (!FILL_AFTER_WRITEBACK | !(writeback.valid & writeback.tag = line))
==>
var none: line_data;
begin
  undefine none;
  enqueue(READ_ECC, line, READS + HAZARDS, none);
  cache.state := C_FILLING;
  cache.tag := line;
  cache.pins := 0;
endrule;
endruleset;

rule "issue ECC write-back"
  writeback.valid & !queue_full()
==>
begin
  enqueue(WRITE_ECC, writeback.tag, 0, writeback.check);
  undefine writeback;
  writeback.valid := false;
endrule;

-- scheduler: commands to one address complete in acceptance order

ruleset i: slot_t do
rule "scheduler completes"
  queue[i].valid
  & !(exists j: slot_t do j < i & queue[j].valid & queue[j].line = queue[i].line
                          & same_address(queue[j].kind, queue[i].kind) endexists)
==>
var command: command_rec;
begin
  command := queue[i];
  dequeue(i);
  switch command.kind
  case WRITE_DATA:
    dram_data[command.line] := command.data;
  case WRITE_ECC:
    dram_check[command.line] := command.data;
  case READ_DATA:
    return_data(command.tag, dram_data[command.line]);
  case READ_RMW:
    return_rmw(command.tag, dram_data[command.line]);
  case READ_ECC:
    return_ecc(command.line, dram_check[command.line]);
  endswitch;
endrule;
endruleset;

-- quiescent end state, so that only a stuck state with work left is a deadlock

rule "all done"
  writes_issued = WRITES & !pending.valid
  & (forall r: read_t do reads[r].state = R_DONE endforall)
  & (forall e: entry_t do entries[e].state = E_FREE endforall)
  & (forall i: slot_t do !queue[i].valid endforall)
  & !writeback.valid & cache.state != C_FILLING
==>
begin
endrule;

-- ownership

invariant "one entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != E_FREE & entries[b].state != E_FREE) -> entries[a].line != entries[b].line
  endforall endforall;

invariant "closed entry has its hazard entry"
  forall e: entry_t do
    entries[e].state = E_CLOSED ->
      exists h: hazard_t do hazards[h].step != H_IDLE & hazards[h].entry = e endexists
  endforall;

invariant "hazard entry owns a closed entry"
  forall h: hazard_t do
    hazards[h].step != H_IDLE -> (entries[hazards[h].entry].state = E_CLOSED
                                  & entries[hazards[h].entry].line = hazards[h].line)
  endforall;

liveness "requests drain"
  !pending.valid
  & (forall r: read_t do reads[r].state = R_IDLE | reads[r].state = R_DONE endforall)
  & (forall h: hazard_t do hazards[h].step = H_IDLE endforall)
  & (forall i: slot_t do !queue[i].valid endforall);

startstate
begin
  for e: entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
  endfor;
  for h: hazard_t do
    undefine hazards[h];
    hazards[h].step := H_IDLE;
  endfor;
  undefine cache;
  cache.state := C_INVALID;
  undefine writeback;
  writeback.valid := false;
  for r: read_t do
    undefine reads[r];
    reads[r].state := R_IDLE;
  endfor;
  undefine pending;
  pending.valid := false;
  writes_issued := 0;
  for i: slot_t do
    undefine queue[i];
    queue[i].valid := false;
  endfor;
  for l: line_t do
    for p: part_t do
      dram_data[l][p] := 0;
      dram_check[l][p] := 0;
      reference[l][p] := 0;
    endfor;
  endfor;
  undefine written_line;
  undefine written_mask;
end;
