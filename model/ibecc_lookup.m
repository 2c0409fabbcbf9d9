-- ibecc lookup pipeline model

const
  LINE_COUNT: 4;
  CHECK_LINE_COUNT: 3;
  WORD_COUNT: 2;
  WAY_COUNT: 2;
  QUEUE_DEPTH: 4;
  TRACKER_DEPTH: 2;
  READ_QUEUE_DEPTH: 2;
  ENCODER_SLOTS: 2;
  REQUEST_LIMIT: 4;
  PIN_LIMIT: 6;

  -- Cycles from WRITE issue to its check-word write: entry rows, then the encoder
  ENCODE_DELAY: 3;

  -- Give a write-back's cache read all four macros by the cycle after its issue,
  -- holding the return side's FIFO pop for that cycle. Without this the read can
  -- wait four cycles behind fills and check-word reads, past the write-data push.
  WRITE_BACK_READ_FIRST: true;

  -- Cycles a write-back's cache read may wait after its issue
  WRITE_BACK_READ_LIMIT: 1;

  -- Write decisions in a row after which a waiting read or old-line read takes
  -- the next decision. The design's limit is 3. At 1 a single write lookup
  -- fills a run, so the 4 requests can fill one ahead of an old-line read and
  -- another ahead of a later read.
  WRITE_RUN_LIMIT: 1;

  -- Decisions that a waiting read or old-line read may wait
  DECISION_WAIT_LIMIT: 2 * WRITE_RUN_LIMIT + 1;

  -- The only line that takes partial writes
  PARTIAL_LINE: 0;

  -- Requests of one cycle: none, a read or a write of each line, or a
  -- partial write. One rule argument numbers them, so that no rule is tried
  -- for a kind and a line that cannot go together.
  REQUEST_CHOICES: 2 * LINE_COUNT + 2;

  -- Rules of the design, each true. A broken variant sets one of them false.
  NO_MERGE_INTO_QUEUED: true;
  HOLD_READ_UNTIL_QUEUED: true;
  HOLD_WRITE_BEHIND_OLDER_READ: true;
  HOLD_CHECK_WORD_WRITE: true;
  OLDEST_READY_FIRST: true;
  READ_WAITS_FOR_CHECK_WORD: true;
  VALID_AT_CHECK_WRITE: true;
  VICTIM_NOT_PINNED: true;

type
  line_t: 0..LINE_COUNT-1;
  check_line_t: 0..CHECK_LINE_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  macro_t: 0..3;
  way_t: 0..WAY_COUNT-1;
  way_search_t: 0..WAY_COUNT;
  channel_t: 0..1;
  version_t: 0..REQUEST_LIMIT;
  pin_count_t: 0..PIN_LIMIT;
  slots_needed_t: 0..3;
  delay_t: 0..ENCODE_DELAY;
  pops_t: 0..TRACKER_DEPTH;
  wait_t: 0..WRITE_BACK_READ_LIMIT;
  run_t: 0..WRITE_RUN_LIMIT;
  decision_wait_t: 0..DECISION_WAIT_LIMIT + 1;

  slot_kind_t: enum { SLOT_READ, SLOT_WRITE, SLOT_FILL, SLOT_WRITE_BACK };
  source_t: enum { SOURCE_READ, SOURCE_OLD, SOURCE_WRITE };
  request_kind_t: enum { REQUEST_NONE, REQUEST_READ, REQUEST_WRITE, REQUEST_PARTIAL };
  second_cycle_t: enum { SECOND_NONE, SECOND_READ, SECOND_FILL };

  -- A read is marked held when its line has an open entry at its acceptance,
  -- and released when that entry is queued
  request_t: record
    present: boolean;
    line: line_t;
    version: version_t;
    held: boolean;
  end;

  -- The open write-merge entry. A partial opener waits until its old-line
  -- read has returned the line as it was before the opener. An entry opened
  -- behind older reads of its line counts the reads accepted before it that
  -- are still to be looked up, and neither its old-line read nor its write
  -- is looked up until the count is zero.
  entry_t: record
    present: boolean;
    line: line_t;
    version: version_t;
    behind: 0..READ_QUEUE_DEPTH;
    old_wait: boolean;
    old_lookup: boolean;
    old_version: version_t;
  end;

  tag_t: record
    present: boolean;
    check_line: check_line_t;
  end;

  way_state_t: record
    present: boolean;
    tag: check_line_t;
    valid: array [word_t] of boolean;
    dirty: array [word_t] of boolean;
    fill_pending: boolean;
    pins: pin_count_t;
  end;

  -- One data macro row per word: the check line that wrote it and the version
  row_t: record
    owner: check_line_t;
    value: version_t;
  end;

  slot_t: record
    kind: slot_kind_t;
    line: line_t;
    check_line: check_line_t;
    way: way_t;
    version: version_t;
    old: boolean;
    mask: array [word_t] of boolean;
    data: array [word_t] of version_t;
  end;

  tracker_record_t: record
    kind: slot_kind_t;
    line: line_t;
    check_line: check_line_t;
    way: way_t;
    expected: version_t;
    old: boolean;
    accepted: array [channel_t] of boolean;
    data: array [channel_t] of version_t;
    check_data: array [word_t] of version_t;
  end;

  encode_t: record
    active: boolean;
    delay: delay_t;
    way: way_t;
    check_line: check_line_t;
    word: word_t;
    version: version_t;
    pops: pops_t;
    behind_write_back: boolean;
  end;

  write_back_read_t: record
    active: boolean;
    wait: wait_t;
    way: way_t;
    check_line: check_line_t;
    mask: array [word_t] of boolean;
    data: array [word_t] of version_t;
  end;

