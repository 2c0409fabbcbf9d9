-- ibecc message model

const
  LINE_COUNT: 3;
  CHECK_LINE_COUNT: 2;
  WORD_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 4;
  SEQUENCER_DEPTH: 2;
  RETURN_DEPTH: 4;
  TRACKER_DEPTH: 6;
  RETURN_LINES: 2;
  REQUEST_LIMIT: 4;
  PIN_LIMIT: 8;

  -- Hold the flush walker until the write-merge buffer is empty.
  -- Without it an accepted write can still sit in the buffer when the flush ends.
  DRAIN_BEFORE_FLUSH: true;

type
  line_t: 0..LINE_COUNT-1;
  check_line_t: 0..CHECK_LINE_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  way_search_t: 0..WAY_COUNT;
  entry_index_t: 0..ENTRY_COUNT-1;
  channel_t: 0..1;
  version_t: 0..REQUEST_LIMIT;
  pin_count_t: 0..PIN_LIMIT;
  slots_needed_t: 0..3;
  work_t: 0..1000;

  request_kind_t: enum { REQUEST_READ, REQUEST_FULL_WRITE, REQUEST_PARTIAL_WRITE };
  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT_OLD, ENTRY_READY, ENTRY_QUEUED };
  slot_kind_t: enum { SLOT_READ, SLOT_WRITE, SLOT_FILL, SLOT_WRITE_BACK };
  flush_state_t: enum { FLUSH_IDLE, FLUSH_DRAIN, FLUSH_WALK, FLUSH_WAIT };

  request_t: record
    present: boolean;
    kind: request_kind_t;
    line: line_t;
  end;

  entry_t: record
    state: entry_state_t;
    line: line_t;
    version: version_t;
  end;

  way_state_t: record
    present: boolean;
    tag: check_line_t;
    valid: array [word_t] of boolean;
    dirty: array [word_t] of boolean;
    value: array [word_t] of version_t;
    fill_pending: boolean;
    pins: pin_count_t;
  end;

  slot_t: record
    kind: slot_kind_t;
    line: line_t;
    check_line: check_line_t;
    way: way_t;
    to_core: boolean;
    entry: entry_index_t;
    expected: version_t;
    version: version_t;
    mask: array [word_t] of boolean;
    data: array [word_t] of version_t;
    from_flush: boolean;
  end;

  command_t: record
    kind: slot_kind_t;
    line: line_t;
    check_line: check_line_t;
    write: boolean;
    value: version_t;
  end;

  return_t: record
    kind: slot_kind_t;
    line: line_t;
    check_line: check_line_t;
    value: version_t;
  end;

var
  core_head: request_t;
  requests_made: 0..REQUEST_LIMIT;
  writes_accepted: array [line_t] of version_t;
  writes_issued: array [line_t] of version_t;
  credits_used: 0..RETURN_LINES;

  entries: array [entry_index_t] of entry_t;
  ways: array [way_t] of way_state_t;

  queue: array [0..QUEUE_DEPTH-1] of slot_t;
  queue_count: 0..QUEUE_DEPTH;
  offer_active: boolean;
  offered: slot_t;
  offer_pending: array [channel_t] of boolean;

  commands: array [channel_t] of array [0..SEQUENCER_DEPTH-1] of command_t;
  command_count: array [channel_t] of 0..SEQUENCER_DEPTH;
  returns: array [channel_t] of array [0..RETURN_DEPTH-1] of return_t;
  return_count: array [channel_t] of 0..RETURN_DEPTH;
  tracker: array [0..TRACKER_DEPTH-1] of slot_t;
  tracker_count: 0..TRACKER_DEPTH;

  dram_data: array [line_t] of array [channel_t] of version_t;
  dram_check: array [check_line_t] of array [word_t] of version_t;

  flush_state: flush_state_t;
  flush_used: boolean;
  flush_way: way_t;
  flush_writebacks: 0..QUEUE_DEPTH;

-- Map lines to check words

function check_of(l: line_t): check_line_t;
begin
  return l / WORD_COUNT;
end;

function word_of(l: line_t): word_t;
begin
  return l % WORD_COUNT;
end;

