-- Flow state synchronizer message protocol

const
  FLOWS: 2;
  ENTRIES: 1;
  GENERATIONS: 4;
  RETRIES: 1;
  LINK_SLOTS: 2;
  HELD_MAX: 2;

  -- Set to true to check the rules exactly as the specification words them.
  -- Cases that it leaves open are then errors.
  SPEC_LITERAL: false;

  -- A response sent before a core reset with the key, index and generation
  -- of a query opened after it cannot be told apart from that query's own
  -- answer. Set to false to count its acceptance as an error.
  RESET_ANSWER_ACCEPTED: true;

  -- The link delivers or drops a message before its index has opened
  -- GENERATIONS - 1 later queries, and the bank takes a waiting tracker
  -- update ahead of an install. Without both, a generation can wrap under a
  -- late message.
  LATENESS_BOUND: true;

type
  flow_t: scalarset(FLOWS);
  entry_t: scalarset(ENTRIES);
  generation_t: 0..GENERATIONS-1;
  attempt_t: 0..RETRIES;
  held_t: 0..HELD_MAX;
  slot_t: scalarset(LINK_SLOTS);

  entry_state_t: enum { FREE, OPEN, RESOLVED };
  kind_t: enum { BY_RESPONSE, BY_INSTALL, BY_TIMEOUT };
  update_kind_t: enum { RESPONSE, TIMEOUT };
  origin_t: enum { CURRENT, EARLIER, BEFORE_RESET };


  pending_t: record
    state: entry_state_t;
    key: flow_t;
    generation: generation_t;
    held: held_t;
    verdict: kind_t;
  end;

  request_t: record
    valid: boolean;
    generation: generation_t;
    key: flow_t;
  end;

  record_t: record
    valid: boolean;
    generation: generation_t;
    key: flow_t;
    attempt: attempt_t;
  end;

  -- origin is a checker field, CURRENT when the message belongs to the
  -- query open on its index now
  message_t: record
    valid: boolean;
    index: entry_t;
    generation: generation_t;
    key: flow_t;
    origin: origin_t;
  end;

  update_t: record
    valid: boolean;
    kind: update_kind_t;
    entry: entry_t;
    generation: generation_t;
    key: flow_t;
    origin: origin_t;
  end;

  install_t: record
    valid: boolean;
    key: flow_t;
  end;

var
  pending: array [entry_t] of pending_t;
  request: array [entry_t] of request_t;
  tracker: array [entry_t] of record_t;
  queries: array [slot_t] of message_t;
  responses: array [slot_t] of message_t;
  update: update_t;
  install: install_t;
  present: array [flow_t] of boolean;
  ended_with: array [entry_t] of kind_t;

-- Clear an idle entry
procedure free_entry(e: entry_t);
begin
  pending[e].state := FREE;
  undefine pending[e].key;
  pending[e].held := 0;
  undefine pending[e].verdict;
  undefine ended_with[e];
end;

procedure clear_request(e: entry_t);
begin
  request[e].valid := false;
  undefine request[e].generation;
  undefine request[e].key;
end;

procedure clear_record(e: entry_t);
begin
  tracker[e].valid := false;
  undefine tracker[e].generation;
  undefine tracker[e].key;
  undefine tracker[e].attempt;
end;

procedure clear_update();
begin
  update.valid := false;
  undefine update.kind;
  undefine update.entry;
  undefine update.generation;
  undefine update.key;
  undefine update.origin;
end;

procedure clear_message(var m: message_t);
begin
  m.valid := false;
  undefine m.index;
  undefine m.generation;
  undefine m.key;
  undefine m.origin;
end;

-- Mark the messages of a finished query as belonging to an earlier one
procedure retire_query(e: entry_t);
begin
  for s: slot_t do
    if queries[s].valid then
      if queries[s].index = e & queries[s].origin = CURRENT then queries[s].origin := EARLIER; end;
    end;
    if responses[s].valid then
      if responses[s].index = e & responses[s].origin = CURRENT then responses[s].origin := EARLIER; end;
    end;
  end;
  if update.valid then
    if update.entry = e & update.origin = CURRENT then update.origin := EARLIER; end;
  end;
end;

-- Drop messages of an earlier query whose generation has come round again
procedure drop_aliases(e: entry_t; g: generation_t);
begin
  for s: slot_t do
    if queries[s].valid then
      if queries[s].index = e & queries[s].generation = g & queries[s].origin = EARLIER then
        clear_message(queries[s]);
      end;
    end;
    if responses[s].valid then
      if responses[s].index = e & responses[s].generation = g & responses[s].origin = EARLIER then
        clear_message(responses[s]);
      end;
    end;
  end;
