-- Bank lookup pipeline of one set, cycle by cycle, from the issue stage to the pending queue.

const
  WINDOW_COUNT: 2;      -- windows that share the set
  WAY_COUNT: 1;
  NODE_COUNT: 1;
  PENDING_DEPTH: 2;
  UNMAPPED: NODE_COUNT;
  WRITE_SLOT: 3;        -- write slot after the read slot
  SCAN_CYCLE: 6;        -- first cycle after the in-flight period

type
  window_t: 0..WINDOW_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  node_t: 0..NODE_COUNT-1;
  mapping_t: 0..NODE_COUNT;
  slot_t: 0..PENDING_DEPTH-1;
  count_t: 0..PENDING_DEPTH;

  entry_state_t: enum { WAIT, BEHIND, READY, REPLAYING, REJECT };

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

  outcome_t: enum { TRANSLATED, PARKED, MISSED, RETRY };

  -- one lookup or replay in stages 4 to 6
  stage_t: record
    valid: boolean;
    replay: boolean;
    window: window_t;
    entry: slot_t;           -- replayed entry
    hit: boolean;            -- row as read in the issue cycle
    node: node_t;
    hazard: boolean;         -- issue-cycle match, or an older lookup of the window missed or parked
    outcome: outcome_t;      -- stage 5 decision
  end;

  input_t: enum { IN_NONE, IN_LOOKUP, IN_REPLAY, IN_MAINT };
  op_kind_t: enum { FILL, NEGATIVE_FILL, INVALIDATE };
  invalidate_state_t: enum { INV_IDLE, INV_CLOSING, INV_WALKING, INV_ISSUED };

var
  -- BANK
  table: array[way_t] of way_entry_t;
  pending: array[slot_t] of entry_t;  -- index 0 is the oldest entry
  live: count_t;
  stage4: stage_t;
  stage5: stage_t;
  stage6: stage_t;
  op_active: boolean;
  op_cycle: 0..SCAN_CYCLE;            -- cycles since the read slot
  op_kind: op_kind_t;
  op_window: window_t;
  op_mapping: mapping_t;
  op_victim: way_t;

  -- TOKENS FROM THE TOP
  replay_tokens: count_t;
  completion_tokens: count_t;

  -- WALKER, FILL PORT AND INVALIDATE
  miss_count: array[window_t] of 0..1;
  fill_valid: boolean;                -- one-entry fill FIFO
  fill_window: window_t;
  fill_mapping: mapping_t;
  page: array[window_t] of mapping_t;
  stale: array[window_t] of mapping_t;
  invalidate_state: invalidate_state_t;
  invalidate_node: node_t;
  quiet: boolean;

-- QUERIES

function in_flight(): boolean;
begin
  return op_active & op_cycle < SCAN_CYCLE;
end;

function hit_way(w: window_t): 0..WAY_COUNT;
begin
  for k: way_t do
    if table[k].valid & table[k].window = w then
      return k;
    end;
  end;
  return WAY_COUNT;
end;

-- An entry of window w older than entry i (i = live for a first lookup).
function older_entry(i: count_t; w: window_t): boolean;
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

-- Record a (ahead in the pipeline) is older than record b. A first lookup is
-- younger than everything ahead of it. A replay has the age of its entry.
function older_record(a: stage_t; b: stage_t): boolean;
begin
  if !b.replay then
    return true;
  end;
  return a.replay & a.entry < b.entry;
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

function stale_pending(): boolean;
begin
  return exists w: window_t do stale[w] != UNMAPPED end;
end;

function pipeline_empty(): boolean;
begin
  return !stage4.valid & !stage5.valid & !stage6.valid;
end;

-- ACTIONS

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure shift_entry(var s: stage_t; i: slot_t);
begin
  if s.valid & s.replay then
    assert s.entry != i "entry removed while its replay is in the pipeline";
    if s.entry > i then
      s.entry := s.entry - 1;
    end;
  end;
end;

