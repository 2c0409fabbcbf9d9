-- ibecc message model

const
  LINE_COUNT: 3;
  CHECK_LINE_COUNT: 2;
  WORD_COUNT: 2;
  BYTE_COUNT: 2;

  -- Partial writes go to line 0 and cover byte 0 only, which is enough to
  -- tell covered bytes from old ones and keeps the run within five minutes.
  PARTIAL_LINE: 0;
  PARTIAL_BYTES: 1;
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 4;
  SEQUENCER_DEPTH: 2;
  RETURN_DEPTH: 4;
  TRACKER_DEPTH: 6;
  RETURN_LINES: 2;
  READ_QUEUE_DEPTH: 2;
  CHECK_WRITE_DEPTH: 2;
  REQUEST_LIMIT: 4;
  PIN_LIMIT: 8;

  -- Rules of the design, each true. A broken variant sets one of them false.

  -- Hold the flush walker until the write-merge buffer is empty.
  -- Without it an accepted write can still sit in the buffer when the flush ends.
  DRAIN_BEFORE_FLUSH: true;

  -- Write-merge rules
  NO_MERGE_INTO_QUEUED: true;
  HOLD_READ_UNTIL_QUEUED: true;
  HOLD_WRITE_BEHIND_OLDER_READ: true;
  MERGE_UNCOVERED_ONLY: true;
  DEFER_MERGED_ACK: true;

  -- Check-word order
  HOLD_CHECK_WORD_WRITE: true;
  OLDEST_READY_FIRST: true;
  READ_WAITS_FOR_CHECK_WORD: true;
  VALID_AT_CHECK_WRITE: true;

  -- Cache rules
  FILL_ONLY_INVALID: true;
  WRITE_BACK_DIRTY: true;
  FULL_WRITE_BACK_MASK: true;
  ONE_FILL_PER_LINE: true;
  VICTIM_NOT_PINNED: true;

type
  line_t: 0..LINE_COUNT-1;
  check_line_t: 0..CHECK_LINE_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  way_search_t: 0..WAY_COUNT;
  entry_index_t: 0..ENTRY_COUNT-1;
  entry_search_t: 0..ENTRY_COUNT;
  channel_t: 0..1;
  version_t: 0..REQUEST_LIMIT;
  pin_count_t: 0..PIN_LIMIT;
  slots_needed_t: 0..3;
  pops_t: 0..TRACKER_DEPTH;
  work_t: 0..1000;

  request_kind_t: enum { REQUEST_READ, REQUEST_FULL_WRITE, REQUEST_PARTIAL_WRITE };
  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT_OLD, ENTRY_READY, ENTRY_QUEUED };
  slot_kind_t: enum { SLOT_READ, SLOT_WRITE, SLOT_FILL, SLOT_WRITE_BACK };
  flush_state_t: enum { FLUSH_IDLE, FLUSH_DRAIN, FLUSH_WALK, FLUSH_WAIT };

  request_t: record
    present: boolean;
    kind: request_kind_t;
    line: line_t;
    byte: byte_t;
  end;

  -- Bytes hold the number of the write that wrote them. Only an entry that
  -- waits for its old line keeps them, because a ready entry holds the whole line.
  -- An entry opened behind older reads of its line counts the reads accepted
  -- before it that are still to be looked up. A partial opener held back that
  -- way keeps its old-line read, with the line as it was, until the count is zero.
  entry_t: record
    state: entry_state_t;
    line: line_t;
    version: version_t;
    mask: array [byte_t] of boolean;
    data: array [byte_t] of version_t;
    poisoned: boolean;
    late_ack: boolean;
    acked_clean: boolean;
    behind: 0..READ_QUEUE_DEPTH;
    old_held: boolean;
    old_expected: version_t;
    old: array [byte_t] of version_t;
  end;

  read_t: record
    line: line_t;
    expected: version_t;
  end;

  check_write_t: record
    way: way_t;
    line: line_t;
    value: version_t;
    pops: pops_t;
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
    old: array [byte_t] of version_t;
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
  line_bytes: array [line_t] of array [byte_t] of version_t;
  acks_sent: 0..REQUEST_LIMIT;
  fault_used: boolean;
  credits_used: 0..RETURN_LINES;

  read_queue: array [0..READ_QUEUE_DEPTH-1] of read_t;
  read_count: 0..READ_QUEUE_DEPTH;
  check_writes: array [0..CHECK_WRITE_DEPTH-1] of check_write_t;
  check_write_count: 0..CHECK_WRITE_DEPTH;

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
    if (ways[w].pins = 0 | !VICTIM_NOT_PINNED) & !ways[w].fill_pending then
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
    if ways[h].valid[word_of(l)] | (ways[h].fill_pending & ONE_FILL_PER_LINE) then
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