function word_in_use(c: check_line_t; w: word_t): boolean;
begin
  return c * WORD_COUNT + w < LINE_COUNT;
end;

function line_of(c: check_line_t; w: word_t): line_t;
begin
  return c * WORD_COUNT + w;
end;

-- Search the cache

function hit_way(c: check_line_t): way_search_t;
begin
  for w: way_t do
    if ways[w].present & ways[w].tag = c then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

function victim_way(): way_search_t;
begin
  for w: way_t do
    if !ways[w].present then
      return w;
    endif;
  endfor;
  for w: way_t do
    if ways[w].pins = 0 & !ways[w].fill_pending then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

function any_dirty(w: way_t): boolean;
begin
  for i: word_t do
    if ways[w].dirty[i] then
      return true;
    endif;
  endfor;
  return false;
end;

-- Count slots of a lookup, zero when all ways are pinned

function read_slots(l: line_t): slots_needed_t;
var h: way_search_t; v: way_search_t;
begin
  h := hit_way(check_of(l));
  if h != WAY_COUNT then
    if ways[h].valid[word_of(l)] | ways[h].fill_pending then
      return 1;
    endif;
    return 2;
  endif;
  v := victim_way();
  if v = WAY_COUNT then
    return 0;
  endif;
  if ways[v].present & any_dirty(v) then
    return 3;
  endif;
  return 2;
end;

function write_slots(l: line_t): slots_needed_t;
var v: way_search_t;
begin
  if hit_way(check_of(l)) != WAY_COUNT then
    return 1;
  endif;
  v := victim_way();
  if v = WAY_COUNT then
    return 0;
  endif;
  if ways[v].present & any_dirty(v) then
    return 2;
  endif;
  return 1;
end;

function read_lookup_possible(l: line_t): boolean;
var n: slots_needed_t;
begin
  n := read_slots(l);
  return n != 0 & queue_count + n <= QUEUE_DEPTH;
end;

function write_lookup_possible(l: line_t): boolean;
var n: slots_needed_t;
begin
  n := write_slots(l);
  return n != 0 & queue_count + n <= QUEUE_DEPTH;
end;

-- Search the write-merge buffer

function open_entry(l: line_t): boolean;
begin
  for e: entry_index_t do
    if entries[e].state != ENTRY_FREE & entries[e].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function waiting_entry(l: line_t): boolean;
begin
  for e: entry_index_t do
    if entries[e].state = ENTRY_WAIT_OLD & entries[e].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function mergeable_entry(l: line_t): boolean;
begin
  for e: entry_index_t do
    if (entries[e].state = ENTRY_READY | entries[e].state = ENTRY_QUEUED) & entries[e].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function free_entry(): boolean;
begin
  for e: entry_index_t do
    if entries[e].state = ENTRY_FREE then
      return true;
    endif;
  endfor;
  return false;
end;

function buffer_empty(): boolean;
begin
  for e: entry_index_t do
    if entries[e].state != ENTRY_FREE then
      return false;
    endif;
  endfor;
  return true;
end;

-- Find an issued read that has not read its check word