var
  requests_made: 0..REQUEST_LIMIT;
  writes_made: array [line_t] of version_t;
  writes_issued: array [line_t] of version_t;
  read_queue: array [0..READ_QUEUE_DEPTH-1] of request_t;
  read_count: 0..READ_QUEUE_DEPTH;
  write_port: entry_t;

  lookup_busy: boolean;
  lookup_source: source_t;
  last_source: source_t;
  write_run: run_t;
  read_turn: source_t;
  read_decisions_waited: decision_wait_t;
  old_decisions_waited: decision_wait_t;
  least_used: way_t;
  tag_seen: array [way_t] of tag_t;

  ways: array [way_t] of way_state_t;
  rows: array [way_t] of array [word_t] of row_t;

  queue: array [0..QUEUE_DEPTH-1] of slot_t;
  queue_count: 0..QUEUE_DEPTH;
  offer_active: boolean;
  offer_pending: array [channel_t] of boolean;
  offered: slot_t;
  issue_gap: 0..1;

  encoder: array [0..ENCODER_SLOTS-1] of encode_t;
  write_back_read: write_back_read_t;

  tracker: array [0..TRACKER_DEPTH-1] of tracker_record_t;
  tracker_count: 0..TRACKER_DEPTH;
  second_cycle: second_cycle_t;
  second_cycle_way: way_t;
  second_cycle_data: array [word_t] of version_t;

  dram_data: array [line_t] of array [channel_t] of version_t;
  dram_check: array [check_line_t] of array [word_t] of version_t;

  idle_tick: boolean;

-- Map lines to check words and macros

-- Lines 0 and 1 share check line 0, lines 2 and 3 have check lines 1 and 2
function check_of(l: line_t): check_line_t;
begin
  if l < 2 then
    return 0;
  endif;
  return l - 1;
end;

function word_of(l: line_t): word_t;
begin
  if l = 1 then
    return 1;
  endif;
  return 0;
end;

function word_in_use(c: check_line_t; w: word_t): boolean;
begin
  return c = 0 | w = 0;
end;

function line_of(c: check_line_t; w: word_t): line_t;
begin
  if c = 0 then
    return w;
  endif;
  return c + 1;
end;

-- Modelled word w sits in macro 2w, so the two words fill in different cycles
function macro_of(w: word_t): macro_t;
begin
  return 2 * w;
end;

-- Search the cache as the lookup saw it

function seen_hit(c: check_line_t): way_search_t;
begin
  for w: way_t do
    if tag_seen[w].present & tag_seen[w].check_line = c then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

function cache_hit(c: check_line_t): way_search_t;
begin
  for w: way_t do
    if ways[w].present & ways[w].tag = c then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

-- Take an invalid way first, else the least recently used unpinned way
function victim_way(): way_search_t;
begin
  for w: way_t do
    if !ways[w].present then
      return w;
    endif;
  endfor;
  if (ways[least_used].pins = 0 | !VICTIM_NOT_PINNED) & !ways[least_used].fill_pending then
    return least_used;
  endif;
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

-- Find outstanding work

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

function check_write_released(w: way_t; i: word_t): boolean;
begin
  for e: 0..ENCODER_SLOTS-1 do
    if encoder[e].active & encoder[e].way = w & encoder[e].word = i & encoder[e].pops = 0 then
      return true;
    endif;
  endfor;
  return false;
end;

function check_write_pending(w: way_t; i: word_t): boolean;
begin
  for e: 0..ENCODER_SLOTS-1 do
    if encoder[e].active & encoder[e].way = w & encoder[e].word = i then
      return true;
    endif;
  endfor;
  return false;
end;

-- Encoder places are kept in issue order, oldest first

function encoder_ready(e: 0..ENCODER_SLOTS-1): boolean;
begin
  return encoder[e].active & encoder[e].delay = 0 & encoder[e].pops = 0;
end;

function oldest_ready_encoder(): 0..ENCODER_SLOTS;
begin
  for e: 0..ENCODER_SLOTS-1 do
    if encoder_ready(e) then
      return e;
    endif;
  endfor;
  return ENCODER_SLOTS;
end;

-- A later check word of the same word must not be ready before an older one
function encoder_waits_as_long(j: 0..ENCODER_SLOTS-1): boolean;
begin
  if encoder[j].active then
    for i: 0..ENCODER_SLOTS-1 do
      if i < j then
        if encoder[i].way = encoder[j].way & encoder[i].word = encoder[j].word
           & encoder[j].pops < encoder[i].pops then
          return false;
        endif;
      endif;
    endfor;
  endif;
  return true;
end;

-- Find the port's view of a line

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

function read_held(): boolean;
begin
  return HOLD_READ_UNTIL_QUEUED & read_queue[0].held;
end;

