-- One firing of the cycle rule is one clock cycle. Stages are updated from
-- the read buffer back to R1 and from W4 back to W1. The enables row read by
-- W2 and the free vector are taken from the start of the cycle. W1 and R2 see
-- a hazard entry released in the same cycle, one cycle earlier than the RTL.
-- A returning partial hit reads the write buffer in the third cycle after its
-- return, which stands for S3 of the RTL's return pipeline.

const
  ENTRIES: 2;
  HAZARDS: 2;
  LINES: 2;
  BEATS: 1;
  BYTES: 2;
  WRITES: 3;
  READS: 1;
  READ_MASKS: 1;
  -- write strobes offered: 1 low byte only, 3 low, high or both
  STROBES: 3;
  SHARED_ECC_LINE: true;

  -- design rules, each of which gives a counterexample when taken out
  MASK_CHOICE: true;
  CLEAR_WRITTEN: true;
  FORWARD_TWO: true;
  FREE_AFTER_PINS: true;
  -- held at R2 behind an older same-ID partial hit: 0 none, 1 full hits,
  -- 2 every read of the same line, 3 every read of any line
  HOLD_SAME_ID: 3;
  MERGE_HOLD: true;
  ATTEMPT_HOLDS_W1: true;
  CLOSE_WAITS_R2: true;
  CLOSE_AFTER_PINS: true;

type
  entry_t: 0..ENTRIES-1;
  choice_t: 0..ENTRIES;
  hazard_t: 0..HAZARDS-1;
  line_t: 0..LINES-1;
  beat_t: 0..BEATS-1;
  byte_t: 0..BYTES-1;
  version_t: 0..WRITES;
  write_t: 1..WRITES;
  read_t: 0..READS-1;
  merge_stage_t: 0..2;
  strobe_t: 1..3;

  byte_mask: array [byte_t] of boolean;
  beat_mask: array [beat_t] of boolean;
  row_data: array [byte_t] of version_t;
  line_data: array [beat_t] of row_data;

  entry_state: enum { E_FREE, E_OPEN, E_CLOSED };
  entry_rec: record
    state: entry_state;
    line: line_t;
    written: beat_mask;
    full: beat_mask;
    pins: 0..READS;
  end;

  stage_rec: record
    valid: boolean;
    line: line_t;
    beat: beat_t;
    strobe: byte_mask;
    version: write_t;
    entry: entry_t;
    fresh: boolean;
    old_enables: byte_mask;
  end;

  forward_rec: record
    valid: boolean;
    entry: entry_t;
    beat: beat_t;
    enables: byte_mask;
  end;

  hazard_step: enum { H_IDLE, H_CLOSED, H_SENDING, H_ACCEPTED, H_SENT };
  hazard_rec: record
    step: hazard_step;
    line: line_t;
    entry: entry_t;
  end;

  read_state: enum { R_IDLE, R_COPY, R_DRAM, R_MERGE, R_READY, R_DONE };
  read_rec: record
    state: read_state;
    line: line_t;
    want: beat_mask;
    floor: line_data;
    data: line_data;
    partial: boolean;
    entry: entry_t;
    copied: beat_mask;
    stage: merge_stage_t;
  end;

  request_rec: record
    valid: boolean;
    read: read_t;
    line: line_t;
    want: beat_mask;
  end;

var
  entries: array [entry_t] of entry_rec;
  buffer_data: array [entry_t] of line_data;
  buffer_enables: array [entry_t] of array [beat_t] of byte_mask;
  choice: choice_t;
  w1: stage_rec;
  w2: stage_rec;
  w3: stage_rec;
  w4: stage_rec;
  forward: array [0..1] of forward_rec;
  hazards: array [hazard_t] of hazard_rec;
  sending: choice_t;
  r1: request_rec;
  r2: request_rec;
  reads: array [read_t] of read_rec;
  reads_issued: 0..READS;
  reads_delivered: 0..READS;
  writes_issued: 0..WRITES;
  dram: array [line_t] of line_data;
  reference: array [line_t] of line_data;
  last_seen: array [line_t] of line_data;
  written_line: array [write_t] of line_t;
  written_beat: array [write_t] of beat_t;
  written_strobe: array [write_t] of byte_mask;

-- lookups

function hazard_on(line: line_t): boolean;
begin
  return exists h: hazard_t do hazards[h].step != H_IDLE & hazards[h].line = line endexists;
