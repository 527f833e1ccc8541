-- Flow state synchronizer bank pipeline

const
  FLOWS: 2;
  ENTRIES: 2;
  WAYS: 2;
  DESCRIPTORS: 4;
  INSTALLS: 2;
  GENERATIONS: 4;
  -- Release queue slots in the merge, one for each credit (five in the RTL;
  -- two already let a bank have several releases out at once)
  RELEASE_SLOTS: 2;

  -- Set to true to check the rules exactly as the specification words them.
  -- Cases that it leaves open are then errors.
  SPEC_LITERAL: false;

type
  flow_t: 0..FLOWS-1;
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  serial_t: 0..DESCRIPTORS-1;
  count_t: 0..DESCRIPTORS;
  generation_t: 0..GENERATIONS-1;
  release_slot_t: 0..RELEASE_SLOTS-1;
  release_count_t: 0..RELEASE_SLOTS;

  entry_state_t: enum { FREE, OPEN, RESOLVED };
  kind_t: enum { BY_RESPONSE, BY_INSTALL, BY_TIMEOUT };
  op_t: enum { NONE, LOOKUP, INSTALL_READ };
  update_kind_t: enum { RESPONSE, TIMEOUT, INSTALL, AGEING };
  source_t: enum { FROM_RESPONSE, FROM_INSTALL };

  way_record_t: record
    valid: boolean;
    key: flow_t;
    source: source_t;
  end;
  set_t: array [way_t] of way_record_t;

  pending_t: record
    state: entry_state_t;
    key: flow_t;
    generation: generation_t;
    fill: way_t;
    verdict: kind_t;
    queue: array [serial_t] of serial_t;
    count: count_t;
  end;

  -- Pipeline registers
  stage_t: record
    op: op_t;
    key: flow_t;
    serial: serial_t;
    snapshot: set_t;
    matched: boolean;
    match: entry_t;
  end;

  output_t: record
    valid: boolean;
    key: flow_t;
    serial: serial_t;
  end;

  update_t: record
    valid: boolean;
    kind: update_kind_t;
    entry: entry_t;
    generation: generation_t;
    key: flow_t;
    way: way_t;
  end;

  write_t: record
    valid: boolean;
    way: way_t;
    key: flow_t;
    source: source_t;
    erase: boolean;
  end;

var
  directory: set_t;
  newest: way_t;
  pending: array [entry_t] of pending_t;
  input_stage: stage_t;
  decide_stage: stage_t;
  output: output_t;
  merge_queue: array [release_slot_t] of output_t;
  merge_count: release_count_t;
  port: update_t;
  taking: boolean;
  write: write_t;
  posted: write_t;
  in_busy: boolean;
  allocated: boolean;
  allocated_entry: entry_t;
  freed: boolean;
  freed_entry: entry_t;

  -- Tracker and checker state
  query_open: array [entry_t] of boolean;
  accepted: array [flow_t] of count_t;
  left: array [flow_t] of count_t;
  installs: 0..INSTALLS;
  last_update: array [flow_t] of source_t;

-- Clear a pipeline stage
procedure clear_stage(var s: stage_t);
begin
  s.op := NONE;
  undefine s.key;
  undefine s.serial;
  undefine s.snapshot;
  s.matched := false;
  undefine s.match;
end;

procedure clear_output(var o: output_t);
begin
  o.valid := false;
  undefine o.key;
  undefine o.serial;
end;

procedure clear_port();
begin
  port.valid := false;
  undefine port.kind;
  undefine port.entry;
  undefine port.generation;
  undefine port.key;
  undefine port.way;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.way;
  undefine w.key;
  undefine w.source;
  undefine w.erase;
end;

procedure free_entry(e: entry_t);
begin
  pending[e].state := FREE;
  undefine pending[e].key;
  undefine pending[e].fill;
  undefine pending[e].verdict;
  undefine pending[e].queue;
  pending[e].count := 0;
end;

-- Check a descriptor leaving on egress
procedure leave(key: flow_t; serial: serial_t);
begin
  assert serial = left[key] "descriptor out of order, lost or duplicated";
  left[key] := left[key] + 1;
end;

function total_accepted(): count_t;
var n: count_t;
begin
  n := 0;
  for f: flow_t do n := n + accepted[f]; end;
  return n;