end;

function link_space(var ms: array [slot_t] of message_t): boolean;
begin
  return exists s: slot_t do !ms[s].valid endexists;
end;

procedure link_send(var ms: array [slot_t] of message_t; m: message_t);
begin
  for s: slot_t do
    if !ms[s].valid then
      ms[s] := m;
      return;
    end;
  end;
  error "link full";
end;

function open_entry_of(f: flow_t): boolean;
begin
  return exists e: entry_t do pending[e].state != FREE & pending[e].key = f endexists;
end;

-- Check that the message ending an entry was meant for it
procedure check_owner(e: entry_t; key: flow_t; origin: origin_t);
begin
  assert key = pending[e].key "entry ended by a message for another flow";
  assert origin = CURRENT | (RESET_ANSWER_ACCEPTED & origin = BEFORE_RESET) "entry ended by a message for an earlier query";
end;

-- End an entry and start its release
procedure end_entry(e: entry_t; kind: kind_t);
begin
  pending[e].state := RESOLVED;
  pending[e].verdict := kind;
  ended_with[e] := pending[e].verdict;
  clear_request(e);
  retire_query(e);
end;

-- Write a directory entry without reading the set
procedure write_fill_way(f: flow_t);
begin
  assert !present[f] "flow has two directory entries";
  present[f] := true;
end;

startstate "reset"
begin
  for e: entry_t do
    free_entry(e);
    pending[e].generation := 0;
    clear_request(e);
    clear_record(e);
  end;
  for s: slot_t do
    clear_message(queries[s]);
    clear_message(responses[s]);
  end;
  clear_update();
  install.valid := false;
  undefine install.key;
  for f: flow_t do
    present[f] := false;
  end;
end;

-- Descriptor arrives at the bank
ruleset f: flow_t do
  rule "descriptor held"
    exists e: entry_t do pending[e].state != FREE & pending[e].key = f & pending[e].held < HELD_MAX endexists
  ==>
  begin
    for e: entry_t do
      if pending[e].state != FREE then
        if pending[e].key = f then
          pending[e].held := pending[e].held + 1;
        end;
      end;
    end;
  end;
end;

-- Miss opens a free entry, any one
ruleset f: flow_t; e: entry_t do
  rule "descriptor opens entry"
    pending[e].state = FREE & !present[f] & !open_entry_of(f)
  ==>
  begin
    pending[e].state := OPEN;
    pending[e].key := f;
    pending[e].generation := (pending[e].generation + 1) % GENERATIONS;
    pending[e].held := 1;
    if LATENESS_BOUND then
      drop_aliases(e, pending[e].generation);
    end;
    request[e].valid := true;
    request[e].generation := pending[e].generation;
    request[e].key := f;
  end;
end;

-- Tracker takes a query from the bank and sends it
ruleset e: entry_t do
  rule "tracker takes query"
    request[e].valid & link_space(queries)
  ==>
  var m: message_t;
  begin
    tracker[e].valid := true;
    tracker[e].generation := request[e].generation;
    tracker[e].key := request[e].key;
    tracker[e].attempt := 0;
    m.valid := true;
    m.index := e;
    m.generation := request[e].generation;
    m.key := request[e].key;
    m.origin := CURRENT;
    link_send(queries, m);
    clear_request(e);
  end;
end;

-- Attempt times out
ruleset e: entry_t do
  rule "tracker retry"
    tracker[e].valid & tracker[e].attempt < RETRIES & link_space(queries)
  ==>
  var m: message_t;
  begin
    tracker[e].attempt := tracker[e].attempt + 1;
    m.valid := true;
    m.index := e;
    m.generation := tracker[e].generation;
    m.key := tracker[e].key;
    m.origin := CURRENT;
    link_send(queries, m);
  end;

  rule "tracker time-out"
    tracker[e].valid & tracker[e].attempt = RETRIES & !update.valid
  ==>
  begin
    update.valid := true;
    update.kind := TIMEOUT;
    update.entry := e;
    update.generation := tracker[e].generation;
    update.key := tracker[e].key;
    update.origin := CURRENT;
    clear_record(e);
  end;
end;

-- Owner node answers a query, and may answer a retry of it again
ruleset s: slot_t do
  rule "owner answers"
    queries[s].valid & link_space(responses)
  ==>
  begin
    link_send(responses, queries[s]);
    clear_message(queries[s]);
  end;
end;

-- Link loses a message
ruleset s: slot_t do
  rule "query lost"
    queries[s].valid
  ==>
  begin
    clear_message(queries[s]);
  end;

  rule "response lost"
    responses[s].valid
  ==>
  begin
    clear_message(responses[s]);
  end;