end;

function hazard_sent(line: line_t): boolean;
begin
  return exists h: hazard_t do hazards[h].step = H_SENT & hazards[h].line = line endexists;
end;

function ecc_line(line: line_t): line_t;
begin
  if SHARED_ECC_LINE then
    return 0;
  endif;
  return line;
end;

-- a close attempt holds W1 instead, and R2 blocks only when it can commit
function close_overtakes(line: line_t; line_ready: boolean): boolean;
begin
  return (w2.valid & w2.line = line) | (w3.valid & w3.line = line) | (w4.valid & w4.line = line)
       | (CLOSE_WAITS_R2 & r2.valid & r2.line = line & line_ready);
end;

-- any data read from R3 to its merge pins the ECC line, whichever data line it reads
function ecc_line_pinned(line: line_t): boolean;
begin
  return exists r: read_t do (reads[r].state = R_DRAM | reads[r].state = R_MERGE)
                             & ecc_line(reads[r].line) = ecc_line(line) endexists;
end;

function merge_pending(): boolean;
begin
  return exists r: read_t do reads[r].state = R_MERGE endexists;
end;


function match(line: line_t): choice_t;
var found: choice_t;
begin
  found := ENTRIES;
  for e: entry_t do
    if entries[e].state != E_FREE & entries[e].line = line then
      assert found = ENTRIES "two entries hold one line";
      found := e;
    endif;
  endfor;
  return found;
end;

function full_hit(e: choice_t; want: beat_mask): boolean;
begin
  if e = ENTRIES then
    return false;
  endif;
  return forall b: beat_t do want[b] -> entries[e].full[b] endforall;
end;

function older_partial_pending(r: read_t; line: line_t; any_line: boolean): boolean;
begin
  return exists o: read_t do o < r & (reads[o].state = R_DRAM | reads[o].state = R_MERGE)
                             & reads[o].partial & (any_line | reads[o].line = line) endexists;
end;

procedure check_read(r: read_t);
begin
  alias rd: reads[r] do
    for b: beat_t do
      if rd.want[b] then
        for k: byte_t do
          assert rd.data[b][k] >= rd.floor[b][k] "read misses a write completed before it";
          assert rd.data[b][k] <= reference[rd.line][b][k] "read returns a value not yet written";
          if rd.data[b][k] != 0 then
            assert written_line[rd.data[b][k]] = rd.line & written_beat[rd.data[b][k]] = b
                   & written_strobe[rd.data[b][k]][k] "read returns bytes never written there";
          endif;
          assert rd.data[b][k] >= last_seen[rd.line][b][k] "same-ID reads go back in time";
          last_seen[rd.line][b][k] := rd.data[b][k];
        endfor;
      endif;
    endfor;
  endalias;
end;

ruleset write_in: 0..LINES*BEATS*STROBES; read_in: 0..LINES*READ_MASKS; victim: choice_t; wready: boolean;
        ret: 0..READS; line_ready: boolean do
rule "cycle"
  (write_in != 0 -> writes_issued < WRITES)
  & (read_in != 0 -> reads_issued < READS)
  & (wready -> sending != ENTRIES)
  & (ret != READS -> (reads[ret].state = R_DRAM
                      & !exists o: read_t do o < ret & reads[o].state = R_DRAM
                                             & reads[o].line = reads[ret].line endexists))
  & (!line_ready -> r2.valid)
  & (victim != ENTRIES -> (entries[victim].state = E_OPEN
                           & !close_overtakes(entries[victim].line, line_ready)
                           & !(CLOSE_AFTER_PINS & ecc_line_pinned(entries[victim].line))
                           & exists h: hazard_t do hazards[h].step = H_IDLE endexists))
==>
var w1_stall: boolean;
    r2_stall: boolean;
    allocated: choice_t;
    e: choice_t;
    merged: byte_mask;
    wl: line_t;
    wb: beat_t;
    ws: strobe_t;
    rl: line_t;
    rm: 1..READ_MASKS;
    was_free: array [entry_t] of boolean;
    enables_at_start: array [entry_t] of array [beat_t] of byte_mask;
    placed: boolean;
    accepted: choice_t;