-- At most one entry of a line is not yet queued, and only it holds reads
function unqueued_entry(l: line_t): entry_search_t;
begin
  for e: entry_index_t do
    if (entries[e].state = ENTRY_WAIT_OLD | entries[e].state = ENTRY_READY) & entries[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function merge_entry(l: line_t): entry_search_t;
var e: entry_search_t;
begin
  e := unqueued_entry(l);
  if e != ENTRY_COUNT then
    return e;
  endif;
  if !NO_MERGE_INTO_QUEUED then
    for q: entry_index_t do
      if entries[q].state = ENTRY_QUEUED & entries[q].line = l then
        return q;
      endif;
    endfor;
  endif;
  return ENTRY_COUNT;
end;

function read_queued(l: line_t): boolean;
begin
  for i: 0..READ_QUEUE_DEPTH-1 do
    if i < read_count then
      if read_queue[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The head read is held only for an entry opened before it, which no longer
-- counts older reads
function read_held(l: line_t): boolean;
var e: entry_search_t;
begin
  e := unqueued_entry(l);
  if e = ENTRY_COUNT then
    return false;
  endif;
  return HOLD_READ_UNTIL_QUEUED & entries[e].behind = 0;
end;

function entry_held_back(): boolean;
begin
  for e: entry_index_t do
    if entries[e].state != ENTRY_FREE then
      if entries[e].behind > 0 then
        return true;
      endif;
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

-- Count the tracker pops until every issued read of l has read its check word

function pops_until_read(l: line_t): pops_t;
var n: pops_t;
begin
  n := 0;
  for i: 0..TRACKER_DEPTH-1 do
    if i < tracker_count then
      if tracker[i].kind = SLOT_READ & tracker[i].line = l then
        n := i + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Find a released check-word write, which a later read of its word must wait for

function check_write_released(w: way_t; l: line_t): boolean;
begin
  for i: 0..CHECK_WRITE_DEPTH-1 do
    if i < check_write_count then
      if check_writes[i].way = w & check_writes[i].line = l & check_writes[i].pops = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function check_write_pending(w: way_t; i: word_t): boolean;
begin
  for q: 0..CHECK_WRITE_DEPTH-1 do
    if q < check_write_count then
      if check_writes[q].way = w & word_of(check_writes[q].line) = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function check_write_ready(i: 0..CHECK_WRITE_DEPTH-1): boolean;
begin
  if i < check_write_count then
    return check_writes[i].pops = 0;
  endif;
  return false;
end;

-- Places are kept in issue order, oldest first
function oldest_ready_check_write(): 0..CHECK_WRITE_DEPTH;
begin
  for i: 0..CHECK_WRITE_DEPTH-1 do
    if i < check_write_count then
      if check_writes[i].pops = 0 then
        return i;
      endif;
    endif;
  endfor;
  return CHECK_WRITE_DEPTH;
end;

-- A later check word of the same word must not be ready before an older one
function check_write_waits_as_long(j: 0..CHECK_WRITE_DEPTH-1): boolean;
begin
  if j < check_write_count then
    for i: 0..CHECK_WRITE_DEPTH-1 do
      if i < j then
        if check_writes[i].way = check_writes[j].way & check_writes[i].line = check_writes[j].line
           & check_writes[j].pops < check_writes[i].pops then
          return false;
        endif;
      endif;
    endfor;
  endif;
  return true;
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
  for i: 0..CHECK_WRITE_DEPTH-1 do
    if i < check_write_count then
      if check_writes[i].way = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function writes_total(): 0..LINE_COUNT*REQUEST_LIMIT;
var n: 0..LINE_COUNT*REQUEST_LIMIT;
begin
  n := 0;
  for l: line_t do
    n := n + writes_accepted[l];
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return !core_head.present & buffer_empty() & queue_count = 0 & !offer_active
    & read_count = 0 & check_write_count = 0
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
    n := n + 45;
  endif;
  for e: entry_index_t do
    switch entries[e].state
    case ENTRY_WAIT_OLD:
      n := n + 19;
      if entries[e].old_held then
        n := n + 25;
      endif;
    case ENTRY_READY:
      n := n + 18;
    case ENTRY_QUEUED:
      n := n + 1;
    else
    endswitch;
  endfor;
  n := n + 30 * read_count + 8 * queue_count + tracker_count + check_write_count;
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
  if ways[v].present & any_dirty(v) & WRITE_BACK_DIRTY then
    undefine s;
    s.kind := SLOT_WRITE_BACK;
    s.check_line := ways[v].tag;
    s.way := v;
    s.from_flush := false;
    for i: word_t do
      s.mask[i] := ways[v].dirty[i] & (FULL_WRITE_BACK_MASK | i = 0);
    endfor;
    enqueue(s);
  endif;
  if VICTIM_NOT_PINNED then
    assert ways[v].pins = 0 & !ways[v].fill_pending "evicted a pinned line";
  endif;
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
  elsif !ways[h].valid[word_of(l)] & (!ways[h].fill_pending | !ONE_FILL_PER_LINE) then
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

-- Record an accepted write and return its number

procedure record_write(l: line_t; full: boolean; b: byte_t; var k: version_t);
begin
  writes_accepted[l] := writes_accepted[l] + 1;
  k := writes_accepted[l];
  for i: byte_t do
    if full | i = b then
      line_bytes[l][i] := k;
    endif;
  endfor;
end;

procedure send_ack(e: entry_index_t);
begin
  acks_sent := acks_sent + 1;
  if !entries[e].poisoned then
    entries[e].acked_clean := true;
  endif;
end;

-- Open a write-merge entry

procedure open_entry_for(l: line_t; full: boolean; b: byte_t; var index: entry_index_t);
var found: boolean; k: version_t;
begin
  found := false;
  for e: entry_index_t do
    if !found & entries[e].state = ENTRY_FREE then
      index := e;
      found := true;
    endif;
  endfor;
  assert found "no free write-merge entry";
  record_write(l, full, b, k);
  undefine entries[index];
  entries[index].line := l;
  entries[index].version := k;
  entries[index].poisoned := false;
  entries[index].late_ack := false;
  entries[index].acked_clean := false;
  entries[index].behind := 0;
  entries[index].old_held := false;
  if full then
    entries[index].state := ENTRY_READY;
    send_ack(index);
  else
    entries[index].state := ENTRY_WAIT_OLD;
    for i: byte_t do
      entries[index].mask[i] := i = b;
    endfor;
    entries[index].data[b] := k;
  endif;
end;

-- Merge a write: newer bytes win and the masks are ORed

procedure merge_write(e: entry_index_t; full: boolean; b: byte_t);
var k: version_t;
begin
  record_write(entries[e].line, full, b, k);
  entries[e].version := k;
  if entries[e].state = ENTRY_WAIT_OLD then
    for i: byte_t do
      if full | i = b then
        entries[e].data[i] := k;
        entries[e].mask[i] := true;
      endif;
    endfor;
  endif;
  if entries[e].state = ENTRY_WAIT_OLD & DEFER_MERGED_ACK then
    assert !entries[e].late_ack "second late acknowledge";
    entries[e].late_ack := true;
  else
    send_ack(e);
  endif;
end;

-- Decide where a write of l goes: merge, new entry or a port stall

function write_may_merge(l: line_t): boolean;
var e: entry_search_t;
begin
  e := merge_entry(l);
  if e = ENTRY_COUNT then
    return false;
  endif;
  return !(entries[e].state = ENTRY_WAIT_OLD & entries[e].late_ack);
end;

function write_may_open(l: line_t): boolean;
begin
  return merge_entry(l) = ENTRY_COUNT & free_entry();
end;

-- With an older read of the line queued, a write waits if the line has an
-- unqueued entry or another entry is held back, and else opens a held-back entry
function write_blocked(l: line_t): boolean;
begin
  return flush_state != FLUSH_IDLE
    | (HOLD_WRITE_BEHIND_OLDER_READ & read_queued(l) & (unqueued_entry(l) != ENTRY_COUNT | entry_held_back()));
end;

startstate
begin
  undefine core_head;
  core_head.present := false;
  requests_made := 0;
  acks_sent := 0;
  fault_used := false;
  for l: line_t do
    for i: byte_t do
      line_bytes[l][i] := 0;
    endfor;
  endfor;
  undefine read_queue;
  read_count := 0;
  undefine check_writes;
  check_write_count := 0;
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

ruleset kind: request_kind_t; l: line_t; b: 0..PARTIAL_BYTES-1 do
  rule "core presents a request"
    !core_head.present & requests_made < REQUEST_LIMIT
    & (kind = REQUEST_PARTIAL_WRITE -> l = PARTIAL_LINE)
    & (kind != REQUEST_PARTIAL_WRITE -> b = 0)
  ==>
  begin
    core_head.present := true;
    core_head.kind := kind;
    core_head.line := l;
    if kind = REQUEST_PARTIAL_WRITE then
      core_head.byte := b;
    endif;
    requests_made := requests_made + 1;
  end;
end;

-- Accept a read into the read queue

rule "accept read"
  core_head.present & core_head.kind = REQUEST_READ & flush_state = FLUSH_IDLE
  & read_count < READ_QUEUE_DEPTH
==>
var work_before: work_t; l: line_t;
begin
  work_before := work();
  l := core_head.line;
  cover "a read is held for a held-back entry"
    unqueued_entry(l) != ENTRY_COUNT & entries[unqueued_entry(l)].behind > 0;
  read_queue[read_count].line := l;
  read_queue[read_count].expected := writes_accepted[l];
  read_count := read_count + 1;
  undefine core_head;
  core_head.present := false;
  assert work() < work_before "rule made no progress";
end;

-- Look up the oldest read once its line's entry is queued

rule "look up read"
  read_count > 0 & !read_held(read_queue[0].line) & read_lookup_possible(read_queue[0].line)
==>
var work_before: work_t;
begin
  work_before := work();
  read_lookup(read_queue[0].line, true, 0, read_queue[0].expected);
  for i: 0..READ_QUEUE_DEPTH-2 do
    read_queue[i] := read_queue[i + 1];
  endfor;
  undefine read_queue[READ_QUEUE_DEPTH - 1];
  read_count := read_count - 1;
  for e: entry_index_t do
    if entries[e].state != ENTRY_FREE then
      if entries[e].behind > 0 then
        entries[e].behind := entries[e].behind - 1;
      endif;
    endif;
  endfor;
  tidy();
  assert work() < work_before "rule made no progress";
end;

-- Accept a write: merge it, or open an entry, reading the old line of a partial write

rule "accept write"
  core_head.present & core_head.kind != REQUEST_READ & !write_blocked(core_head.line)
  & (write_may_merge(core_head.line)
     | (write_may_open(core_head.line)
        & (core_head.kind = REQUEST_FULL_WRITE | read_lookup_possible(core_head.line)
           | (HOLD_WRITE_BEHIND_OLDER_READ & read_queued(core_head.line)))))
==>
var work_before: work_t; l: line_t; e: entry_index_t; full: boolean; b: byte_t;
    old: array [byte_t] of version_t; behind: 0..READ_QUEUE_DEPTH;
begin
  work_before := work();
  l := core_head.line;
  full := core_head.kind = REQUEST_FULL_WRITE;
  b := 0;
  if !full then
    b := core_head.byte;
  endif;
  if write_may_merge(l) then
    cover "a write merges into a held-back entry"
      entries[merge_entry(l)].behind > 0;
    merge_write(merge_entry(l), full, b);
  else
    behind := 0;
    if HOLD_WRITE_BEHIND_OLDER_READ & read_queued(l) then
      behind := read_count;
    endif;
    old := line_bytes[l];
    open_entry_for(l, full, b, e);
    entries[e].behind := behind;
    cover "a full write opens an entry behind an older read of its line"
      full & behind > 0;
    cover "a partial write opens an entry behind an older read of its line"
      !full & behind > 0;
    if !full & behind > 0 then
      entries[e].old_held := true;
      entries[e].old_expected := writes_accepted[l] - 1;
      entries[e].old := old;
    elsif !full then
      read_lookup(l, false, e, writes_accepted[l] - 1);
      queue[queue_count - 1].old := old;
    endif;
  endif;
  undefine core_head;
  core_head.present := false;
  tidy();
  assert work() < work_before "rule made no progress";
end;

-- Look up the old line of a held-back partial opener once its older reads are looked up

ruleset e: entry_index_t do
  rule "look up held-back old line"
    entries[e].state = ENTRY_WAIT_OLD & entries[e].old_held & entries[e].behind = 0
    & read_lookup_possible(entries[e].line)
  ==>
  var work_before: work_t;
  begin
    work_before := work();
    read_lookup(entries[e].line, false, e, entries[e].old_expected);
    queue[queue_count - 1].old := entries[e].old;
    entries[e].old_held := false;
    undefine entries[e].old_expected;
    undefine entries[e].old;
    tidy();
    assert work() < work_before "rule made no progress";
  end;
end;

-- Look up a ready write

ruleset e: entry_index_t do
  rule "look up write"
    entries[e].state = ENTRY_READY & entries[e].behind = 0 & write_lookup_possible(entries[e].line)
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
  & (queue[0].kind != SLOT_WRITE | check_write_count < CHECK_WRITE_DEPTH)
==>
var work_before: work_t; s: slot_t; w: word_t; p: check_write_t;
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
    assert !(entries[s.entry].poisoned & entries[s.entry].acked_clean) "write acknowledged clean but written poisoned";
    if !VALID_AT_CHECK_WRITE then
      ways[s.way].valid[w] := true;
      ways[s.way].dirty[w] := true;
    endif;
    writes_issued[s.line] := s.version;
    undefine entries[s.entry];
    entries[s.entry].state := ENTRY_FREE;

    -- Hold the check-word write until the older reads of the line have read their check word
    p.way := s.way;
    p.line := s.line;
    p.value := s.version;
    p.pops := 0;
    if HOLD_CHECK_WORD_WRITE then
      p.pops := pops_until_read(s.line);
    endif;
    check_writes[check_write_count] := p;
    check_write_count := check_write_count + 1;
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
    for i: 0..SEQUENCER_DEPTH-1 do
      if i < SEQUENCER_DEPTH - 1 then
        commands[c][i] := commands[c][i + 1];
      endif;
    endfor;
    undefine commands[c][SEQUENCER_DEPTH - 1];
    command_count[c] := command_count[c] - 1;
    assert work() < work_before "rule made no progress";
  end;
end;

-- Pair both channels' halves with the tracker head
-- An old line may come back uncorrectable, once in a run.

ruleset uncorrectable: boolean do
rule "return slot"
  return_count[0] > 0 & return_count[1] > 0 & tracker_count > 0
  & (uncorrectable -> !fault_used & tracker[0].kind = SLOT_READ & !tracker[0].to_core)
  & !(READ_WAITS_FOR_CHECK_WORD & tracker[0].kind = SLOT_READ
      & check_write_released(tracker[0].way, tracker[0].line))
==>
var work_before: work_t; t: slot_t; a: return_t; b: return_t; w: word_t;
begin
  work_before := work();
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

      -- Merge the old line into the bytes that no write covered
      for i: byte_t do
        if !entries[t.entry].mask[i] | !MERGE_UNCOVERED_ONLY then
          entries[t.entry].data[i] := t.old[i];
        endif;
        assert entries[t.entry].data[i] = line_bytes[t.line][i] "entry lost a newer byte";
      endfor;
      if uncorrectable then
        fault_used := true;
        entries[t.entry].poisoned := true;
      endif;

      -- Acknowledge the opener and a merged write with the entry's status
      send_ack(t.entry);
      if entries[t.entry].late_ack then
        send_ack(t.entry);
        entries[t.entry].late_ack := false;
      endif;
      entries[t.entry].state := ENTRY_READY;
      undefine entries[t.entry].mask;
      undefine entries[t.entry].data;
    endif;
    credits_used := credits_used - 1;
  else
    assert a.check_line = t.check_line & b.check_line = t.check_line "return of an unexpected check line";
    assert ways[t.way].present & ways[t.way].tag = t.check_line & ways[t.way].fill_pending "fill for a line that is not pending";
    for i: word_t do
      if !ways[t.way].valid[i] | !FILL_ONLY_INVALID then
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
  for i: 0..CHECK_WRITE_DEPTH-1 do
    if i < check_write_count then
      if check_writes[i].pops > 0 then
        check_writes[i].pops := check_writes[i].pops - 1;
      endif;
    endif;
  endfor;
  tidy();
  assert work() < work_before "rule made no progress";
end;
end;

-- Write a check word whose older reads are done, the oldest such first

ruleset place: 0..CHECK_WRITE_DEPTH-1 do
  rule "write check word"
    check_write_ready(place) & (OLDEST_READY_FIRST -> place = oldest_ready_check_write())
  ==>
  var work_before: work_t; p: check_write_t;
  begin
    work_before := work();
    p := check_writes[place];
    assert ways[p.way].present & ways[p.way].tag = check_of(p.line) "check-word write to an evicted line";
    ways[p.way].value[word_of(p.line)] := p.value;
    ways[p.way].valid[word_of(p.line)] := true;
    ways[p.way].dirty[word_of(p.line)] := true;
    ways[p.way].pins := ways[p.way].pins - 1;
    for i: 0..CHECK_WRITE_DEPTH-2 do
      if i >= place then
        check_writes[i] := check_writes[i + 1];
      endif;
    endfor;
    undefine check_writes[CHECK_WRITE_DEPTH - 1];
    check_write_count := check_write_count - 1;
    tidy();
    assert work() < work_before "rule made no progress";
  end;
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
  flush_state = FLUSH_DRAIN & buffer_empty() & check_write_count = 0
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
      (ways[w].present & ways[w].valid[i] & word_in_use(ways[w].tag, i) & !check_write_pending(w, i))
        -> ways[w].value[i] = writes_issued[line_of(ways[w].tag, i)]
    endforall
  endforall;

invariant "a word newer than memory is dirty or being written back"
  forall c: check_line_t do
    forall i: word_t do
      (word_in_use(c, i) & dram_check[c][i] != writes_issued[line_of(c, i)])
        -> ((hit_way(c) != WAY_COUNT & (ways[hit_way(c)].dirty[i] | check_write_pending(hit_way(c), i)))
            | write_back_carries(c, i, writes_issued[line_of(c, i)]))
    endforall
  endforall;

invariant "a later check word of a word waits for at least the same reads"
  forall j: 0..CHECK_WRITE_DEPTH-1 do
    check_write_waits_as_long(j)
  endforall;

invariant "a held-back entry counts only queued reads"
  forall e: entry_index_t do
    entries[e].state != ENTRY_FREE -> entries[e].behind <= read_count
  endforall;

invariant "pin count matches outstanding reads and writes"
  forall w: way_t do
    ways[w].pins = expected_pins(w)
  endforall;

invariant "quiescent cache and memory agree"
  quiescent() ->
    (acks_sent = writes_total()
     &
     forall l: line_t do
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