function read_in_flight(l: line_t): boolean;
begin
  for i: 0..TRACKER_DEPTH-1 do
    if i < tracker_count then
      if tracker[i].kind = SLOT_READ & tracker[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function write_back_queued(w: way_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = SLOT_WRITE_BACK & queue[i].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Find a newer version of a word on its way to memory

function write_back_carries(c: check_line_t; w: word_t; v: version_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = SLOT_WRITE_BACK & queue[i].check_line = c & queue[i].mask[w] then
        if ways[queue[i].way].value[w] = v then
          return true;
        endif;
      endif;
    endif;
  endfor;
  if offer_active & offered.kind = SLOT_WRITE_BACK & offered.check_line = c & offer_pending[w] then
    if offered.mask[w] then
      if offered.data[w] = v then
        return true;
      endif;
    endif;
  endif;
  for i: 0..SEQUENCER_DEPTH-1 do
    if i < command_count[w] then
      if commands[w][i].kind = SLOT_WRITE_BACK & commands[w][i].check_line = c & commands[w][i].write then
        if commands[w][i].value = v then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function expected_pins(w: way_t): pin_count_t;
var n: pin_count_t;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if (queue[i].kind = SLOT_READ | queue[i].kind = SLOT_WRITE) & queue[i].way = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..TRACKER_DEPTH-1 do
    if i < tracker_count then
      if tracker[i].kind = SLOT_READ & tracker[i].way = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return !core_head.present & buffer_empty() & queue_count = 0 & !offer_active
    & command_count[0] = 0 & command_count[1] = 0
    & return_count[0] = 0 & return_count[1] = 0
    & tracker_count = 0 & flush_state = FLUSH_IDLE;
end;

-- Weigh the work still to do
-- Every rule but a new request or flush must lower this sum, so no run
-- can cycle, and with deadlock detection every accepted request completes.

function work(): work_t;
var n: work_t;
begin
  n := 0;
  if core_head.present then
    n := n + 44;
  endif;
  for e: entry_index_t do
    switch entries[e].state
    case ENTRY_WAIT_OLD:
      n := n + 19;
    case ENTRY_READY:
      n := n + 18;
    case ENTRY_QUEUED:
      n := n + 1;
    else
    endswitch;
  endfor;
  n := n + 8 * queue_count + tracker_count;
  for c: channel_t do
    if offer_active & offer_pending[c] then
      n := n + 3;
    endif;
    n := n + 2 * command_count[c] + return_count[c];
  endfor;
  switch flush_state
  case FLUSH_DRAIN:
    n := n + 2 + 9 * WAY_COUNT;
  case FLUSH_WALK:
    n := n + 1 + 9 * (WAY_COUNT - flush_way);
  case FLUSH_WAIT:
    n := n + 1;
  else
  endswitch;
  return n;
end;

-- Manage the in-order queue

procedure enqueue(s: slot_t);
begin
  assert queue_count < QUEUE_DEPTH "scheduler queue overflow";
  queue[queue_count] := s;
  queue_count := queue_count + 1;
end;

-- Drop values that nothing can read any more

procedure tidy();
begin
  for w: way_t do
    for i: word_t do
      if !(ways[w].present & ways[w].valid[i]) & !write_back_queued(w) then
        undefine ways[w].value[i];
      endif;
    endfor;
    if !ways[w].present then
      undefine ways[w].tag;
    endif;
  endfor;
end;

-- Evict a victim and allocate its way

procedure allocate(v: way_t; c: check_line_t; fill: boolean);
var s: slot_t;
begin
  if ways[v].present & any_dirty(v) then
    undefine s;
    s.kind := SLOT_WRITE_BACK;
    s.check_line := ways[v].tag;
    s.way := v;
    s.from_flush := false;
    for i: word_t do
      s.mask[i] := ways[v].dirty[i];
    endfor;
    enqueue(s);
  endif;
  assert ways[v].pins = 0 & !ways[v].fill_pending "evicted a pinned line";
  ways[v].present := true;
  ways[v].tag := c;
  for i: word_t do
    ways[v].valid[i] := false;
    ways[v].dirty[i] := false;
  endfor;
  ways[v].fill_pending := fill;
  ways[v].pins := 0;
end;

-- Look up a read and queue its slots

procedure read_lookup(l: line_t; to_core: boolean; e: entry_index_t; expected: version_t);
var h: way_search_t; v: way_search_t; s: slot_t; c: check_line_t;
begin
  c := check_of(l);
  h := hit_way(c);
  if h = WAY_COUNT then
    v := victim_way();
    assert v != WAY_COUNT "read lookup without a victim";
    allocate(v, c, true);
    undefine s;
    s.kind := SLOT_FILL;
    s.check_line := c;
    s.way := v;
    s.from_flush := false;
    enqueue(s);
    h := v;
  elsif !ways[h].valid[word_of(l)] & !ways[h].fill_pending then
    ways[h].fill_pending := true;
    undefine s;
    s.kind := SLOT_FILL;
    s.check_line := c;
    s.way := h;
    s.from_flush := false;
    enqueue(s);
  endif;
  ways[h].pins := ways[h].pins + 1;
  undefine s;
  s.kind := SLOT_READ;
  s.line := l;
  s.check_line := c;
  s.way := h;
  s.to_core := to_core;
  if !to_core then
    s.entry := e;
  endif;
  s.expected := expected;
  s.from_flush := false;
  enqueue(s);
end;

-- Look up a write and queue its slots

procedure write_lookup(e: entry_index_t);
var h: way_search_t; v: way_search_t; s: slot_t; c: check_line_t; l: line_t;
begin
  l := entries[e].line;
  c := check_of(l);
  h := hit_way(c);
  if h = WAY_COUNT then
    v := victim_way();
    assert v != WAY_COUNT "write lookup without a victim";
    allocate(v, c, false);
    h := v;
  endif;
  ways[h].pins := ways[h].pins + 1;
  undefine s;
  s.kind := SLOT_WRITE;
  s.line := l;
  s.check_line := c;
  s.way := h;
  s.entry := e;
  s.from_flush := false;
  enqueue(s);
  entries[e].state := ENTRY_QUEUED;
end;

-- Open a write-merge entry

procedure open_entry_for(l: line_t; state: entry_state_t; version: version_t; var index: entry_index_t);
var found: boolean;
begin
  found := false;
  for e: entry_index_t do
    if !found & entries[e].state = ENTRY_FREE then
      entries[e].state := state;
      entries[e].line := l;
      entries[e].version := version;
      index := e;
      found := true;
    endif;
  endfor;
  assert found "no free write-merge entry";
end;

procedure merge_write(l: line_t);
begin
  writes_accepted[l] := writes_accepted[l] + 1;
  for e: entry_index_t do
    if (entries[e].state = ENTRY_READY | entries[e].state = ENTRY_QUEUED) & entries[e].line = l then
      entries[e].version := writes_accepted[l];
    endif;
  endfor;
end;

startstate
begin
  undefine core_head;
  core_head.present := false;
  requests_made := 0;
  for l: line_t do
    writes_accepted[l] := 0;
    writes_issued[l] := 0;
    for c: channel_t do
      dram_data[l][c] := 0;
    endfor;
  endfor;
  for c: check_line_t do
    for i: word_t do
      dram_check[c][i] := 0;
    endfor;
  endfor;
  credits_used := 0;
  for e: entry_index_t do
    undefine entries[e];
    entries[e].state := ENTRY_FREE;
  endfor;
  for w: way_t do
    undefine ways[w];
    ways[w].present := false;
    for i: word_t do
      ways[w].valid[i] := false;
      ways[w].dirty[i] := false;
    endfor;
    ways[w].fill_pending := false;
    ways[w].pins := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  offer_active := false;
  undefine offered;
  for c: channel_t do
    offer_pending[c] := false;
    command_count[c] := 0;
    return_count[c] := 0;
  endfor;
  undefine commands;
  undefine returns;
  undefine tracker;
  tracker_count := 0;
  flush_state := FLUSH_IDLE;
  flush_used := false;
  undefine flush_way;
  flush_writebacks := 0;
end;

-- Core presents a request

ruleset kind: request_kind_t; l: line_t do
  rule "core presents a request"
    !core_head.present & requests_made < REQUEST_LIMIT
  ==>
  begin
    core_head.present := true;
    core_head.kind := kind;
    core_head.line := l;
    requests_made := requests_made + 1;
  end;
end;

-- Accept a read and look it up

rule "accept read"
  core_head.present & core_head.kind = REQUEST_READ & flush_state = FLUSH_IDLE
  & !open_entry(core_head.line) & read_lookup_possible(core_head.line)
==>
var work_before: work_t; l: line_t;
begin
  work_before := work();
  l := core_head.line;
  read_lookup(l, true, 0, writes_accepted[l]);
  undefine core_head;
  core_head.present := false;
  tidy();
  assert work() < work_before "rule made no progress";
end;

-- Accept a full write

rule "accept full write"
  core_head.present & core_head.kind = REQUEST_FULL_WRITE & flush_state = FLUSH_IDLE
  & !waiting_entry(core_head.line)
  & (mergeable_entry(core_head.line) | free_entry())
==>
var work_before: work_t; l: line_t; e: entry_index_t;
begin
  work_before := work();
  l := core_head.line;
  if mergeable_entry(l) then
    merge_write(l);
  else
    writes_accepted[l] := writes_accepted[l] + 1;
    open_entry_for(l, ENTRY_READY, writes_accepted[l], e);
  endif;
  undefine core_head;
  core_head.present := false;
  assert work() < work_before "rule made no progress";
end;

-- Accept a partial write, reading the old line when it opens an entry

rule "accept partial write"
  core_head.present & core_head.kind = REQUEST_PARTIAL_WRITE & flush_state = FLUSH_IDLE
  & !waiting_entry(core_head.line)
  & (mergeable_entry(core_head.line) | (free_entry() & read_lookup_possible(core_head.line)))
==>
var work_before: work_t; l: line_t; e: entry_index_t;
begin
  work_before := work();
  l := core_head.line;
  if mergeable_entry(l) then
    merge_write(l);
  else
    open_entry_for(l, ENTRY_WAIT_OLD, writes_accepted[l] + 1, e);
    read_lookup(l, false, e, writes_accepted[l]);
    writes_accepted[l] := writes_accepted[l] + 1;
  endif;
  undefine core_head;
  core_head.present := false;
  tidy();
  assert work() < work_before "rule made no progress";
end;

-- Look up a ready write

ruleset e: entry_index_t do
  rule "look up write"
    entries[e].state = ENTRY_READY & write_lookup_possible(entries[e].line)
  ==>
  var work_before: work_t;
  begin
    work_before := work();
    write_lookup(e);
    tidy();
    assert work() < work_before "rule made no progress";
  end;
end;

-- Issue the queue head to both channels

rule "issue slot"
  queue_count > 0 & !offer_active
  & (queue[0].kind != SLOT_READ | credits_used < RETURN_LINES)
  & (queue[0].kind != SLOT_WRITE | !read_in_flight(queue[0].line))
==>
var work_before: work_t; s: slot_t; w: word_t;
begin
  work_before := work();
  s := queue[0];
  switch s.kind
  case SLOT_READ:
    credits_used := credits_used + 1;
    assert tracker_count < TRACKER_DEPTH "tracker overflow";
    tracker[tracker_count] := s;
    tracker_count := tracker_count + 1;
  case SLOT_FILL:
    assert tracker_count < TRACKER_DEPTH "tracker overflow";
    tracker[tracker_count] := s;
    tracker_count := tracker_count + 1;
  case SLOT_WRITE:
    assert entries[s.entry].state = ENTRY_QUEUED & entries[s.entry].line = s.line "write slot without its entry";
    assert ways[s.way].present & ways[s.way].tag = s.check_line "check line of a queued write was evicted";
    w := word_of(s.line);
    s.version := entries[s.entry].version;
    ways[s.way].value[w] := s.version;
    ways[s.way].valid[w] := true;
    ways[s.way].dirty[w] := true;
    ways[s.way].pins := ways[s.way].pins - 1;
    writes_issued[s.line] := s.version;
    undefine entries[s.entry];
    entries[s.entry].state := ENTRY_FREE;
  case SLOT_WRITE_BACK:
    for i: word_t do
      if s.mask[i] then
        assert !isundefined(ways[s.way].value[i]) "write-back of a lost word";
        s.data[i] := ways[s.way].value[i];
      endif;
    endfor;
    if s.from_flush then
      flush_writebacks := flush_writebacks - 1;
    endif;
  endswitch;
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  offered := s;
  offer_active := true;
  offer_pending[0] := true;
  offer_pending[1] := true;
  tidy();
  assert work() < work_before "rule made no progress";
end;

-- Sequencer accepts the offered slot

ruleset c: channel_t do
  rule "sequencer accepts slot"
    offer_active & offer_pending[c] & command_count[c] < SEQUENCER_DEPTH
  ==>
  var work_before: work_t; m: command_t;
  begin
    work_before := work();
    undefine m;
    m.kind := offered.kind;
    switch offered.kind
    case SLOT_READ:
      m.line := offered.line;
    case SLOT_WRITE:
      m.line := offered.line;
      m.value := offered.version;
    case SLOT_FILL:
      m.check_line := offered.check_line;
    case SLOT_WRITE_BACK:
      -- Word w of a check line travels on channel w
      m.check_line := offered.check_line;
      m.write := offered.mask[c];
      if m.write then
        m.value := offered.data[c];
      endif;
    endswitch;
    commands[c][command_count[c]] := m;
    command_count[c] := command_count[c] + 1;
    offer_pending[c] := false;
    if !offer_pending[0] & !offer_pending[1] then
      offer_active := false;
      undefine offered;
    endif;
    assert work() < work_before "rule made no progress";
  end;
end;

-- Sequencer executes its oldest command

ruleset c: channel_t do
  rule "sequencer executes command"
    command_count[c] > 0
  ==>
  var work_before: work_t; m: command_t; r: return_t;
  begin
    work_before := work();
    m := commands[c][0];
    undefine r;
    switch m.kind
    case SLOT_READ:
      r.kind := SLOT_READ;
      r.line := m.line;
      r.value := dram_data[m.line][c];
    case SLOT_FILL:
      r.kind := SLOT_FILL;
      r.check_line := m.check_line;
      r.value := dram_check[m.check_line][c];
    case SLOT_WRITE:
      dram_data[m.line][c] := m.value;
    case SLOT_WRITE_BACK:
      if m.write then
        dram_check[m.check_line][c] := m.value;
      endif;
    endswitch;
    if m.kind = SLOT_READ | m.kind = SLOT_FILL then
      assert return_count[c] < RETURN_DEPTH "return FIFO overflow";
      returns[c][return_count[c]] := r;
      return_count[c] := return_count[c] + 1;
    endif;
    for i: 0..SEQUENCER_DEPTH-2 do
      commands[c][i] := commands[c][i + 1];
    endfor;
    undefine commands[c][SEQUENCER_DEPTH - 1];
    command_count[c] := command_count[c] - 1;
    assert work() < work_before "rule made no progress";
  end;
end;

-- Pair both channels' halves with the tracker head

rule "return slot"
  return_count[0] > 0 & return_count[1] > 0
==>
var work_before: work_t; t: slot_t; a: return_t; b: return_t; w: word_t;
begin
  work_before := work();
  assert tracker_count > 0 "read data without a tracker record";
  t := tracker[0];
  a := returns[0][0];
  b := returns[1][0];
  assert a.kind = t.kind & b.kind = t.kind "return of an unexpected kind";
  if t.kind = SLOT_READ then
    assert a.line = t.line & b.line = t.line "return of an unexpected line";
    w := word_of(t.line);
    assert ways[t.way].present & ways[t.way].tag = t.check_line "check line of an outstanding read was evicted";
    assert ways[t.way].valid[w] "check word invalid at decode";
    assert a.value = b.value "halves of one line from different writes";
    assert a.value = ways[t.way].value[w] "check word does not match the data";
    assert a.value = t.expected "read returned the wrong data";
    ways[t.way].pins := ways[t.way].pins - 1;
    if !t.to_core then
      assert entries[t.entry].state = ENTRY_WAIT_OLD & entries[t.entry].line = t.line "old line for an entry that is not waiting";
      entries[t.entry].state := ENTRY_READY;
    endif;
    credits_used := credits_used - 1;
  else
    assert a.check_line = t.check_line & b.check_line = t.check_line "return of an unexpected check line";
    assert ways[t.way].present & ways[t.way].tag = t.check_line & ways[t.way].fill_pending "fill for a line that is not pending";
    for i: word_t do
      if !ways[t.way].valid[i] then
        if i = 0 then
          ways[t.way].value[i] := a.value;
        else
          ways[t.way].value[i] := b.value;
        endif;
        ways[t.way].valid[i] := true;
      endif;
    endfor;
    ways[t.way].fill_pending := false;
  endif;
  for c: channel_t do
    for i: 0..RETURN_DEPTH-2 do
      returns[c][i] := returns[c][i + 1];
    endfor;
    undefine returns[c][RETURN_DEPTH - 1];
    return_count[c] := return_count[c] - 1;
  endfor;
  for i: 0..TRACKER_DEPTH-2 do
    tracker[i] := tracker[i + 1];
  endfor;
  undefine tracker[TRACKER_DEPTH - 1];
  tracker_count := tracker_count - 1;
  tidy();
  assert work() < work_before "rule made no progress";
end;

-- Firmware starts a flush

rule "firmware starts flush"
  !flush_used & flush_state = FLUSH_IDLE
==>
begin
  flush_used := true;
  if DRAIN_BEFORE_FLUSH then
    flush_state := FLUSH_DRAIN;
  else
    flush_state := FLUSH_WALK;
    flush_way := 0;
  endif;
end;

rule "flush drains write-merge buffer"
  flush_state = FLUSH_DRAIN & buffer_empty()
==>
var work_before: work_t;
begin
  work_before := work();
  flush_state := FLUSH_WALK;
  flush_way := 0;
  assert work() < work_before "rule made no progress";
end;

-- Walk the ways, writing back dirty lines

rule "flush walks a way"
  flush_state = FLUSH_WALK & (!any_dirty(flush_way) | queue_count < QUEUE_DEPTH)
==>
var work_before: work_t; s: slot_t;
begin
  work_before := work();
  if ways[flush_way].present & any_dirty(flush_way) then
    undefine s;
    s.kind := SLOT_WRITE_BACK;
    s.check_line := ways[flush_way].tag;
    s.way := flush_way;
    s.from_flush := true;
    for i: word_t do
      s.mask[i] := ways[flush_way].dirty[i];
      ways[flush_way].dirty[i] := false;
    endfor;
    enqueue(s);
    flush_writebacks := flush_writebacks + 1;
  endif;
  if flush_way = WAY_COUNT - 1 then
    flush_state := FLUSH_WAIT;
    undefine flush_way;
  else
    flush_way := flush_way + 1;
  endif;
  tidy();
  assert work() < work_before "rule made no progress";
end;

rule "flush completes"
  flush_state = FLUSH_WAIT & flush_writebacks = 0
==>
var work_before: work_t;
begin
  work_before := work();
  for w: way_t do
    assert !any_dirty(w) "flush left a dirty check word";
  endfor;
  assert buffer_empty() "flush ended with an accepted write not issued";
  flush_state := FLUSH_IDLE;
  assert work() < work_before "rule made no progress";
end;

-- Stay in the final state

rule "finished"
  quiescent() & requests_made = REQUEST_LIMIT
==>
begin
end;

-- Check ownership and data

invariant "cached check word is the latest issued"
  forall w: way_t do
    forall i: word_t do
      (ways[w].present & ways[w].valid[i] & word_in_use(ways[w].tag, i))
        -> ways[w].value[i] = writes_issued[line_of(ways[w].tag, i)]
    endforall
  endforall;

invariant "a word newer than memory is dirty or being written back"
  forall c: check_line_t do
    forall i: word_t do
      (word_in_use(c, i) & dram_check[c][i] != writes_issued[line_of(c, i)])
        -> ((hit_way(c) != WAY_COUNT & ways[hit_way(c)].dirty[i])
            | write_back_carries(c, i, writes_issued[line_of(c, i)]))
    endforall
  endforall;

invariant "pin count matches outstanding reads and writes"
  forall w: way_t do
    ways[w].pins = expected_pins(w)
  endforall;

invariant "quiescent cache and memory agree"
  quiescent() ->
    (forall l: line_t do
       dram_data[l][0] = writes_accepted[l] & dram_data[l][1] = writes_accepted[l]
     endforall
     &
     forall c: check_line_t do
       forall i: word_t do
         word_in_use(c, i) ->
           (hit_way(c) != WAY_COUNT & ways[hit_way(c)].valid[i]
              -> (ways[hit_way(c)].value[i] = writes_accepted[line_of(c, i)]
                  & (!ways[hit_way(c)].dirty[i] -> dram_check[c][i] = writes_accepted[line_of(c, i)])))
           & (!(hit_way(c) != WAY_COUNT & ways[hit_way(c)].valid[i])
              -> dram_check[c][i] = writes_accepted[line_of(c, i)])
       endforall
     endforall);