begin

  for x: entry_t do
    was_free[x] := entries[x].state = E_FREE;
  endfor;
  enables_at_start := buffer_enables;

  if write_in != 0 then
    wl := (write_in - 1) / (BEATS * STROBES);
    wb := ((write_in - 1) / STROBES) % BEATS;
    ws := (write_in - 1) % STROBES + 1;
  endif;
  if read_in != 0 then
    rl := (read_in - 1) / READ_MASKS;
    rm := (read_in - 1) % READ_MASKS + 1;
  endif;

  -- read delivery in AR order, one read per ID in this model
  if reads_delivered < READS & reads[reads_delivered].state = R_READY then
    check_read(reads_delivered);
    undefine reads[reads_delivered];
    reads[reads_delivered].state := R_DONE;
    reads_delivered := reads_delivered + 1;
  endif;

  -- partial-hit merge with the buffered bytes of written beats, read before
  -- this cycle's W3 and W4 writes land
  for r: read_t do
    if reads[r].state = R_MERGE then
      alias rd: reads[r] do
        if rd.stage = 2 then
          assert entries[rd.entry].state != E_FREE & entries[rd.entry].line = rd.line "partial hit lost its entry";
          for b: beat_t do
            for k: byte_t do
              if buffer_enables[rd.entry][b][k] & entries[rd.entry].written[b] then
                rd.data[b][k] := buffer_data[rd.entry][b][k];
              endif;
            endfor;
          endfor;
          rd.state := R_READY;
          undefine rd.entry;
          undefine rd.stage;
        else
          rd.stage := rd.stage + 1;
        endif;
      endalias;
    endif;
  endfor;

  -- DRAM read return
  if ret != READS then
    alias rd: reads[ret] do
      rd.data := dram[rd.line];
      undefine rd.copied;
      if rd.partial then
        rd.state := R_MERGE;
        rd.stage := 0;
      else
        rd.state := R_READY;
        undefine rd.entry;
      endif;
    endalias;
  endif;

  -- full-hit copy into the read buffer, one beat a cycle, with the pin held
  -- one more cycle for the read port's latency
  for r: read_t do
    if reads[r].state = R_COPY then
      if forall b: beat_t do reads[r].want[b] -> reads[r].copied[b] endforall then
        entries[reads[r].entry].pins := entries[reads[r].entry].pins - 1;
        reads[r].state := R_READY;
        undefine reads[r].entry;
        undefine reads[r].copied;
      else
        placed := false;
        for b: beat_t do
          if !placed & reads[r].want[b] & !reads[r].copied[b] then
            reads[r].data[b] := buffer_data[reads[r].entry][b];
            reads[r].copied[b] := true;
            placed := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- write channel to the scheduler, one line of BEATS beats, masked by the
  -- buffered enables so that a partial line stands for its RMW
  accepted := sending;
  if wready then
    alias h: hazards[sending] do
      for b: beat_t do
        for k: byte_t do
          if buffer_enables[h.entry][b][k] & entries[h.entry].written[b] then
            dram[h.line][b][k] := buffer_data[h.entry][b][k];
          endif;
        endfor;
      endfor;
      sending := ENTRIES;
      if FREE_AFTER_PINS then
        h.step := H_ACCEPTED;
      else
        if entries[h.entry].pins = 0 then
          undefine entries[h.entry];
          entries[h.entry].state := E_FREE;
        endif;
        undefine h;
        h.step := H_IDLE;
      endif;
    endalias;
  endif;

  -- start sending the oldest closed line
  if sending = ENTRIES & !wready then
    for h: hazard_t do
      if sending = ENTRIES & hazards[h].step = H_CLOSED then
        hazards[h].step := H_SENDING;
        sending := h;
      endif;
    endfor;
  endif;

  -- R2: lookup, closed entries included
  r2_stall := false;
  if r2.valid then
    e := match(r2.line);
    alias rd: reads[r2.read] do
      if !line_ready then
        r2_stall := true;
      elsif HOLD_SAME_ID >= 2 & older_partial_pending(r2.read, r2.line, HOLD_SAME_ID = 3) then
        r2_stall := true;
      elsif full_hit(e, r2.want) & !(FREE_AFTER_PINS & hazard_sent(r2.line))
            & !(HOLD_SAME_ID = 1 & older_partial_pending(r2.read, r2.line, false)) then
        rd.state := R_COPY;
        rd.entry := e;
        for b: beat_t do
          rd.copied[b] := false;
        endfor;
        entries[e].pins := entries[e].pins + 1;
      elsif full_hit(e, r2.want) | hazard_on(r2.line) then
        r2_stall := true;
      else
        rd.state := R_DRAM;
        rd.partial := false;
        if e != ENTRIES then
          if exists b: beat_t do r2.want[b] & entries[e].written[b] endexists then
            rd.partial := true;
            rd.entry := e;
          endif;
        endif;
      endif;
    endalias;
  endif;

  -- R1: register the request and take its floor
  if !r2_stall then
    r2 := r1;
    if !r1.valid then
      undefine r2;
      r2.valid := false;
    endif;
    undefine r1;
    r1.valid := false;
    if read_in != 0 then
      r1.valid := true;
      r1.read := reads_issued;
      r1.line := rl;
      for b: beat_t do
        r1.want[b] := ((rm / (b + 1)) % 2 = 1);
      endfor;
      reads[reads_issued].state := R_IDLE;
      reads[reads_issued].line := rl;
      reads[reads_issued].want := r1.want;
      reads[reads_issued].floor := reference[rl];
      reads_issued := reads_issued + 1;
    endif;
  endif;

  -- W4: byte-enable merge, forwarded from the two merges still in flight
  if w4.valid then
    merged := w4.old_enables;
    if w4.fresh then
      for k: byte_t do
        merged[k] := false;
      endfor;
    endif;
    if !FORWARD_TWO then
      forward[1].valid := false;
    endif;
    if forward[1].valid & forward[1].entry = w4.entry & forward[1].beat = w4.beat then
      merged := forward[1].enables;
    endif;
    if forward[0].valid & forward[0].entry = w4.entry & forward[0].beat = w4.beat then
      merged := forward[0].enables;
    endif;
    for k: byte_t do
      merged[k] := merged[k] | w4.strobe[k];
    endfor;
    buffer_enables[w4.entry][w4.beat] := merged;
    if forall k: byte_t do merged[k] endforall then
      entries[w4.entry].full[w4.beat] := true;
    endif;
    forward[1] := forward[0];
    forward[0].valid := true;
    forward[0].entry := w4.entry;
    forward[0].beat := w4.beat;
    forward[0].enables := merged;
  else
    forward[1] := forward[0];
    undefine forward[0];
    forward[0].valid := false;
  endif;
  if !forward[1].valid then
    undefine forward[1];
    forward[1].valid := false;
  endif;

  -- W3: data write, enables row read for W4
  w4 := w3;
  if w3.valid then
    for k: byte_t do
      if w3.strobe[k] then
        buffer_data[w3.entry][w3.beat][k] := w3.version;
      endif;
    endfor;
  else
    undefine w4;
    w4.valid := false;
  endif;

  -- W2: tag compare with update or allocate, and the beat marked written
  allocated := ENTRIES;
  if w2.valid then
    e := match(w2.line);
    if e != ENTRIES then
      assert entries[e].state = E_OPEN "write finds its line closed at W2";
    else
      assert choice != ENTRIES "no free entry lined up at W2";
      assert entries[choice].state = E_FREE "allocation takes an entry in use";
      e := choice;
      allocated := choice;
      entries[e].state := E_OPEN;
      entries[e].line := w2.line;
      entries[e].pins := 0;
      for b: beat_t do
        if CLEAR_WRITTEN then
          entries[e].written[b] := false;
        else
          entries[e].written[b] := exists k: byte_t do buffer_enables[e][b][k] endexists;
        endif;
        entries[e].full[b] := false;
      endfor;
    endif;
    w2.entry := e;
    w2.fresh := !entries[e].written[w2.beat];
    -- the enables row is read before this cycle's W4 write lands
    w2.old_enables := enables_at_start[e][w2.beat];
    entries[e].written[w2.beat] := true;
    for k: byte_t do
      if w2.strobe[k] then
        reference[w2.line][w2.beat][k] := w2.version;
      endif;
    endfor;
    written_line[w2.version] := w2.line;
    written_beat[w2.version] := w2.beat;
    written_strobe[w2.version] := w2.strobe;
    w3 := w2;
  else
    undefine w3;
    w3.valid := false;
  endif;

  -- free entry lined up for the next cycle, the entry allocated now masked out
  choice := ENTRIES;
  for x: entry_t do
    if choice = ENTRIES & was_free[x] & (!MASK_CHOICE | x != allocated) then
      choice := x;
    endif;
  endfor;

  -- W1: hazard check, including a close attempted in this cycle, then advance.
  -- a merging read return holds W1 until its buffer reads see whole beats
  w1_stall := w1.valid & (hazard_on(w1.line) | choice = ENTRIES
                          | (MERGE_HOLD & merge_pending())
                          | (ATTEMPT_HOLDS_W1 & victim != ENTRIES & entries[victim].line = w1.line));
  if w1_stall | !w1.valid then
    undefine w2;
    w2.valid := false;
  else
    w2 := w1;
  endif;
  if !w1_stall then
    undefine w1;
    w1.valid := false;
    if write_in != 0 then
      writes_issued := writes_issued + 1;
      w1.valid := true;
      w1.line := wl;
      w1.beat := wb;
      w1.strobe[0] := (ws = 1 | ws = 3);
      w1.strobe[1] := (ws = 2 | ws = 3);
      w1.version := writes_issued;
    endif;
  endif;

  -- eviction: close an entry and insert its hazard entry in the same cycle
  if victim != ENTRIES then
    placed := false;
    for h: hazard_t do
      if !placed & hazards[h].step = H_IDLE then
        hazards[h].step := H_CLOSED;
        hazards[h].line := entries[victim].line;
        hazards[h].entry := victim;
        placed := true;
      endif;
    endfor;
    entries[victim].state := E_CLOSED;
  endif;

  -- release of a sent line once no copy runs, then the sent mark one cycle
  -- after the last beat was accepted
  for h: hazard_t do
    if FREE_AFTER_PINS & hazards[h].step = H_SENT & entries[hazards[h].entry].pins = 0 then
      undefine entries[hazards[h].entry];
      entries[hazards[h].entry].state := E_FREE;
      undefine hazards[h];
      hazards[h].step := H_IDLE;
    elsif hazards[h].step = H_ACCEPTED & !(wready & accepted = h) then
      hazards[h].step := H_SENT;
    endif;
  endfor;

  -- entries left closed by a released hazard entry are freed once unpinned
  for x: entry_t do
    if entries[x].state = E_CLOSED & entries[x].pins = 0
       & !(exists h: hazard_t do hazards[h].step != H_IDLE & hazards[h].entry = x endexists) then
      undefine entries[x];
      entries[x].state := E_FREE;
    endif;
  endfor;