procedure remove_entry(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < live then
      pending[j] := pending[j + 1];
    end;
  end;
  undefine pending[live - 1];
  live := live - 1;
  shift_entry(stage4, i);
  shift_entry(stage5, i);
  shift_entry(stage6, i);
end;

procedure send_miss(i: slot_t);
var w: window_t;
begin
  w := pending[i].window;
  if !pending[i].miss_out & !older_miss_out(i, w) then
    assert miss_count[w] = 0 & !(fill_valid & fill_window = w) &
      !(op_active & op_kind != INVALIDATE & op_window = w & op_cycle < WRITE_SLOT)
      "second miss request for one window";
    miss_count[w] := 1;
    pending[i].miss_out := true;
  end;
end;

procedure post_replay(i: slot_t);
begin
  pending[i].state := READY;
  pending[i].posted := true;
  replay_tokens := replay_tokens + 1;
end;

procedure append_entry(w: window_t; s: entry_state_t);
begin
  pending[live].state := s;
  pending[live].window := w;
  pending[live].miss_out := false;
  pending[live].posted := false;
  pending[live].completion := false;
  live := live + 1;
end;

-- Independent order check: nothing older of the window is still outstanding.
procedure check_order(x: stage_t);
var limit: count_t;
begin
  if x.replay then
    limit := x.entry;
  else
    limit := live;
  end;
  for j: slot_t do
    if j < limit & j < live then
      if pending[j].window = x.window & pending[j].state != REJECT then
        assert stage6.valid & stage6.replay & stage6.entry = j & stage6.outcome = TRANSLATED
          "younger request of a window completes first";
      end;
    end;
  end;
  if stage6.valid then
    if stage6.window = x.window & older_record(stage6, x) &
       (stage6.outcome = PARKED | stage6.outcome = MISSED) then
      error "request completes ahead of an older parked or missed lookup of its window";
    end;
  end;
end;

procedure check_data(x: stage_t);
begin
  assert x.node = page[x.window] | x.node = stale[x.window]
    "translation uses a mapping that was replaced and invalidated";
end;

procedure scan();
begin
  for i: slot_t do
    if i < live then
      if op_kind = NEGATIVE_FILL & pending[i].window = op_window &
         pending[i].state != REJECT & pending[i].state != REPLAYING then
        if !pending[i].posted then
          pending[i].posted := true;
          replay_tokens := replay_tokens + 1;
        end;
        pending[i].state := REJECT;
        pending[i].miss_out := false;
        pending[i].completion := true;
        completion_tokens := completion_tokens + 1;
      elsif pending[i].state = WAIT | pending[i].state = BEHIND then
        post_replay(i);
      end;
    end;
  end;
end;

procedure maintenance_write();
var k: 0..WAY_COUNT;
begin
  if op_kind = FILL then
    k := hit_way(op_window);
    if k = WAY_COUNT then
      for v: way_t do
        if k = WAY_COUNT & !table[v].valid then
          k := v;
        end;
      end;
    end;
    if k = WAY_COUNT then
      k := op_victim;
    end;
    table[k].valid := true;
    table[k].window := op_window;
    table[k].node := op_mapping;
  elsif op_kind = INVALIDATE then
    for v: way_t do
      if table[v].valid then
        if table[v].node = invalidate_node then
          table[v].valid := false;
          undefine table[v].window;
          undefine table[v].node;
        end;
      end;
    end;
  end;
  if op_kind != INVALIDATE then
    for j: slot_t do
      if j < live then
        if pending[j].window = op_window then
          pending[j].miss_out := false;
        end;
      end;
    end;
  end;
end;

-- One core clock cycle. The issue stage reads the state as it is at the start
-- of the cycle; stage 5 decides; stage 6 writes the pending queue.
procedure cycle(input: input_t; w: window_t; victim: way_t);
var issue: stage_t;
var i: count_t;
var full: boolean;
begin
  -- STAGE 3 ISSUE
  clear_stage(issue);
  if input = IN_LOOKUP then
    issue.valid := true;
    issue.replay := false;
    issue.window := w;
  elsif input = IN_REPLAY then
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
      -- rejected header in the token's slot
      if !pending[i].completion then
        remove_entry(i);
      end;
    else
      assert pending[i].state = READY "posted entry is not ready";
      pending[i].state := REPLAYING;
      issue.valid := true;
      issue.replay := true;
      issue.window := pending[i].window;
      issue.entry := i;
    end;
  elsif input = IN_MAINT then
    assert !op_active "maintenance op starts while another is active";
    op_active := true;
    op_cycle := 0;
    op_victim := victim;
    if invalidate_state = INV_WALKING then
      op_kind := INVALIDATE;
      invalidate_state := INV_ISSUED;
    else
      op_window := fill_window;
      op_mapping := fill_mapping;
      if fill_mapping = UNMAPPED then
        op_kind := NEGATIVE_FILL;
      else
        op_kind := FILL;
      end;
      assert exists j: slot_t do j < live & pending[j].window = op_window & pending[j].miss_out end
        "fill arrives with no miss outstanding";
      fill_valid := false;
      undefine fill_window;
      undefine fill_mapping;
    end;
  end;

  if issue.valid then
    if hit_way(issue.window) != WAY_COUNT then
      issue.hit := true;
      issue.node := table[hit_way(issue.window)].node;
    else
      issue.hit := false;
    end;
    if issue.replay then
      issue.hazard := in_flight() | older_entry(issue.entry, issue.window);
    else
      issue.hazard := in_flight() | older_entry(live, issue.window);
    end;
    if stage6.valid then
      if stage6.window = issue.window & older_record(stage6, issue) &
         (stage6.outcome = PARKED | stage6.outcome = MISSED) then
        issue.hazard := true;
      end;
    end;
  end;

  -- STAGE 5 DECISION
  if stage5.valid then
    full := live + (stage6.valid & !stage6.replay & (stage6.outcome = PARKED | stage6.outcome = MISSED) ? 1 : 0) >= PENDING_DEPTH;
    if stage5.hazard then
      stage5.outcome := PARKED;
    elsif stage5.hit then
      check_order(stage5);
      check_data(stage5);
      stage5.outcome := TRANSLATED;
    else
      stage5.outcome := MISSED;
    end;
    if !stage5.replay & stage5.outcome != TRANSLATED & full then
      stage5.outcome := RETRY;
    end;
    if stage5.outcome = PARKED | stage5.outcome = MISSED then
      if stage4.valid then
        if stage4.window = stage5.window & older_record(stage5, stage4) then
          stage4.hazard := true;
        end;
      end;
      if issue.valid then
        if issue.window = stage5.window & older_record(stage5, issue) then
          issue.hazard := true;
        end;
      end;
    end;
  end;

  -- STAGE 6 PENDING QUEUE WRITE
  if stage6.valid then
    if stage6.replay then
      i := stage6.entry;
      if stage6.outcome = TRANSLATED then
        clear_stage(stage6);
        remove_entry(i);
        if issue.valid & issue.replay then
          if issue.entry > i then
            issue.entry := issue.entry - 1;
          end;
        end;
      elsif stage6.outcome = PARKED then
        pending[i].state := BEHIND;
      else
        pending[i].state := WAIT;
        send_miss(i);
      end;
    elsif stage6.outcome = PARKED then
      append_entry(stage6.window, BEHIND);
    elsif stage6.outcome = MISSED then
      append_entry(stage6.window, WAIT);
      send_miss(live - 1);
    end;
  end;

  -- MAINTENANCE WRITE AND SCAN
  if op_active then
    if op_cycle = WRITE_SLOT then
      maintenance_write();
    end;
    if op_cycle = SCAN_CYCLE then
      scan();
      if op_kind = INVALIDATE then
        for v: window_t do
          stale[v] := UNMAPPED;
        end;
        invalidate_state := INV_IDLE;
        undefine invalidate_node;
      end;
      op_active := false;
      undefine op_cycle;
      undefine op_kind;
      undefine op_window;
      undefine op_mapping;
      undefine op_victim;
    else
      op_cycle := op_cycle + 1;
    end;
  end;

  -- PARKED ENTRIES BECOME READY
  if !in_flight() then
    for j: slot_t do
      if j < live then
        if pending[j].state = BEHIND & !older_entry(j, pending[j].window) then
          post_replay(j);
        end;
      end;
    end;
  end;

  -- ADVANCE
  stage6 := stage5;
  stage5 := stage4;
  stage4 := issue;
end;

-- CLOCK

rule "cycle, no issue"
  true
==>
begin
  cycle(IN_NONE, 0, 0);
end;

ruleset w: window_t do
  rule "cycle, lookup issues"
    !quiet & !(op_active & op_cycle = WRITE_SLOT)
  ==>
  begin
    cycle(IN_LOOKUP, w, 0);
  end;
end;

rule "cycle, replay token issues"
  replay_tokens > 0 & !(op_active & op_cycle = WRITE_SLOT)
==>
begin
  cycle(IN_REPLAY, 0, 0);
end;

-- The pseudo-LRU victim is left free: any way may be replaced when every way is valid.
ruleset v: way_t do
  rule "cycle, maintenance op issues"
    !op_active &
    ((fill_valid & invalidate_state != INV_WALKING & invalidate_state != INV_ISSUED) |
     invalidate_state = INV_WALKING)
  ==>
  begin
    cycle(IN_MAINT, 0, v);
  end;
end;

-- EVENTS BETWEEN CYCLES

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

ruleset w: window_t do
  rule "walker sends fill"
    miss_count[w] > 0 & invalidate_state = INV_IDLE & !fill_valid
  ==>
  begin
    miss_count[w] := 0;
    fill_valid := true;
    fill_window := w;
    fill_mapping := page[w];
  end;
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
  invalidate_state = INV_CLOSING & !fill_valid & !op_active
==>
begin
  invalidate_state := INV_WALKING;
end;

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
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
  clear_stage(stage4);
  clear_stage(stage5);
  clear_stage(stage6);
  op_active := false;
  undefine op_cycle;
  undefine op_kind;
  undefine op_window;
  undefine op_mapping;
  undefine op_victim;
  replay_tokens := 0;
  completion_tokens := 0;
  for w: window_t do
    miss_count[w] := 0;
    page[w] := w % (NODE_COUNT + 1);
    stale[w] := UNMAPPED;
  end;
  fill_valid := false;
  undefine fill_window;
  undefine fill_mapping;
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
  quiet & live = 0 & pipeline_empty();
