-- scaled down: sessions 0 and 1 send headers and session 2 is only a list
-- member, two banks with a one-entry request queue, three reorder entries,
-- and two entries each in the flood queue and the replica buffer.  the start
-- state picks the member list of the one network instance.  a bank answers
-- a lookup with any outcome, so hits, misses and hits on the source session
-- meet in every order.
--
-- left out: resets, table reads (a table write makes the same trip), table
-- requests to the replication partition, list parity errors, the reasons
-- for a drop at classification, the egress output buffer (a descriptor
-- that has not left is back-pressure) and the time a gate waits before it
-- closes.  a gate here closes only when nothing is in flight to or from its
-- partition, which the idle count of 16 cycles has to guarantee.

const
  SOURCES: 2;
  SESSIONS: 3;
  ENTRIES: 3;
  BANKS: 2;
  BANK_QUEUE: 1;
  FLOOD_QUEUE: 2;
  REPLICA_BUFFER: 2;
  LIST_SLOTS: 4;

type
  source_t: 0..SOURCES-1;
  session_t: 0..SESSIONS-1;
  tag_t: scalarset(ENTRIES);
  bank_t: scalarset(BANKS);
  order_t: 0..ENTRIES;
  slot_t: 0..LIST_SLOTS;

  entry_state_t: enum { FREE, LOOKUP, UNICAST, DROP, FLOOD, FLOOD_SENT };
  outcome_t: enum { HIT, HIT_SOURCE, MISS };
  header_t: enum { KNOWN, BROADCAST, CLASS_DROP };
  request_kind_t: enum { LOOKUP_REQUEST, LEARN_REQUEST, TABLE_REQUEST };

  entry_t: record
    state: entry_state_t;
    session: source_t;
    has_pred: boolean;
    pred: tag_t;
    copied: array[session_t] of boolean;
  end;

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    tag: tag_t;
  end;

  result_t: record
    valid: boolean;
    table: boolean;
    tag: tag_t;
  end;

  flood_t: record
    valid: boolean;
    tag: tag_t;
    source: source_t;
  end;

  replica_t: record
    valid: boolean;
    tag: tag_t;
    session: session_t;
    last: boolean;
    drop: boolean;
  end;

  member_t: record
    valid: boolean;
    session: session_t;
  end;

var
  -- member list of the network instance
  head_valid: boolean;
  node_slots: slot_t;
  member: array[0..LIST_SLOTS-1] of member_t;

  -- top
  core_open: boolean;
  entry: array[tag_t] of entry_t;
  youngest_valid: array[source_t] of boolean;
  youngest: array[source_t] of tag_t;
  classify_busy: boolean;
  classify_tag: tag_t;
  lookup_due: boolean;
  learn_due: boolean;
  table_busy: boolean;
  bank_credits: array[bank_t] of 0..BANK_QUEUE;
  flood_credits: 0..FLOOD_QUEUE;
  replica_count: 0..REPLICA_BUFFER;
  replica_buffer: array[0..REPLICA_BUFFER-1] of replica_t;

  -- port registers and credit pulses in flight
  to_bank: array[bank_t] of request_t;
  from_bank: array[bank_t] of result_t;
  bank_credit_pulses: array[bank_t] of 0..BANK_QUEUE;
  to_repl: flood_t;
  flood_credit_pulses: 0..FLOOD_QUEUE;
  from_repl: replica_t;
  replica_credit_pulses: 0..REPLICA_BUFFER;

  -- banks
  bank_open: array[bank_t] of boolean;
  bank_count: array[bank_t] of 0..BANK_QUEUE;
  bank_queue: array[bank_t] of array[0..BANK_QUEUE-1] of request_t;

  -- replication partition
  repl_open: boolean;
  flood_count: 0..FLOOD_QUEUE;
  flood_queue: array[0..FLOOD_QUEUE-1] of flood_t;
  walk_busy: boolean;
  walk_tag: tag_t;
  walk_source: source_t;
  walk_slot: slot_t;
  held_valid: boolean;
  held: session_t;
  replica_credits: 0..REPLICA_BUFFER;

  -- order of arrival and input stop for the checks
  inputs_stopped: boolean;
  order_count: array[source_t] of order_t;
  order: array[source_t] of array[0..ENTRIES-1] of tag_t;

-- lists and order

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.state := FREE;
end;