-- The reads that a held-back entry counts are exactly the reads accepted
-- before it, which are not held for it
function hold_matches_count(): boolean;
begin
  for i: 0..READ_QUEUE_DEPTH-1 do
    if i < read_count then
      if read_queue[i].held != (write_port.present & write_port.line = read_queue[i].line
                                & i >= write_port.behind) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Decode the request of a cycle

function request_kind(r: 0..REQUEST_CHOICES-1): request_kind_t;
begin
  if r = 0 then
    return REQUEST_NONE;
  elsif r <= LINE_COUNT then
    return REQUEST_READ;
  elsif r <= 2 * LINE_COUNT then
    return REQUEST_WRITE;
  endif;
  return REQUEST_PARTIAL;
end;

function request_line(r: 0..REQUEST_CHOICES-1): line_t;
begin
  if r = 0 then
    return 0;
  elsif r = REQUEST_CHOICES - 1 then
    return PARTIAL_LINE;
  endif;
  return (r - 1) % LINE_COUNT;
end;

-- Find the lookup's sources

function read_waiting(): boolean;
begin
  return read_count > 0 & !read_held();
end;

function old_waiting(): boolean;
begin
  return write_port.present & write_port.old_lookup & write_port.behind = 0;
end;

function write_ready(): boolean;
begin
  return write_port.present & !write_port.old_wait & write_port.behind = 0;
end;

function run_full(): boolean;
begin
  return write_run = WRITE_RUN_LIMIT;
end;

-- Writes at the end of a full run sit out while a read or old-line read waits
function write_open(): boolean;
begin
  return write_ready() & !(run_full() & (read_waiting() | old_waiting()));
end;

-- Only a broken variant merges a write into its line's queued WRITE
function queued_merge(l: line_t): 0..QUEUE_DEPTH;
begin
  if !NO_MERGE_INTO_QUEUED then
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then
        if queue[i].kind = SLOT_WRITE & queue[i].line = l then
          return i;
        endif;
      endif;
    endfor;
  endif;
  return QUEUE_DEPTH;
end;

-- With an older read of the line queued, a write opens a held-back entry,
-- but waits rather than merge into an open entry of the line
function write_accepted(l: line_t): boolean;
begin
  if write_port.present then
    return write_port.line = l & !(HOLD_WRITE_BEHIND_OLDER_READ & read_queued(l));
  endif;
  return true;
end;

function fills_in_flight(c: check_line_t): 0..QUEUE_DEPTH+TRACKER_DEPTH;
var n: 0..QUEUE_DEPTH+TRACKER_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = SLOT_FILL & queue[i].check_line = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..TRACKER_DEPTH-1 do
    if i < tracker_count then
      if tracker[i].kind = SLOT_FILL & tracker[i].check_line = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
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
  for i: 0..ENCODER_SLOTS-1 do
    if encoder[i].active & encoder[i].way = w then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Find a newer version of a word on its way to memory