end;

-- Tracker receives a response
ruleset s: slot_t do
  rule "tracker receives response"
    responses[s].valid & !update.valid
  ==>
  var e: entry_t;
  begin
    e := responses[s].index;
    if tracker[e].valid then
      if tracker[e].generation = responses[s].generation & tracker[e].key = responses[s].key then
        update.valid := true;
        update.kind := RESPONSE;
        update.entry := e;
        update.generation := responses[s].generation;
        update.key := responses[s].key;
        update.origin := responses[s].origin;
        clear_record(e);
      end;
    end;
    clear_message(responses[s]);
  end;
end;

-- Bank takes a tracker update
rule "bank takes update"
  update.valid
==>
var e: entry_t;
begin
  e := update.entry;
  if update.kind = RESPONSE then
    if pending[e].state = OPEN & (SPEC_LITERAL | pending[e].generation = update.generation) then
      check_owner(e, update.key, update.origin);
      write_fill_way(pending[e].key);
      end_entry(e, BY_RESPONSE);
    elsif pending[e].state = RESOLVED & (SPEC_LITERAL | pending[e].generation = update.generation) then
      -- resolved entry takes no further response
    elsif SPEC_LITERAL then
      error "response for a free entry";
    end;
  else
    if pending[e].state != FREE & pending[e].generation = update.generation then
      if pending[e].state = OPEN then
        check_owner(e, update.key, update.origin);
        end_entry(e, BY_TIMEOUT);
      elsif SPEC_LITERAL then
        error "time-out for a resolved entry";
      end;
    elsif pending[e].state = FREE & pending[e].generation = update.generation & SPEC_LITERAL then
      error "time-out for a free entry of its generation";
    end;
  end;
  clear_update();
end;

-- State engine offers an install
ruleset f: flow_t do
  rule "state engine install"
    !install.valid
  ==>
  begin
    install.valid := true;
    install.key := f;
  end;
end;

-- Bank takes the install
rule "bank takes install"
  install.valid & !(LATENESS_BOUND & update.valid)
==>
var ended: boolean;
begin
  ended := false;
  for e: entry_t do
    if pending[e].state = OPEN then
      if pending[e].key = install.key then
        write_fill_way(install.key);
        end_entry(e, BY_INSTALL);

        -- Cancel the tracker record of this generation
        if tracker[e].valid then
          if tracker[e].generation = pending[e].generation then
            clear_record(e);
          elsif SPEC_LITERAL then
            error "cancel for another generation";
          end;
        elsif SPEC_LITERAL then
          error "cancel without a tracker record";
        end;
        ended := true;
      end;
    end;
  end;

  -- Read the set, then write or overwrite
  if !ended then
    present[install.key] := true;
  end;

  install.valid := false;
  undefine install.key;
end;

-- Release one held descriptor, freeing the entry after the last
ruleset e: entry_t do
  rule "release"
    pending[e].state = RESOLVED
  ==>
  begin
    assert pending[e].verdict = ended_with[e] "released verdict is not the one that ended the entry";
    pending[e].held := pending[e].held - 1;
    if pending[e].held = 0 then
      free_entry(e);
    end;
  end;
end;

-- Ageing or eviction removes a directory entry
ruleset f: flow_t do
  rule "directory entry evicted"
    present[f]
  ==>
  begin
    present[f] := false;
  end;
end;

-- Core reset of this node, messages on the link survive
rule "core reset"
  true
==>
begin
  for e: entry_t do
    retire_query(e);
    free_entry(e);
    pending[e].generation := 0;
    clear_request(e);
    clear_record(e);
  end;
  for s: slot_t do
    if queries[s].valid then queries[s].origin := BEFORE_RESET; end;
    if responses[s].valid then responses[s].origin := BEFORE_RESET; end;
  end;
  clear_update();
  for f: flow_t do
    present[f] := false;
  end;
end;

-- Structure
invariant "held count matches state"
  forall e: entry_t do
    (pending[e].state = FREE) = (pending[e].held = 0)
  endforall;

invariant "one entry per flow"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & pending[e1].state != FREE & pending[e2].state != FREE) -> pending[e1].key != pending[e2].key
  endforall endforall;

invariant "open entry with an answered query has a live record"
  forall e: entry_t do
    (pending[e].state = OPEN & !request[e].valid & !(update.valid & update.entry = e)) -> tracker[e].valid
  endforall;

-- Progress
ruleset e: entry_t do
  liveness "entry ends" pending[e].state != OPEN;
  liveness "entry frees" pending[e].state = FREE;
end;