function expected_copy(source: source_t; s: session_t): boolean;
begin
  if !head_valid | s = source then
    return false;
  end;
  for i: 0..LIST_SLOTS-1 do
    if i < node_slots & member[i].valid & member[i].session = s then
      return true;
    end;
  end;
  return false;
end;

function any_copy_expected(source: source_t): boolean;
begin
  for s: session_t do
    if expected_copy(source, s) then
      return true;
    end;
  end;
  return false;
end;

function eligible(i: slot_t): boolean;
begin
  return member[i].valid & member[i].session != walk_source;
end;

function descriptor_ready(): boolean;
begin
  for t: tag_t do
    if (entry[t].state = UNICAST | entry[t].state = DROP) & !entry[t].has_pred then
      return true;
    end;
  end;
  return false;
end;

-- a descriptor leaves: order check, and the entry is freed after its last
procedure leave(t: tag_t; last: boolean);
var s: source_t;
begin
  s := entry[t].session;
  assert order_count[s] > 0 & order[s][0] = t
    "a descriptor leaves ahead of an older header of its session";
  if last then
    for i: 0..ENTRIES-1 do
      if i + 1 < order_count[s] then
        order[s][i] := order[s][i + 1];
      end;
    end;
    order_count[s] := order_count[s] - 1;
    undefine order[s][order_count[s]];

    for u: tag_t do
      if entry[u].state != FREE & entry[u].has_pred then
        if entry[u].pred = t then
          entry[u].has_pred := false;
          undefine entry[u].pred;
        end;
      end;
    end;
    if youngest_valid[s] then
      if youngest[s] = t then
        youngest_valid[s] := false;
        undefine youngest[s];
      end;
    end;
    clear_entry(entry[t]);
  end;
end;

-- headers

ruleset t: tag_t; s: source_t; h: header_t do
  rule "header accepted"
    !inputs_stopped & !classify_busy & entry[t].state = FREE
  ==>
    core_open := true;

    entry[t].session := s;
    entry[t].has_pred := youngest_valid[s];
    if youngest_valid[s] then
      entry[t].pred := youngest[s];
    end;
    youngest_valid[s] := true;
    youngest[s] := t;
    order[s][order_count[s]] := t;
    order_count[s] := order_count[s] + 1;

    switch h
    case KNOWN:
      entry[t].state := LOOKUP;
    case BROADCAST:
      entry[t].state := FLOOD;
    case CLASS_DROP:
      entry[t].state := DROP;
    end;

    if h != CLASS_DROP then
      classify_busy := true;
      classify_tag := t;
      lookup_due := h = KNOWN;
      learn_due := true;
    end;
  end;
end;

-- the bank of each request is chosen when the classifier sends it
ruleset b: bank_t do
  rule "lookup sent"
    core_open & classify_busy & lookup_due & bank_credits[b] > 0 & !to_bank[b].valid
  ==>
    bank_open[b] := true;
    bank_credits[b] := bank_credits[b] - 1;
    to_bank[b].valid := true;
    to_bank[b].kind := LOOKUP_REQUEST;
    to_bank[b].tag := classify_tag;
    lookup_due := false;
  end;

  rule "learn sent"
    core_open & classify_busy & !lookup_due & learn_due
    & bank_credits[b] > 0 & !to_bank[b].valid
  ==>
    bank_open[b] := true;
    bank_credits[b] := bank_credits[b] - 1;
    to_bank[b].valid := true;
    to_bank[b].kind := LEARN_REQUEST;
    undefine to_bank[b].tag;
    learn_due := false;
    classify_busy := false;
    undefine classify_tag;
  end;

  -- the table engine sits on the ungated branch, so its request wakes the
  -- core gate as well as the bank
  rule "table write sent"
    !inputs_stopped & !table_busy & bank_credits[b] > 0 & !to_bank[b].valid
  ==>
    core_open := true;
    bank_open[b] := true;
    bank_credits[b] := bank_credits[b] - 1;
    to_bank[b].valid := true;
    to_bank[b].kind := TABLE_REQUEST;
    undefine to_bank[b].tag;
    table_busy := true;
  end;
end;

rule "header without a learn"
  core_open & classify_busy & !lookup_due & learn_due
==>
  learn_due := false;
  classify_busy := false;
  undefine classify_tag;
end;

-- banks