function write_back_carries(c: check_line_t; w: word_t; v: version_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = SLOT_WRITE_BACK & queue[i].check_line = c & queue[i].mask[w] then
        if queue[i].data[w] = v then
          return true;
        endif;
      endif;
    endif;
  endfor;
  if offer_active & offered.kind = SLOT_WRITE_BACK & offered.check_line = c & offer_pending[0] then
    if offered.mask[w] then
      if offered.data[w] = v then
        return true;
      endif;
    endif;
  endif;
  return false;
end;

function quiescent(): boolean;
begin
  return requests_made = REQUEST_LIMIT & read_count = 0 & !write_port.present & !lookup_busy
    & queue_count = 0 & !offer_active & tracker_count = 0 & second_cycle = SECOND_NONE
    & !encoder[0].active & !encoder[1].active & !write_back_read.active;
end;

-- Manage the in-order queue

procedure enqueue(s: slot_t);
begin
  assert queue_count < QUEUE_DEPTH "scheduler queue overflow";
  queue[queue_count] := s;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure pop_tracker();
begin
  for i: 0..TRACKER_DEPTH-2 do
    tracker[i] := tracker[i + 1];
  endfor;
  undefine tracker[TRACKER_DEPTH - 1];
  tracker_count := tracker_count - 1;
  for e: 0..ENCODER_SLOTS-1 do
    if encoder[e].active & encoder[e].pops > 0 then
      encoder[e].pops := encoder[e].pops - 1;
    endif;
  endfor;
end;

-- Count the slots a lookup adds, zero when all ways are pinned

function slots_needed(source: source_t; l: line_t): slots_needed_t;
var h: way_search_t; v: way_search_t;
begin
  h := seen_hit(check_of(l));
  if h != WAY_COUNT then
    if source = SOURCE_WRITE | ways[h].valid[word_of(l)] | ways[h].fill_pending then
      return 1;
    endif;
    return 2;
  endif;
  v := victim_way();
  if v = WAY_COUNT then
    return 0;
  endif;
  if ways[v].present & any_dirty(v) then
    if source = SOURCE_WRITE then
      return 2;
    endif;
    return 3;
  endif;
  if source = SOURCE_WRITE then
    return 1;
  endif;
  return 2;
end;

-- Finish a lookup in its second cycle

procedure lookup_second_cycle();
var source: source_t; l: line_t; c: check_line_t; h: way_search_t; v: way_search_t;
    n: slots_needed_t; s: slot_t;
begin
  source := lookup_source;
  if source = SOURCE_READ then
    l := read_queue[0].line;
  else
    l := write_port.line;
  endif;
  c := check_of(l);

  -- Count the write decisions in a row, a cycle after the decision and
  -- whether or not the lookup retries
  if source = SOURCE_WRITE then
    if write_run < WRITE_RUN_LIMIT then
      write_run := write_run + 1;
    endif;
  else
    write_run := 0;
  endif;

  -- Check the latched tags against the macro
  for w: way_t do
    assert tag_seen[w].present = ways[w].present "lookup compared a stale tag";
    if ways[w].present then
      assert tag_seen[w].check_line = ways[w].tag "lookup compared a stale tag";
    endif;
  endfor;

  -- Retry when the queue is short or every way is pinned
  n := slots_needed(source, l);
  if n = 0 | queue_count + n > QUEUE_DEPTH then
    return;
  endif;

  h := seen_hit(c);
  if h = WAY_COUNT then
    v := victim_way();

    -- Write back the victim's dirty words
    if ways[v].present & any_dirty(v) then
      undefine s;
      s.kind := SLOT_WRITE_BACK;
      s.check_line := ways[v].tag;
      s.way := v;
      for i: word_t do
        s.mask[i] := ways[v].dirty[i];
        if ways[v].dirty[i] then
          s.data[i] := rows[v][i].value;
        endif;
      endfor;
      enqueue(s);
    endif;

    -- Allocate the way
    if VICTIM_NOT_PINNED then
      assert ways[v].pins = 0 & !ways[v].fill_pending "evicted a pinned line";
    endif;
    ways[v].present := true;
    ways[v].tag := c;
    for i: word_t do
      ways[v].valid[i] := false;
      ways[v].dirty[i] := false;
    endfor;
    ways[v].fill_pending := source != SOURCE_WRITE;
    ways[v].pins := 0;
    h := v;
    if source != SOURCE_WRITE then
      assert fills_in_flight(c) = 0 "second fill for a pending line";
      undefine s;
      s.kind := SLOT_FILL;
      s.check_line := c;
      s.way := h;
      enqueue(s);
    endif;
  elsif source != SOURCE_WRITE & !ways[h].valid[word_of(l)] & !ways[h].fill_pending then
    assert fills_in_flight(c) = 0 "second fill for a pending line";
    ways[h].fill_pending := true;
    undefine s;
    s.kind := SLOT_FILL;
    s.check_line := c;
    s.way := h;
    enqueue(s);
  endif;

  -- Queue the request's own slot and pin its line
  ways[h].pins := ways[h].pins + 1;
  undefine s;
  s.line := l;
  s.check_line := c;
  s.way := h;
  switch source
  case SOURCE_READ:
    s.kind := SLOT_READ;
    s.version := read_queue[0].version;
    s.old := false;
    for i: 0..READ_QUEUE_DEPTH-2 do
      read_queue[i] := read_queue[i + 1];
    endfor;
    undefine read_queue[READ_QUEUE_DEPTH - 1];
    read_count := read_count - 1;
    if write_port.present then
      if write_port.behind > 0 then
        write_port.behind := write_port.behind - 1;
      endif;
    endif;
  case SOURCE_OLD:
    s.kind := SLOT_READ;
    s.version := write_port.old_version;
    s.old := true;
    write_port.old_lookup := false;
  case SOURCE_WRITE:
    s.kind := SLOT_WRITE;
    s.version := write_port.version;
    undefine write_port;
    write_port.present := false;
    for i: 0..READ_QUEUE_DEPTH-1 do
      if i < read_count then
        read_queue[i].held := false;
      endif;
    endfor;
  endswitch;
  enqueue(s);
  for w: way_t do
    if w != h then
      least_used := w;
    endif;
  endfor;
  lookup_busy := false;
end;

-- Drop state that nothing can read any more

procedure tidy();
var used: boolean;
begin
  for w: way_t do
    for i: word_t do
      used := ways[w].present & ways[w].valid[i];
      if write_back_read.active & write_back_read.way = w then
        used := true;
      endif;
      for q: 0..QUEUE_DEPTH-1 do
        if q < queue_count then
          if queue[q].kind = SLOT_WRITE_BACK & queue[q].way = w then
            used := true;
          endif;
        endif;
      endfor;
      if offer_active & offered.kind = SLOT_WRITE_BACK & offered.way = w then
        used := true;
      endif;
      if !used then
        undefine rows[w][i];
      endif;
    endfor;
    if !ways[w].present then
      undefine ways[w].tag;
    endif;
  endfor;
  if !lookup_busy then
    undefine tag_seen;
    undefine lookup_source;
  endif;
  if write_port.present then
    if !write_port.old_lookup then
      undefine write_port.old_version;
    endif;
  endif;

  -- Reset the arbitration once only writes can be left to choose from
  if requests_made = REQUEST_LIMIT & read_count = 0 & !old_waiting() then
    last_source := SOURCE_WRITE;
    write_run := 0;
    read_turn := SOURCE_OLD;
  endif;
  if !read_waiting() then
    read_decisions_waited := 0;
  endif;
  if !old_waiting() then
    old_decisions_waited := 0;
  endif;
  if second_cycle = SECOND_NONE then
    undefine second_cycle_way;
    undefine second_cycle_data;
  endif;
  if !offer_active then
    undefine offered;
  endif;
  for i: 0..ENCODER_SLOTS-1 do
    if !encoder[i].active then
      undefine encoder[i];
      encoder[i].active := false;
    endif;
  endfor;
  if !write_back_read.active then
    undefine write_back_read;
    write_back_read.active := false;
  endif;
end;

startstate
begin
  requests_made := 0;
  for l: line_t do
    writes_made[l] := 0;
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
  undefine read_queue;
  read_count := 0;
  undefine write_port;
  write_port.present := false;
  lookup_busy := false;
  last_source := SOURCE_WRITE;
  write_run := 0;
  read_turn := SOURCE_OLD;
  read_decisions_waited := 0;
  old_decisions_waited := 0;
  least_used := 0;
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
  undefine rows;
  undefine queue;
  queue_count := 0;
  offer_active := false;
  for c: channel_t do
    offer_pending[c] := false;
  endfor;
  issue_gap := 0;
  undefine tracker;
  tracker_count := 0;
  second_cycle := SECOND_NONE;
  idle_tick := false;
  for i: 0..ENCODER_SLOTS-1 do
    undefine encoder[i];
    encoder[i].active := false;
  endfor;
  undefine write_back_read;
  write_back_read.active := false;
  tidy();
end;

-- Advance one clock cycle with the inputs of this cycle

-- A write behind a read of its line not yet looked up opens an entry that is
-- held back until the reads accepted before it are looked up. It waits if its
-- line already has an unqueued entry, and behind the unqueued entry of another
-- line, so at most one entry is held back. The oldest ready check word is written,
-- and only a variant lets the free_place argument pick another one.
-- A partial write is taken only where it opens an entry, because a merged
-- partial write is a merged write here. It counts as two requests, for its
-- old-line read and its write, so a run still brings at most 4 requests to
-- the lookup.
-- The write-merge buffer's fill is not modelled, so write priority (more
-- than half full) is an input, taken only in a decision that it can change.
ruleset request: 0..REQUEST_CHOICES-1; ready_a: boolean; ready_b: boolean; return_now: boolean;
        free_place: 0..(OLDEST_READY_FIRST ? 0 : ENCODER_SLOTS-1); priority: boolean do
  rule "clock"
    (ready_a -> offer_active & offer_pending[0])
    & (ready_b -> offer_active & offer_pending[1])
    & (priority -> !lookup_busy & write_open() & (read_waiting() | old_waiting()))
    & (request != 0 -> requests_made < REQUEST_LIMIT)
    & (request_kind(request) = REQUEST_READ -> read_count < READ_QUEUE_DEPTH)
    & (request_kind(request) = REQUEST_WRITE -> write_accepted(request_line(request)))
    & (request_kind(request) = REQUEST_PARTIAL -> requests_made + 1 < REQUEST_LIMIT & !write_port.present
                                                  & write_accepted(PARTIAL_LINE) & queued_merge(PARTIAL_LINE) = QUEUE_DEPTH)
    & (return_now -> second_cycle = SECOND_NONE & tracker_count > 0
                     & !(WRITE_BACK_READ_FIRST & write_back_read.active)
                     & tracker[0].accepted[0] & tracker[0].accepted[1]
                     & !(READ_WAITS_FOR_CHECK_WORD & tracker[0].kind = SLOT_READ
                         & check_write_released(tracker[0].way, word_of(tracker[0].line))))
    & (!OLDEST_READY_FIRST & oldest_ready_encoder() = ENCODER_SLOTS -> free_place = 0)
    & (!OLDEST_READY_FIRST & oldest_ready_encoder() != ENCODER_SLOTS -> encoder_ready(free_place))
  ==>
  var busy: array [macro_t] of boolean; t: tracker_record_t; w: word_t; s: slot_t; place: 0..ENCODER_SLOTS-1;
      idle: boolean; gap: 0..1; start: boolean; hold: boolean; queued: 0..QUEUE_DEPTH; e: 0..ENCODER_SLOTS-1;
      port_open: boolean; port_line: line_t; open: boolean; rotation: source_t; kind: request_kind_t; l: line_t;
      older_read: boolean;
  begin
    kind := request_kind(request);
    l := request_line(request);
    older_read := HOLD_WRITE_BEHIND_OLDER_READ & read_queued(l);
    idle := quiescent();
    queued := queue_count;
    place := free_place;
    if OLDEST_READY_FIRST then
      place := oldest_ready_encoder() % ENCODER_SLOTS;
    endif;
    port_open := write_port.present;
    if port_open then
      port_line := write_port.line;
    endif;
    for m: macro_t do
      busy[m] := false;
    endfor;

    -- Step the lookup on the flops as they stand at the start of the cycle:
    -- tag read in the first cycle, compare and update in the second
    if lookup_busy then
      lookup_second_cycle();
      lookup_busy := false;
    elsif read_waiting() | old_waiting() | write_ready() then

      -- Pick the source: priority writes, else a rotation of read, old-line
      -- read and write. After a write it starts from the one of read and
      -- old-line read that did not take the latest decision given to either.
      open := write_open();
      rotation := last_source;
      if priority & open then
        lookup_source := SOURCE_WRITE;
      else
        switch rotation
        case SOURCE_READ:
          if old_waiting() then
            lookup_source := SOURCE_OLD;
          elsif open then
            lookup_source := SOURCE_WRITE;
          else
            lookup_source := SOURCE_READ;
          endif;
        case SOURCE_OLD:
          if open then
            lookup_source := SOURCE_WRITE;
          elsif read_waiting() then
            lookup_source := SOURCE_READ;
          else
            lookup_source := SOURCE_OLD;
          endif;
        case SOURCE_WRITE:
          if read_turn = SOURCE_READ & old_waiting() then
            lookup_source := SOURCE_OLD;
          elsif read_waiting() then
            lookup_source := SOURCE_READ;
          elsif old_waiting() then
            lookup_source := SOURCE_OLD;
          else
            lookup_source := SOURCE_WRITE;
          endif;
        endswitch;
      endif;
      assert (lookup_source = SOURCE_READ & read_waiting()) | (lookup_source = SOURCE_OLD & old_waiting())
             | (lookup_source = SOURCE_WRITE & open) "lookup took a source that does not wait";

      -- Show that the writes sit out and that the turn alternates
      cover "a write sits out a decision that a read takes"
        write_ready() & !open & lookup_source = SOURCE_READ;
      cover "an old-line read takes a decision at a full run"
        run_full() & lookup_source = SOURCE_OLD;
      cover "a read takes a decision at a full run after an old-line read"
        run_full() & read_turn = SOURCE_OLD & lookup_source = SOURCE_READ;

      -- Count the decisions that each waiting read source sits out
      if read_waiting() & lookup_source != SOURCE_READ & read_decisions_waited <= DECISION_WAIT_LIMIT then
        read_decisions_waited := read_decisions_waited + 1;
      endif;
      if old_waiting() & lookup_source != SOURCE_OLD & old_decisions_waited <= DECISION_WAIT_LIMIT then
        old_decisions_waited := old_decisions_waited + 1;
      endif;
      if lookup_source = SOURCE_READ then
        read_decisions_waited := 0;
      elsif lookup_source = SOURCE_OLD then
        old_decisions_waited := 0;
      endif;

      -- Keep the decision even if the lookup retries, as the design does
      last_source := lookup_source;
      if lookup_source != SOURCE_WRITE then
        read_turn := lookup_source;
      endif;
      for v: way_t do
        tag_seen[v].present := ways[v].present;
        if ways[v].present then
          tag_seen[v].check_line := ways[v].tag;
        endif;
      endfor;
      lookup_busy := true;
    endif;

    -- Hold the return side for a pending write-back read
    hold := WRITE_BACK_READ_FIRST & write_back_read.active;

    -- Finish the second cycle of a returned slot, writing the fill's second half
    if !hold then
      if second_cycle = SECOND_FILL then
        for i: word_t do
          if macro_of(i) >= 2 & !ways[second_cycle_way].valid[i] then
            rows[second_cycle_way][i].owner := ways[second_cycle_way].tag;
            rows[second_cycle_way][i].value := second_cycle_data[i];
            ways[second_cycle_way].valid[i] := true;
          endif;
        endfor;
        busy[2] := true;
        busy[3] := true;
        ways[second_cycle_way].fill_pending := false;
        pop_tracker();
      endif;
      second_cycle := SECOND_NONE;
    endif;

    -- Return the tracker head: read its check word or write the fill's first half
    if return_now then
      t := tracker[0];
      assert ways[t.way].present & ways[t.way].tag = t.check_line "return for an evicted line";
      if t.kind = SLOT_READ then
        w := word_of(t.line);
        busy[macro_of(w)] := true;
        assert ways[t.way].valid[w] "check word invalid at decode";
        assert !isundefined(rows[t.way][w].owner) "check word read before it was written";
        assert rows[t.way][w].owner = t.check_line "check word row holds another line";
        assert t.data[0] = t.data[1] "halves of one line from different writes";
        assert rows[t.way][w].value = t.data[0] "check word does not match the data";
        assert t.data[0] = t.expected "read returned the wrong data";
        if t.old then
          assert write_port.present & write_port.old_wait & write_port.line = t.line "old line for no waiting entry";
          write_port.old_wait := false;
        endif;
        ways[t.way].pins := ways[t.way].pins - 1;
        pop_tracker();
        second_cycle := SECOND_READ;
      else
        assert t.kind = SLOT_FILL "return of an unexpected kind";
        assert ways[t.way].fill_pending "fill for a line that is not pending";
        for i: word_t do
          if macro_of(i) < 2 & !ways[t.way].valid[i] then
            rows[t.way][i].owner := t.check_line;
            rows[t.way][i].value := t.check_data[i];
            ways[t.way].valid[i] := true;
          endif;
        endfor;
        busy[0] := true;
        busy[1] := true;
        second_cycle := SECOND_FILL;
        second_cycle_way := t.way;
        second_cycle_data := t.check_data;
      endif;
    endif;

    -- Write the oldest encoded check word whose older reads are done,
    -- where the return side leaves the macro free
    if encoder_ready(place) then
      if !busy[macro_of(encoder[place].word)] & !hold & !(encoder[place].behind_write_back & write_back_read.active) then
        assert ways[encoder[place].way].present & ways[encoder[place].way].tag = encoder[place].check_line "check-word write to an evicted line";
        rows[encoder[place].way][encoder[place].word].owner := encoder[place].check_line;
        rows[encoder[place].way][encoder[place].word].value := encoder[place].version;
        busy[macro_of(encoder[place].word)] := true;
        ways[encoder[place].way].valid[encoder[place].word] := true;
        ways[encoder[place].way].dirty[encoder[place].word] := true;
        ways[encoder[place].way].pins := ways[encoder[place].way].pins - 1;
        for i: 0..ENCODER_SLOTS-2 do
          if i >= place then
            encoder[i] := encoder[i + 1];
          endif;
        endfor;
        undefine encoder[ENCODER_SLOTS - 1];
        encoder[ENCODER_SLOTS - 1].active := false;
      endif;
    endif;
    for i: 0..ENCODER_SLOTS-1 do
      if encoder[i].active & encoder[i].delay > 0 then
        encoder[i].delay := encoder[i].delay - 1;
      endif;
    endfor;

    -- Accept the offered slot on each ready channel, reading and writing memory in that order
    for ch: channel_t do
      if (ch = 0 & ready_a) | (ch = 1 & ready_b) then
        switch offered.kind
        case SLOT_READ:
          tracker[tracker_count - 1].data[ch] := dram_data[offered.line][ch];
          tracker[tracker_count - 1].accepted[ch] := true;
        case SLOT_FILL:
          if ch = 0 then
            for i: word_t do
              tracker[tracker_count - 1].check_data[i] := dram_check[offered.check_line][i];
            endfor;
          endif;
          tracker[tracker_count - 1].accepted[ch] := true;
        case SLOT_WRITE:
          dram_data[offered.line][ch] := offered.version;
        case SLOT_WRITE_BACK:
          if ch = 0 then
            for i: word_t do
              if offered.mask[i] then
                dram_check[offered.check_line][i] := offered.data[i];
              endif;
            endfor;
          endif;
        endswitch;
        offer_pending[ch] := false;
      endif;
    endfor;
    start := offer_active & !offer_pending[0] & !offer_pending[1];

    -- Issue the queue head, one slot every two cycles
    gap := 0;
    if !offer_active & issue_gap = 0 & queued > 0 then
      s := queue[0];
      if (s.kind != SLOT_READ & s.kind != SLOT_FILL | tracker_count < TRACKER_DEPTH)
         & (s.kind != SLOT_WRITE | !encoder[ENCODER_SLOTS - 1].active) then
        switch s.kind
        case SLOT_READ:
          undefine t;
          t.kind := SLOT_READ;
          t.line := s.line;
          t.check_line := s.check_line;
          t.way := s.way;
          t.expected := s.version;
          t.old := s.old;
          t.accepted[0] := false;
          t.accepted[1] := false;
          tracker[tracker_count] := t;
          tracker_count := tracker_count + 1;
        case SLOT_FILL:
          undefine t;
          t.kind := SLOT_FILL;
          t.check_line := s.check_line;
          t.way := s.way;
          t.accepted[0] := false;
          t.accepted[1] := false;
          tracker[tracker_count] := t;
          tracker_count := tracker_count + 1;
        case SLOT_WRITE:
          w := word_of(s.line);
          assert ways[s.way].present & ways[s.way].tag = s.check_line "write issued to an evicted line";
          if !VALID_AT_CHECK_WRITE then
            ways[s.way].valid[w] := true;
            ways[s.way].dirty[w] := true;
          endif;
          writes_issued[s.line] := s.version;
          e := 0;
          if encoder[0].active then
            e := 1;
          endif;
          assert !encoder[e].active "encoder overflow";
          encoder[e].pops := 0;
          if HOLD_CHECK_WORD_WRITE then
            encoder[e].pops := pops_until_read(s.line);
          endif;
          encoder[e].active := true;
          encoder[e].delay := ENCODE_DELAY - 1;
          encoder[e].way := s.way;
          encoder[e].check_line := s.check_line;
          encoder[e].word := w;
          encoder[e].version := s.version;
          encoder[e].behind_write_back := write_back_read.active;
        case SLOT_WRITE_BACK:
          assert !write_back_read.active "write-back read still pending";
          write_back_read.active := true;
          write_back_read.wait := 0;
          write_back_read.way := s.way;
          write_back_read.check_line := s.check_line;
          write_back_read.mask := s.mask;
          write_back_read.data := s.data;
        endswitch;
        dequeue();
        offered := s;
        offer_active := true;
        offer_pending[0] := true;
        offer_pending[1] := true;
        gap := 1;
      endif;
    endif;
    if start then
      offer_active := false;
    endif;
    issue_gap := gap;

    -- Read the write-back words when all four macros are free
    if write_back_read.active then
      if !(busy[0] | busy[1] | busy[2] | busy[3]) then
        for i: word_t do
          if write_back_read.mask[i] then
            assert rows[write_back_read.way][i].owner = write_back_read.check_line
              & rows[write_back_read.way][i].value = write_back_read.data[i] "write-back read a reused row";
          endif;
        endfor;
        write_back_read.active := false;
      else
        assert write_back_read.wait < WRITE_BACK_READ_LIMIT "write-back read missed the write-data push";
        write_back_read.wait := write_back_read.wait + 1;
      endif;
    endif;

    -- Take a new request for the next cycle: a write merges into its line's
    -- entry in the port, and opens a new one once that entry is queued.
    -- The port compares with the queued flags of the cycle's start, so a write
    -- still merges into an entry that the lookup queues in the same cycle.
    if kind = REQUEST_WRITE | kind = REQUEST_PARTIAL then
      writes_made[l] := writes_made[l] + 1;
      if write_port.present then
        cover "a write merges into a held-back entry"
          write_port.behind > 0;
        write_port.version := writes_made[l];
      elsif port_open & port_line = l then
        assert queue[queue_count - 1].kind = SLOT_WRITE & queue[queue_count - 1].line = l "entry queued in this cycle is not last";
        queue[queue_count - 1].version := writes_made[l];
      elsif queued_merge(l) != QUEUE_DEPTH then
        queue[queued_merge(l)].version := writes_made[l];
      else
        write_port.present := true;
        write_port.line := l;
        write_port.version := writes_made[l];
        write_port.old_wait := kind = REQUEST_PARTIAL;
        write_port.old_lookup := kind = REQUEST_PARTIAL;

        -- Count the reads still queued after this cycle's lookup
        write_port.behind := 0;
        if older_read then
          write_port.behind := read_count;
        endif;
        cover "a write opens an entry behind an older read of its line"
          write_port.behind > 0;
        if kind = REQUEST_PARTIAL then
          write_port.old_version := writes_made[l] - 1;
          requests_made := requests_made + 1;
        endif;
      endif;
      requests_made := requests_made + 1;
    elsif kind = REQUEST_READ then
      cover "a read is held for a held-back entry"
        write_port.present & write_port.line = l & write_port.behind > 0;
      read_queue[read_count].present := true;
      read_queue[read_count].line := l;
      read_queue[read_count].version := writes_made[l];
      read_queue[read_count].held := write_port.present & write_port.line = l;
      read_count := read_count + 1;
      requests_made := requests_made + 1;
    endif;

    -- Mark the final state so that it is not taken for a deadlock
    if idle then
      idle_tick := !idle_tick;
    endif;
    tidy();
  end;