end;

-- Way a write of a new flow takes: an invalid way, else the oldest
function fill_way(s: set_t; newest_way: way_t): way_t;
begin
  for w: way_t do
    if !s[w].valid then return w; end;
  end;
  return (newest_way + 1) % WAYS;
end;

function way_of(s: set_t; key: flow_t): way_t;
begin
  for w: way_t do
    if s[w].valid then
      if s[w].key = key then return w; end;
    end;
  end;
  error "flow not in set";
end;

function holds(s: set_t; key: flow_t): boolean;
begin
  return exists w: way_t do s[w].valid & s[w].key = key endexists;
end;

-- Apply a directory write to a copy of the set
procedure apply_write(var s: set_t; w: write_t);
begin
  if w.erase then
    s[w.way].valid := false;
    undefine s[w.way].key;
    undefine s[w.way].source;
  else
    s[w.way].valid := true;
    s[w.way].key := w.key;
    s[w.way].source := w.source;
  end;
end;

function entry_of(key: flow_t): entry_t;
begin
  for e: entry_t do
    if pending[e].state != FREE then
      if pending[e].key = key then return e; end;
    end;
  end;
  error "no entry";
end;

procedure end_entry(e: entry_t; kind: kind_t);
begin
  pending[e].state := RESOLVED;
  pending[e].verdict := kind;
  query_open[e] := false;
end;

-- Queue a directory write for the next cycle
procedure post_write(way: way_t; key: flow_t; source: source_t);
begin
  assert !posted.valid "two directory writes in one cycle";
  posted.valid := true;
  posted.way := way;
  posted.key := key;
  posted.source := source;
  posted.erase := false;
  last_update[key] := source;
end;

startstate "reset"
begin
  for w: way_t do
    directory[w].valid := false;
    undefine directory[w].key;
    undefine directory[w].source;
  end;
  newest := 0;
  for e: entry_t do
    free_entry(e);
    pending[e].generation := 0;
    query_open[e] := false;
  end;
  clear_stage(input_stage);
  clear_stage(decide_stage);
  clear_output(output);
  for i: release_slot_t do
    clear_output(merge_queue[i]);
  end;
  merge_count := 0;
  clear_port();
  taking := false;
  clear_write(write);
  clear_write(posted);
  in_busy := false;
  allocated := false;
  undefine allocated_entry;
  freed := false;
  undefine freed_entry;
  for f: flow_t do
    accepted[f] := 0;
    left[f] := 0;
    undefine last_update[f];
  end;
  installs := 0;
end;

-- Offer an update at the bank's tracker or install port
ruleset e: entry_t do
  rule "tracker sends response"
    !port.valid & query_open[e]
  ==>
  begin
    port.valid := true;
    port.kind := RESPONSE;
    port.entry := e;
    port.generation := pending[e].generation;
    query_open[e] := false;
  end;

  rule "tracker sends time-out"
    !port.valid & query_open[e]
  ==>
  begin
    port.valid := true;
    port.kind := TIMEOUT;
    port.entry := e;
    port.generation := pending[e].generation;
    query_open[e] := false;
  end;
end;

ruleset f: flow_t do
  rule "state engine sends install"
    !port.valid & installs < INSTALLS
  ==>
  begin
    port.valid := true;
    port.kind := INSTALL;
    port.key := f;
    installs := installs + 1;
  end;
end;

ruleset w: way_t do
  rule "ageing frees a way"
    !port.valid & directory[w].valid
  ==>
  begin
    port.valid := true;
    port.kind := AGEING;
    port.way := w;
  end;
end;