ruleset b: bank_t do
  rule "request arrives at bank"
    to_bank[b].valid
  ==>
    assert bank_open[b] "a request reaches a gated bank";
    assert bank_count[b] < BANK_QUEUE "bank request queue overflows";
    bank_queue[b][bank_count[b]] := to_bank[b];
    bank_count[b] := bank_count[b] + 1;
    undefine to_bank[b];
    to_bank[b].valid := false;
  end;

  rule "bank takes request"
    bank_open[b] & bank_count[b] > 0
    & (bank_queue[b][0].kind = LEARN_REQUEST | !from_bank[b].valid)
  ==>
    assert bank_credit_pulses[b] < BANK_QUEUE "bank credits exceed the queue";
    bank_credit_pulses[b] := bank_credit_pulses[b] + 1;
    switch bank_queue[b][0].kind
    case LOOKUP_REQUEST:
      from_bank[b].valid := true;
      from_bank[b].table := false;
      from_bank[b].tag := bank_queue[b][0].tag;
    case TABLE_REQUEST:
      from_bank[b].valid := true;
      from_bank[b].table := true;
      undefine from_bank[b].tag;
    else
    end;
    for i: 0..BANK_QUEUE-1 do
      if i < BANK_QUEUE - 1 then
        bank_queue[b][i] := bank_queue[b][i + 1];
      end;
    end;
    undefine bank_queue[b][BANK_QUEUE - 1];
    bank_queue[b][BANK_QUEUE - 1].valid := false;
    bank_count[b] := bank_count[b] - 1;
  end;

  ruleset o: outcome_t do
    rule "lookup result arrives"
      from_bank[b].valid & !from_bank[b].table
    ==>
      assert core_open "a bank result reaches the gated core";
      assert entry[from_bank[b].tag].state = LOOKUP "a result for an entry that awaits none";
      switch o
      case HIT:
        entry[from_bank[b].tag].state := UNICAST;
      case HIT_SOURCE:
        entry[from_bank[b].tag].state := DROP;
      case MISS:
        entry[from_bank[b].tag].state := FLOOD;
      end;
      undefine from_bank[b];
      from_bank[b].valid := false;
    end;
  end;

  rule "table completion arrives"
    from_bank[b].valid & from_bank[b].table
  ==>
    assert table_busy "a table completion with no request outstanding";
    table_busy := false;
    undefine from_bank[b];
    from_bank[b].valid := false;
  end;

  rule "bank credit arrives"
    bank_credit_pulses[b] > 0
  ==>
    assert core_open "a bank credit reaches the gated core";
    assert bank_credits[b] < BANK_QUEUE "more bank credits than queue entries";
    bank_credits[b] := bank_credits[b] + 1;
    bank_credit_pulses[b] := bank_credit_pulses[b] - 1;
  end;

  rule "bank gate closes"
    bank_open[b] & bank_count[b] = 0 & !to_bank[b].valid & !from_bank[b].valid
    & bank_credits[b] = BANK_QUEUE
  ==>
    bank_open[b] := false;
  end;
end;

-- reorder stage

ruleset t: tag_t do
  rule "unicast or drop leaves"
    core_open & (entry[t].state = UNICAST | entry[t].state = DROP) & !entry[t].has_pred
  ==>
    leave(t, true);
  end;

  rule "flood sent"
    core_open & entry[t].state = FLOOD & flood_credits > 0 & !to_repl.valid
    & (!entry[t].has_pred | entry[entry[t].pred].state = FLOOD_SENT)
  ==>
    repl_open := true;
    flood_credits := flood_credits - 1;
    to_repl.valid := true;
    to_repl.tag := t;
    to_repl.source := entry[t].session;
    entry[t].state := FLOOD_SENT;
    for s: session_t do
      entry[t].copied[s] := false;
    end;
  end;
end;

-- replicas fill the egress slots that no unicast or drop takes
rule "replica leaves"
  core_open & replica_count > 0 & !descriptor_ready()
