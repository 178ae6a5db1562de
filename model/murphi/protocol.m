-- Bank miss, fill and replay protocol of one set, at message level.

const
  WINDOW_COUNT: 3;      -- windows that share the set
  WAY_COUNT: 2;
  NODE_COUNT: 2;
  PENDING_DEPTH: 2;
  FILL_FIFO_DEPTH: 2;
  UNMAPPED: NODE_COUNT;

type
  window_t: 0..WINDOW_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  node_t: 0..NODE_COUNT-1;
  mapping_t: 0..NODE_COUNT;
  slot_t: 0..PENDING_DEPTH-1;
  count_t: 0..PENDING_DEPTH;
  fill_slot_t: 0..FILL_FIFO_DEPTH-1;
  fill_count_t: 0..FILL_FIFO_DEPTH;

  -- WAIT missed, BEHIND parked behind an older entry or a maintenance op,
  -- READY posted for replay, REJECT ended by a negative fill
  entry_state_t: enum { WAIT, BEHIND, READY, REJECT };

  entry_t: record
    state: entry_state_t;
    window: window_t;
    miss_out: boolean;
    posted: boolean;         -- replay_post sent, token not yet used
    completion: boolean;     -- local completion not yet sent
  end;

  way_entry_t: record
    valid: boolean;
    window: window_t;
    node: node_t;
  end;

  fill_t: record
    window: window_t;
    mapping: mapping_t;
  end;

  op_kind_t: enum { FILL, NEGATIVE_FILL, INVALIDATE };
  op_phase_t: enum { OP_IDLE, OP_READ, OP_WRITTEN };
  invalidate_state_t: enum { INV_IDLE, INV_CLOSING, INV_WALKING, INV_ISSUED };

var
  -- BANK
  table: array[way_t] of way_entry_t;
  pending: array[slot_t] of entry_t;  -- index 0 is the oldest entry
  live: count_t;
  op_phase: op_phase_t;
  op_kind: op_kind_t;
  op_window: window_t;
  op_mapping: mapping_t;

  -- TOKENS FROM THE TOP
  replay_tokens: count_t;
  completion_tokens: count_t;

  -- MISS REQUESTS, WALKER AND FILL PORT
  miss_count: array[window_t] of 0..2;
  fill_fifo: array[fill_slot_t] of fill_t;
  fill_count: fill_count_t;
  page: array[window_t] of mapping_t;
  stale: array[window_t] of mapping_t;  -- replaced mapping until its invalidate is done

  -- INVALIDATE BY NODE
  invalidate_state: invalidate_state_t;
  invalidate_node: node_t;

  -- Set once new requests and page table changes stop, so that a parked entry
  -- cannot be rescued by later traffic in the liveness check.
  quiet: boolean;

-- QUERIES

function hit_way(w: window_t): 0..WAY_COUNT;
begin
  for k: way_t do
    if table[k].valid & table[k].window = w then
      return k;
    end;
  end;
  return WAY_COUNT;
end;

function older_of_window(i: count_t; w: window_t): boolean;
begin
  for j: slot_t do
    if j < i & j < live then
      if pending[j].window = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_miss_out(i: count_t; w: window_t): boolean;
begin
  for j: slot_t do
    if j < i & j < live then
      if pending[j].window = w & pending[j].miss_out then
        return true;
      end;
    end;
  end;
  return false;
end;

function fill_queued(w: window_t): boolean;
begin
  for j: fill_slot_t do
    if j < fill_count then
      if fill_fifo[j].window = w then
        return true;
      end;
    end;
  end;
  return op_phase != OP_IDLE & op_kind != INVALIDATE & op_window = w;
end;

function stale_pending(): boolean;
begin
  return exists w: window_t do stale[w] != UNMAPPED end;
end;

function posted_count(): count_t;
var n: count_t;
begin
  n := 0;
  for j: slot_t do
    if j < live then
      if pending[j].posted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function completion_count(): count_t;
var n: count_t;
begin
  n := 0;
  for j: slot_t do
    if j < live then
      if pending[j].completion then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ACTIONS