endrule;
endruleset;

invariant "closed entry has its hazard entry"
  forall x: entry_t do
    (entries[x].state = E_CLOSED & FREE_AFTER_PINS) ->
      exists h: hazard_t do hazards[h].step != H_IDLE & hazards[h].entry = x endexists
  endforall;

startstate
begin
  for x: entry_t do
    undefine entries[x];
    entries[x].state := E_FREE;
    for b: beat_t do
      for k: byte_t do
        buffer_data[x][b][k] := 0;
        buffer_enables[x][b][k] := false;
      endfor;
    endfor;
  endfor;
  choice := 0;
  undefine w1; w1.valid := false;
  undefine w2; w2.valid := false;
  undefine w3; w3.valid := false;
  undefine w4; w4.valid := false;
  for i: 0..1 do
    undefine forward[i];
    forward[i].valid := false;
  endfor;
  for h: hazard_t do
    undefine hazards[h];
    hazards[h].step := H_IDLE;
  endfor;
  sending := ENTRIES;
  undefine r1; r1.valid := false;
  undefine r2; r2.valid := false;
  for r: read_t do
    undefine reads[r];
    reads[r].state := R_IDLE;
  endfor;
  reads_issued := 0;
  reads_delivered := 0;
  writes_issued := 0;
  for l: line_t do
    for b: beat_t do
      for k: byte_t do
        dram[l][b][k] := 0;
        reference[l][b][k] := 0;
        last_seen[l][b][k] := 0;
      endfor;
    endfor;
  endfor;
  undefine written_line;
  undefine written_beat;
  undefine written_strobe;
end;

liveness "requests drain"
  !w1.valid & !w2.valid & !w3.valid & !w4.valid & !r1.valid & !r2.valid
  & reads_delivered = reads_issued
  & forall h: hazard_t do hazards[h].step = H_IDLE endforall;