end;

-- Check ownership and data

invariant "pin count matches outstanding reads and writes"
  forall w: way_t do
    ways[w].pins = expected_pins(w)
  endforall;

invariant "a later check word of a word waits for at least the same reads"
  forall j: 0..ENCODER_SLOTS-1 do
    encoder_waits_as_long(j)
  endforall;

invariant "a held-back entry counts the reads accepted before it"
  HOLD_WRITE_BEHIND_OLDER_READ -> hold_matches_count();

invariant "cached check word is the latest issued"
  forall w: way_t do
    forall i: word_t do
      (ways[w].present & ways[w].valid[i] & word_in_use(ways[w].tag, i)
       & !(exists e: 0..ENCODER_SLOTS-1 do encoder[e].active & encoder[e].way = w & encoder[e].word = i endexists))
        -> (rows[w][i].owner = ways[w].tag & rows[w][i].value = writes_issued[line_of(ways[w].tag, i)])
    endforall
  endforall;

invariant "a word newer than memory is dirty or being written back"
  forall c: check_line_t do
    forall i: word_t do
      (word_in_use(c, i) & dram_check[c][i] != writes_issued[line_of(c, i)])
        -> ((cache_hit(c) != WAY_COUNT & (ways[cache_hit(c)].dirty[i] | check_write_pending(cache_hit(c), i)))
            | write_back_carries(c, i, writes_issued[line_of(c, i)]))
    endforall
  endforall;

invariant "at most one fill per check line"
  forall c: check_line_t do
    fills_in_flight(c) <= 1
  endforall;

invariant "quiescent cache and memory agree"
  quiescent() ->
    (forall l: line_t do
       dram_data[l][0] = writes_made[l] & dram_data[l][1] = writes_made[l]
     endforall
     &
     forall c: check_line_t do
       forall i: word_t do
         word_in_use(c, i) ->
           ((cache_hit(c) != WAY_COUNT & ways[cache_hit(c)].valid[i])
              -> (rows[cache_hit(c)][i].value = writes_made[line_of(c, i)]
                  & (!ways[cache_hit(c)].dirty[i] -> dram_check[c][i] = writes_made[line_of(c, i)])))
           & (!(cache_hit(c) != WAY_COUNT & ways[cache_hit(c)].valid[i])
              -> dram_check[c][i] = writes_made[line_of(c, i)])
       endforall
     endforall);

invariant "a waiting read or old-line read is looked up within its limit of decisions"
  read_decisions_waited <= DECISION_WAIT_LIMIT & old_decisions_waited <= DECISION_WAIT_LIMIT;

-- Check that every accepted request can complete

liveness "every accepted request completes"
  quiescent();