==>
var r: replica_t; s: source_t;
begin
  r := replica_buffer[0];
  assert entry[r.tag].state = FLOOD_SENT "a replica for an entry with no flood sent";
  s := entry[r.tag].session;
  if r.drop then
    assert r.last "a drop descriptor of a walk without the last mark";
    assert !any_copy_expected(s) "a walk with members to copy to gives a drop";
  else
    assert expected_copy(s, r.session) "a copy to a session that is no other member";
    assert !entry[r.tag].copied[r.session] "a second copy to one session";
    entry[r.tag].copied[r.session] := true;
    if r.last then
      for m: session_t do
        assert !expected_copy(s, m) | entry[r.tag].copied[m] "the last copy leaves before a member got its copy";
      end;
    end;
  end;
  leave(r.tag, r.last);

  for i: 0..REPLICA_BUFFER-1 do
    if i < REPLICA_BUFFER - 1 then
      replica_buffer[i] := replica_buffer[i + 1];
    end;
  end;
  undefine replica_buffer[REPLICA_BUFFER - 1];
  replica_buffer[REPLICA_BUFFER - 1].valid := false;
  replica_count := replica_count - 1;

  assert replica_credit_pulses < REPLICA_BUFFER "replica credits exceed the buffer";
  replica_credit_pulses := replica_credit_pulses + 1;
end;

rule "replica arrives at top"
  from_repl.valid
==>
  assert core_open "a replica reaches the gated core";
  assert replica_count < REPLICA_BUFFER "replica buffer overflows";
  replica_buffer[replica_count] := from_repl;
  replica_count := replica_count + 1;
  undefine from_repl;
  from_repl.valid := false;
end;

rule "flood credit arrives"
  flood_credit_pulses > 0
==>
  assert core_open "a flood credit reaches the gated core";
  assert flood_credits < FLOOD_QUEUE "more flood credits than queue entries";
  flood_credits := flood_credits + 1;
  flood_credit_pulses := flood_credit_pulses - 1;
end;

-- replication partition

rule "flood arrives at replication"
  to_repl.valid
==>
  assert repl_open "a flood request reaches the gated replication partition";
  assert flood_count < FLOOD_QUEUE "flood queue overflows";
  flood_queue[flood_count] := to_repl;
  flood_count := flood_count + 1;
  undefine to_repl;
  to_repl.valid := false;
end;

rule "replica credit arrives"
  replica_credit_pulses > 0
==>
  assert repl_open "a replica credit reaches the gated replication partition";
  assert replica_credits < REPLICA_BUFFER "more replica credits than buffer entries";
  replica_credits := replica_credits + 1;
  replica_credit_pulses := replica_credit_pulses - 1;
end;

procedure send_replica(s: session_t; last: boolean; drop: boolean);
begin
  replica_credits := replica_credits - 1;
  from_repl.valid := true;
  from_repl.tag := walk_tag;
  from_repl.session := s;
  from_repl.last := last;
  from_repl.drop := drop;
end;

procedure end_walk();
begin
  walk_busy := false;
  undefine walk_tag;
  undefine walk_source;
  undefine walk_slot;
  held_valid := false;
  undefine held;
end;

rule "walk starts"
  repl_open & !walk_busy & flood_count > 0
==>
  assert flood_credit_pulses < FLOOD_QUEUE "flood credits exceed the queue";
  flood_credit_pulses := flood_credit_pulses + 1;
  walk_busy := true;
  walk_tag := flood_queue[0].tag;
  walk_source := flood_queue[0].source;
  if head_valid then
    walk_slot := 0;
  else
    walk_slot := node_slots;
  end;
  held_valid := false;
  undefine held;
  for i: 0..FLOOD_QUEUE-1 do
    if i < FLOOD_QUEUE - 1 then
      flood_queue[i] := flood_queue[i + 1];
    end;
  end;
  undefine flood_queue[FLOOD_QUEUE - 1];
  flood_queue[FLOOD_QUEUE - 1].valid := false;
  flood_count := flood_count - 1;
end;

rule "walk skips a member"
  repl_open & walk_busy & walk_slot < node_slots & !eligible(walk_slot)
==>
  walk_slot := walk_slot + 1;
end;

rule "walk takes a member"
  repl_open & walk_busy & walk_slot < node_slots & eligible(walk_slot)
  & (!held_valid | (replica_credits > 0 & !from_repl.valid))
==>
  if held_valid then
    send_replica(held, false, false);
  end;
  held_valid := true;
  held := member[walk_slot].session;
  walk_slot := walk_slot + 1;
end;

rule "walk ends with the held copy"
  repl_open & walk_busy & walk_slot = node_slots & held_valid
  & replica_credits > 0 & !from_repl.valid
==>
  send_replica(held, true, false);
  end_walk();
end;

rule "walk ends without a copy"
  repl_open & walk_busy & walk_slot = node_slots & !held_valid
  & replica_credits > 0 & !from_repl.valid