procedure remove_entry(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < live then
      pending[j] := pending[j + 1];
    end;
  end;
  undefine pending[live - 1];
  live := live - 1;
end;

-- A rejected entry whose header has left only waits for its local completion.
procedure check_order(i: count_t; w: window_t);
begin
  for j: slot_t do
    if j < i & j < live then
      if pending[j].window = w then
        assert pending[j].state = REJECT & !pending[j].posted "younger request of a window completes first";
      end;
    end;
  end;
end;

procedure check_data(k: way_t);
begin
  assert table[k].node = page[table[k].window] | table[k].node = stale[table[k].window]
    "translation uses a mapping that was replaced and invalidated";
end;

procedure send_miss(i: slot_t);
var w: window_t;
begin
  w := pending[i].window;
  if !pending[i].miss_out & !older_miss_out(i, w) then
    assert miss_count[w] = 0 & !fill_queued(w) "second miss request for one window";
    miss_count[w] := miss_count[w] + 1;
    pending[i].miss_out := true;
  end;
end;

procedure post_replay(i: slot_t);
begin
  pending[i].state := READY;
  pending[i].posted := true;
  replay_tokens := replay_tokens + 1;
end;

-- Lookup of entry i (a replay), or of a new request when i = live.
procedure lookup(i: count_t; w: window_t);
var k: 0..WAY_COUNT;
begin
  k := hit_way(w);
  if op_phase != OP_IDLE | older_of_window(i, w) then
    if i = live then
      if live = PENDING_DEPTH then
        return;                                 -- rejected, retry
      end;
      pending[i].window := w;
      pending[i].miss_out := false;
      pending[i].posted := false;
      pending[i].completion := false;
      live := live + 1;
    end;
    pending[i].state := BEHIND;
  elsif k != WAY_COUNT then
    check_order(i, w);
    check_data(k);
    if i < live then
      remove_entry(i);
    end;
  else
    if i = live then
      if live = PENDING_DEPTH then
        return;                                 -- rejected, retry
      end;
      pending[i].window := w;
      pending[i].miss_out := false;
      pending[i].posted := false;
      pending[i].completion := false;
      live := live + 1;
    end;
    pending[i].state := WAIT;
    send_miss(i);
  end;
end;

procedure scan();
begin
  for i: slot_t do
    if i < live then
      if op_kind = NEGATIVE_FILL & pending[i].window = op_window then
        if pending[i].state != REJECT then
          if !pending[i].posted then
            pending[i].posted := true;
            replay_tokens := replay_tokens + 1;
          end;
          pending[i].state := REJECT;
          pending[i].miss_out := false;
          pending[i].completion := true;
          completion_tokens := completion_tokens + 1;
        end;
      elsif pending[i].state = WAIT | pending[i].state = BEHIND then
        post_replay(i);
      end;
    end;
  end;
end;

-- REQUESTS

ruleset w: window_t do
  rule "lookup"
    !quiet
  ==>
  begin
    lookup(live, w);
  end;
end;

rule "replay token"
  replay_tokens > 0
==>
var i: count_t;
begin
  i := live;
  for j: slot_t do
    if i = live & j < live then
      if pending[j].posted then
        i := j;
      end;
    end;
  end;
  assert i != live "replay token finds no posted entry";
  replay_tokens := replay_tokens - 1;
  pending[i].posted := false;
  if pending[i].state = REJECT then
    check_order(i, pending[i].window);
    if !pending[i].completion then
      remove_entry(i);
    end;
  else
    assert pending[i].state = READY "posted entry is not ready";
    lookup(i, pending[i].window);
  end;
end;

rule "completion token"
  completion_tokens > 0
==>
var i: count_t;
begin
  i := live;
  for j: slot_t do
    if i = live & j < live then
      if pending[j].completion then
        i := j;
      end;
    end;
  end;
  assert i != live "completion token finds no queued completion";
  completion_tokens := completion_tokens - 1;
  pending[i].completion := false;
  if !pending[i].posted then
    remove_entry(i);
  end;
end;

ruleset i: slot_t do
  rule "parked entry becomes ready"
    i < live & op_phase = OP_IDLE
  ==>
  begin
    if pending[i].state = BEHIND & !older_of_window(i, pending[i].window) then
      post_replay(i);
    end;
  end;
end;

-- WALKER AND FILL PORT

ruleset w: window_t do
  rule "walker sends fill"
    miss_count[w] > 0 & invalidate_state = INV_IDLE & fill_count < FILL_FIFO_DEPTH
  ==>
  begin
    miss_count[w] := miss_count[w] - 1;
    fill_fifo[fill_count].window := w;
    fill_fifo[fill_count].mapping := page[w];
    fill_count := fill_count + 1;
  end;
end;

rule "fill starts"
  fill_count > 0 & op_phase = OP_IDLE & invalidate_state != INV_WALKING & invalidate_state != INV_ISSUED
==>
begin
  op_window := fill_fifo[0].window;
  op_mapping := fill_fifo[0].mapping;
  if op_mapping = UNMAPPED then
    op_kind := NEGATIVE_FILL;
  else
    op_kind := FILL;
  end;
  assert exists j: slot_t do j < live & pending[j].window = op_window & pending[j].miss_out end
    "fill arrives with no miss outstanding";
  for j: fill_slot_t do
    if j + 1 < fill_count then
      fill_fifo[j] := fill_fifo[j + 1];
    end;
  end;
  undefine fill_fifo[fill_count - 1];
  fill_count := fill_count - 1;
  op_phase := OP_READ;
end;

-- The pseudo-LRU victim is left free: any way may be chosen when every way is valid.
ruleset k: way_t do
  rule "fill writes"
    op_phase = OP_READ & op_kind = FILL &
    (hit_way(op_window) != WAY_COUNT -> k = hit_way(op_window)) &
    (hit_way(op_window) = WAY_COUNT & exists v: way_t do !table[v].valid end ->
       !table[k].valid & forall v: way_t do v < k -> table[v].valid end)
  ==>
  begin
    table[k].valid := true;
    table[k].window := op_window;
    table[k].node := op_mapping;
    for j: slot_t do
      if j < live then
        if pending[j].window = op_window then
          pending[j].miss_out := false;
        end;
      end;
    end;
    op_phase := OP_WRITTEN;
  end;
end;

rule "negative fill writes"
  op_phase = OP_READ & op_kind = NEGATIVE_FILL
==>
begin
  op_phase := OP_WRITTEN;
end;

rule "invalidate writes"
  op_phase = OP_READ & op_kind = INVALIDATE
==>
begin
  for k: way_t do
    if table[k].valid then
      if table[k].node = invalidate_node then
        table[k].valid := false;
        undefine table[k].window;
        undefine table[k].node;
      end;
    end;
  end;
  op_phase := OP_WRITTEN;
end;

rule "in-flight period ends"
  op_phase = OP_WRITTEN
==>
begin
  scan();
  if op_kind = INVALIDATE then
    for w: window_t do
      stale[w] := UNMAPPED;
    end;
    invalidate_state := INV_IDLE;
    undefine invalidate_node;
  end;
  op_phase := OP_IDLE;
  undefine op_kind;
  undefine op_window;
  undefine op_mapping;
end;

-- PAGE TABLE CHANGES AND INVALIDATE BY NODE

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & live = 0 & op_phase = OP_IDLE & fill_count = 0 & invalidate_state = INV_IDLE &
  forall w: window_t do miss_count[w] = 0 end
==>
begin
end;

ruleset w: window_t; m: mapping_t do
  rule "page table change"
    !quiet & invalidate_state = INV_IDLE & !stale_pending() & page[w] != m
  ==>
  begin
    if page[w] != UNMAPPED then
      stale[w] := page[w];
    end;
    page[w] := m;
  end;
end;

rule "invalidate starts"
  invalidate_state = INV_IDLE & stale_pending()
==>
begin
  for w: window_t do
    if stale[w] != UNMAPPED then
      invalidate_node := stale[w];
    end;
  end;
  invalidate_state := INV_CLOSING;
end;

rule "accepted fills written"
  invalidate_state = INV_CLOSING & fill_count = 0 & op_phase = OP_IDLE
==>
begin
  invalidate_state := INV_WALKING;
end;

rule "invalidate op starts"
  invalidate_state = INV_WALKING & op_phase = OP_IDLE
==>
begin
  op_kind := INVALIDATE;
  op_phase := OP_READ;
  invalidate_state := INV_ISSUED;
end;

startstate "reset"
begin
  for k: way_t do
    table[k].valid := false;
    undefine table[k].window;
    undefine table[k].node;
  end;
  undefine pending;
  live := 0;
  op_phase := OP_IDLE;
  undefine op_kind;
  undefine op_window;
  undefine op_mapping;
  replay_tokens := 0;
  completion_tokens := 0;
  for w: window_t do
    miss_count[w] := 0;
    page[w] := w % (NODE_COUNT + 1);
    stale[w] := UNMAPPED;
  end;
  undefine fill_fifo;
  fill_count := 0;
  invalidate_state := INV_IDLE;
  undefine invalidate_node;
  quiet := false;
end;

-- PROPERTIES

invariant "one way per window"
  forall a: way_t do forall b: way_t do
    a < b & table[a].valid & table[b].valid -> table[a].window != table[b].window
  end end;

invariant "table holds current or not yet invalidated mappings"
  forall k: way_t do
    table[k].valid -> (table[k].node = page[table[k].window] | table[k].node = stale[table[k].window])
  end;

invariant "tokens match posts"
  replay_tokens = posted_count() & completion_tokens = completion_count();

liveness "every parked request completes"
  quiet & live = 0;