-- One clock cycle of the bank
ruleset offer: 0..FLOWS; egress_free: boolean do
  rule "cycle"
    offer = FLOWS | (!in_busy & total_accepted() < DESCRIPTORS)
  ==>
  var
    next_input: stage_t;
    next_decide: stage_t;
    next_output: output_t;
    was_allocated: boolean;
    registered: array [entry_t] of pending_t;
    queue_port_used: boolean;
    release_read: boolean;
    busy_write: boolean;
    e: entry_t;
    s: set_t;
    hit: boolean;
  begin
    clear_stage(next_input);
    clear_output(next_output);
    queue_port_used := false;
    was_allocated := allocated;
    allocated := false;
    registered := pending;

    -- Merge takes the lookup output, a release leaves in a free egress cycle
    if output.valid then
      leave(output.key, output.serial);
    elsif merge_count > 0 & egress_free then
      leave(merge_queue[0].key, merge_queue[0].serial);
      for i: release_slot_t do
        if i + 1 < merge_count then
          merge_queue[i] := merge_queue[i + 1];
        end;
      end;
      merge_count := merge_count - 1;
      clear_output(merge_queue[merge_count]);
    end;

    -- Cycle 6 decision
    next_decide := input_stage;
    if decide_stage.op != NONE then
      s := decide_stage.snapshot;
      -- Forward this cycle's directory write
      if write.valid then
        apply_write(s, write);
      end;
      hit := holds(s, decide_stage.key);

      -- Match against the entry allocated the cycle before
      if !decide_stage.matched & was_allocated then
        if pending[allocated_entry].state != FREE then
          if pending[allocated_entry].key = decide_stage.key then
            decide_stage.matched := true;
            decide_stage.match := allocated_entry;
          end;
        end;
      end;

      -- Drop a match on an entry retired the cycle before
      if decide_stage.matched & freed then
        if decide_stage.match = freed_entry then
          decide_stage.matched := false;
        end;
      end;
      if decide_stage.matched then
        assert pending[decide_stage.match].state != FREE "match on a free entry";
        assert pending[decide_stage.match].key = decide_stage.key "match on another flow's entry";
      end;

      if decide_stage.op = LOOKUP then
        if decide_stage.matched then
          e := decide_stage.match;
          pending[e].queue[pending[e].count] := decide_stage.serial;
          pending[e].count := pending[e].count + 1;
          queue_port_used := true;
        elsif hit then
          next_output.valid := true;
          next_output.key := decide_stage.key;
          next_output.serial := decide_stage.serial;
        elsif exists x: entry_t do pending[x].state = FREE endexists then
          for x: entry_t do
            if pending[x].state = FREE then
              e := x;
            end;
          end;
          pending[e].state := OPEN;
          pending[e].key := decide_stage.key;
          pending[e].generation := (pending[e].generation + 1) % GENERATIONS;
          pending[e].fill := fill_way(s, newest);
          pending[e].queue[0] := decide_stage.serial;
          pending[e].count := 1;
          queue_port_used := true;
          query_open[e] := true;
          allocated := true;
          allocated_entry := e;
          was_allocated := false;
        else
          next_output.valid := true;
          next_output.key := decide_stage.key;
          next_output.serial := decide_stage.serial;
        end;
      else
        -- Install that read its set
        if decide_stage.matched & pending[decide_stage.match].state = OPEN then
          e := decide_stage.match;
          end_entry(e, BY_INSTALL);
          post_write(pending[e].fill, decide_stage.key, FROM_INSTALL);
        elsif hit then
          post_write(way_of(s, decide_stage.key), decide_stage.key, FROM_INSTALL);
        else
          post_write(fill_way(s, newest), decide_stage.key, FROM_INSTALL);
        end;
      end;
    end;
    if !allocated then
      undefine allocated_entry;
    end;

    -- Cycle 5 read of the input register
    if input_stage.op != NONE then
      next_decide.snapshot := directory;
      next_decide.matched := false;
      for x: entry_t do
        if registered[x].state != FREE then
          if registered[x].key = input_stage.key then
            next_decide.matched := true;
            next_decide.match := x;
          end;
        end;
      end;
      if !next_decide.matched then
        undefine next_decide.match;
      end;
    end;

    -- Directory write of this cycle
    if write.valid then
      assert input_stage.op = NONE "directory write in a read cycle";
      if !write.erase & directory[write.way].valid then
        assert directory[write.way].key = write.key
          | forall w: way_t do directory[w].valid endforall "write evicts a flow while a way is free";
      end;
      apply_write(directory, write);
      if !write.erase then
        newest := write.way;
        if !(posted.valid & posted.key = write.key) then
          assert write.source = last_update[write.key] "directory holds an earlier update";
        end;
      end;
      for w1: way_t do for w2: way_t do
        if w1 != w2 & directory[w1].valid & directory[w2].valid then
          assert directory[w1].key != directory[w2].key "flow has two directory entries";
        end;
      end; end;

      -- Keep every open entry's fill way current
      for x: entry_t do
        if pending[x].state = OPEN then
          pending[x].fill := fill_way(directory, newest);
        end;
      end;
    end;
    clear_write(write);

    -- Take the update reserved last cycle
    if taking then
      taking := false;
      if port.kind = RESPONSE then
        e := port.entry;
        if pending[e].state = OPEN & pending[e].generation = port.generation then
          end_entry(e, BY_RESPONSE);
          post_write(pending[e].fill, pending[e].key, FROM_RESPONSE);
        end;
      elsif port.kind = AGEING then
        assert !posted.valid "two directory writes in one cycle";
        posted.valid := true;
        posted.way := port.way;
        posted.erase := true;
      elsif exists x: entry_t do registered[x].state = OPEN & registered[x].key = port.key endexists then
        e := entry_of(port.key);
        end_entry(e, BY_INSTALL);
        post_write(pending[e].fill, port.key, FROM_INSTALL);
      else
        next_input.op := INSTALL_READ;
        next_input.key := port.key;
      end;
      clear_port();
    end;

    -- Time-outs need no bank cycle
    if port.valid & !taking then
      if port.kind = TIMEOUT then
        e := port.entry;
        if pending[e].state = OPEN & pending[e].generation = port.generation then
          end_entry(e, BY_TIMEOUT);
        end;
        clear_port();
      end;
    end;

    -- Read one released descriptor into the merge queue, while a credit is left
    -- An append in this cycle keeps the single hold-queue port, because the
    -- lookup pipeline cannot stall. The read waits for the next cycle.
    release_read := false;
    for x: entry_t do
      if pending[x].state = RESOLVED & pending[x].count > 0 & merge_count < RELEASE_SLOTS & !release_read then
        if queue_port_used then
          if SPEC_LITERAL then
            error "append and release read in one cycle";
          end;
        else
          merge_queue[merge_count].valid := true;
          merge_queue[merge_count].key := pending[x].key;
          merge_queue[merge_count].serial := pending[x].queue[0];
          merge_count := merge_count + 1;
          for i: serial_t do
            if i + 1 < pending[x].count then
              pending[x].queue[i] := pending[x].queue[i + 1];
            end;
          end;
          pending[x].count := pending[x].count - 1;
          if pending[x].count = 0 then
            undefine pending[x].queue;
          else
            undefine pending[x].queue[pending[x].count];
          end;
          queue_port_used := true;
          release_read := true;
        end;
      end;
    end;

    -- Accept the offered descriptor into the input register
    if offer < FLOWS then
      assert next_input.op = NONE "descriptor sent into a busy input register";
      next_input.op := LOOKUP;
      next_input.key := offer;
      next_input.serial := accepted[offer];
      accepted[offer] := accepted[offer] + 1;
    end;

    -- Free one resolved entry a cycle, once every released descriptor has left
    -- the merge
    freed := false;
    undefine freed_entry;
    for x: entry_t do
      if pending[x].state = RESOLVED & pending[x].count = 0 & !freed then
        if merge_count = 0
           & !(next_input.op = LOOKUP & next_input.key = pending[x].key)
           & !(next_decide.op = LOOKUP & next_decide.key = pending[x].key) then
          free_entry(x);
          freed := true;
          freed_entry := x;
        end;
      end;
    end;

    -- Reserve the next update cycle and raise in_busy one cycle ahead
    busy_write := next_decide.op = INSTALL_READ;
    if port.valid & !busy_write then
      taking := true;
    end;
    in_busy := taking | busy_write
      | exists x: entry_t do pending[x].state = RESOLVED & pending[x].count > 0 endexists;

    write := posted;
    clear_write(posted);
    input_stage := next_input;
    decide_stage := next_decide;
    output := next_output;
  end;
end;

-- Checks
invariant "one entry per flow"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & pending[e1].state != FREE & pending[e2].state != FREE) -> pending[e1].key != pending[e2].key
  endforall endforall;

liveness "every descriptor leaves"
  forall f: flow_t do left[f] = accepted[f] endforall;

ruleset e: entry_t do
  liveness "entry frees" pending[e].state = FREE;
end;