==>
  send_replica(walk_source, true, true);
  end_walk();
end;

-- replication and core gates

rule "replication gate closes"
  repl_open & flood_count = 0 & !walk_busy & !to_repl.valid & !from_repl.valid
  & flood_credit_pulses = 0 & replica_count = 0 & replica_credit_pulses = 0
==>
  repl_open := false;
end;

rule "core gate closes"
  core_open & !classify_busy & !table_busy
  & (forall t: tag_t do entry[t].state = FREE end)
  & (forall b: bank_t do
       !to_bank[b].valid & !from_bank[b].valid & bank_credits[b] = BANK_QUEUE
     end)
  & flood_credits = FLOOD_QUEUE & !walk_busy & !from_repl.valid
  & replica_count = 0 & replica_credit_pulses = 0
==>
  core_open := false;
end;

-- once headers and table requests stop, the block must drain and every gate
-- must close, so a state with no way forward is reported as a deadlock
rule "inputs stop"
  !inputs_stopped
==>
  inputs_stopped := true;
end;

rule "inputs resume"
  inputs_stopped & !core_open & !repl_open & (forall b: bank_t do !bank_open[b] end)
==>
  inputs_stopped := false;
end;

-- start states: one network instance, three member lists

procedure reset_block();
begin
  inputs_stopped := false;
  core_open := false;
  for t: tag_t do
    clear_entry(entry[t]);
  end;
  for s: source_t do
    youngest_valid[s] := false;
    undefine youngest[s];
    order_count[s] := 0;
    undefine order[s];
  end;
  classify_busy := false;
  undefine classify_tag;
  lookup_due := false;
  learn_due := false;
  table_busy := false;
  for b: bank_t do
    bank_credits[b] := BANK_QUEUE;
    undefine to_bank[b];
    to_bank[b].valid := false;
    undefine from_bank[b];
    from_bank[b].valid := false;
    bank_credit_pulses[b] := 0;
    bank_open[b] := false;
    bank_count[b] := 0;
    for i: 0..BANK_QUEUE-1 do
      undefine bank_queue[b][i];
      bank_queue[b][i].valid := false;
    end;
  end;
  flood_credits := FLOOD_QUEUE;
  replica_count := 0;
  for i: 0..REPLICA_BUFFER-1 do
    undefine replica_buffer[i];
    replica_buffer[i].valid := false;
  end;
  undefine to_repl;
  to_repl.valid := false;
  flood_credit_pulses := 0;
  undefine from_repl;
  from_repl.valid := false;
  replica_credit_pulses := 0;
  repl_open := false;
  flood_count := 0;
  for i: 0..FLOOD_QUEUE-1 do
    undefine flood_queue[i];
    flood_queue[i].valid := false;
  end;
  walk_busy := false;
  undefine walk_tag;
  undefine walk_source;
  undefine walk_slot;
  held_valid := false;
  undefine held;
  replica_credits := REPLICA_BUFFER;
  for i: 0..LIST_SLOTS-1 do
    undefine member[i];
    member[i].valid := false;
  end;
end;

procedure add_member(i: 0..LIST_SLOTS-1; s: session_t);
begin
  member[i].valid := true;
  member[i].session := s;
end;

-- two nodes: sessions 1 and 2, then 0 and an empty slot, so a walk from
-- session 0 ends on its own source
startstate "three members"
  reset_block();
  head_valid := true;
  node_slots := 4;
  add_member(0, 1);
  add_member(1, 2);
  add_member(2, 0);
end;

startstate "one member"
  reset_block();
  head_valid := true;
  node_slots := 2;
  add_member(0, 0);
end;

startstate "invalid head"
  reset_block();
  head_valid := false;
  node_slots := 0;
end;

-- credits are conserved

invariant "bank credits are conserved"
  forall b: bank_t do
    bank_credits[b] + (to_bank[b].valid ? 1 : 0) + bank_count[b] + bank_credit_pulses[b]
    = BANK_QUEUE
  end;

invariant "flood credits are conserved"
  flood_credits + (to_repl.valid ? 1 : 0) + flood_count + flood_credit_pulses
  = FLOOD_QUEUE;

invariant "replica credits are conserved"
  replica_credits + (from_repl.valid ? 1 : 0) + replica_count + replica_credit_pulses
  = REPLICA_BUFFER;
