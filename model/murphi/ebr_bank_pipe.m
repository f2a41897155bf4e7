-- scaled down from 256 sets of four ways: two sets of two ways, keys 0 and 2
-- in set 0 and key 1 in set 1, one session, ages 0 and 1, and three buffer
-- entries.  an aging step or a table write reserves one entry per way, which
-- stands for the four of the real bank.
--
-- left out: station moves (one session, and a move is the same write as a
-- refresh), static entries, double-bit errors, table reads, the reset sweep,
-- the responses and the request queue.  requests arrive in any order and at
-- any distance, which covers every state of the queue.  the drain always
-- takes the first unwritten entry in (set, way) order.

const
  SETS: 2;
  WAYS: 2;
  KEYS: 3;
  AGE_MAX: 1;
  PENDING_DEPTH: 3;
  LEARN_RESERVE: 1;
  FULL_RESERVE: WAYS;
  RETAIN: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  age_t: 0..AGE_MAX;
  count_t: 0..PENDING_DEPTH+3*WAYS+1;

  entry_t: record
    valid: boolean;
    key: key_t;
    age: age_t;
  end;

  kind_t: enum { LOOKUP, LEARN, AGING, TABLE_WRITE };

  op_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    key: key_t;
    way: way_t;
    corrected: boolean;
    corrected_way: way_t;
    reserve: 0..WAYS;
    -- set when the drain rewrites the word after the read, standing in for
    -- a copy of the read data, which would be stale from then on
    rewritten: array[way_t] of boolean;
    match: array[way_t] of boolean;
  end;

  pending_t: record
    valid: boolean;
    written: boolean;
    retain: 0..RETAIN;
    data: entry_t;
  end;

var
  sram: array[set_t] of array[way_t] of entry_t;
  pending: array[set_t] of array[way_t] of pending_t;
  read_stage: op_t;
  check_stage: op_t;
  decide_stage: op_t;
  aging_wait: boolean;
  aging_set: set_t;
  stopped: boolean;

-- buffer accounting

function key_set(k: key_t): set_t;
begin
  return k % SETS;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_pending(var p: pending_t);
begin
  undefine p;
  p.valid := false;
end;

function occupied(): count_t;
var n: count_t;
begin
  n := 0;
  for s: set_t do
    for w: way_t do
      if pending[s][w].valid then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reserved(): count_t;
var n: count_t;
begin
  n := 0;
  if read_stage.valid then
    n := n + read_stage.reserve;
  end;
  if check_stage.valid then
    n := n + check_stage.reserve;
  end;
  if decide_stage.valid then
    n := n + decide_stage.reserve;
  end;
  return n;
end;

-- a scrub wanted in the decision stage has no reservation, so the read
-- issued in the same cycle counts it as taken
function free_at_issue(): count_t;
var used: count_t;
begin
  used := occupied() + reserved();
  if decide_stage.valid & decide_stage.corrected then
    used := used + 1;
  end;
  if used >= PENDING_DEPTH then
    return 0;
  end;
  return PENDING_DEPTH - used;
end;

function unwritten_exists(): boolean;
begin
  for s: set_t do
    for w: way_t do
      if pending[s][w].valid & !pending[s][w].written then
        return true;
      end;
    end;
  end;
  return false;
end;

function newest(s: set_t; w: way_t): entry_t;
begin
  if pending[s][w].valid then
    return pending[s][w].data;
  end;
  return sram[s][w];
end;

function bank_idle(): boolean;
begin
  return !read_stage.valid & !check_stage.valid & !decide_stage.valid
         & occupied() = 0 & !aging_wait;
end;

-- issue rules

function drain_first(): boolean;
begin
  return free_at_issue() < FULL_RESERVE & unwritten_exists();
end;

function held(s: set_t): boolean;
begin
  return read_stage.valid & read_stage.set = s;
end;

function issue_blocked(s: set_t): boolean;
begin
  return drain_first() | held(s);
end;

function aging_issues(): boolean;
begin
  return aging_wait & !issue_blocked(aging_set) & free_at_issue() >= FULL_RESERVE;
end;

-- decision stage

procedure decide(var next_pending: array[set_t] of array[way_t] of pending_t);
var
  view: array[way_t] of entry_t;
  result: array[way_t] of entry_t;
  write: array[way_t] of boolean;
  s: set_t;
  hit: boolean;
  victim_found: boolean;
  victim: way_t;
  added: count_t;
  free_now: -16..16;
begin
  s := decide_stage.set;

  -- merge
  for w: way_t do
    if decide_stage.match[w] then
      assert pending[s][w].valid "entry matched in the SEC-DED stage is gone at the decision";
    else
      assert !pending[s][w].valid & !decide_stage.rewritten[w]
        "decision does not see the newest copy of a way";
    end;
    view[w] := newest(s, w);
    result[w] := view[w];
    write[w] := false;
  end;

  hit := false;
  if decide_stage.kind = LOOKUP | decide_stage.kind = LEARN then
    for w: way_t do
      if view[w].valid then
        if view[w].key = decide_stage.key then
          hit := true;
          if decide_stage.kind = LEARN & view[w].age != 0 then
            result[w].age := 0;
            write[w] := true;
          end;
        end;
      end;
    end;
  end;

  switch decide_stage.kind
  case LEARN:
    if !hit then
      victim_found := false;
      undefine victim;
      for w: way_t do
        if !victim_found & !view[w].valid then
          victim_found := true;
          victim := w;
        end;
      end;
      if !victim_found then
        victim := 0;
        for w: way_t do
          if view[w].age > view[victim].age then
            victim := w;
          end;
        end;
      end;
      result[victim].valid := true;
      result[victim].key := decide_stage.key;
      result[victim].age := 0;
      write[victim] := true;
    end;

  case AGING:
    for w: way_t do
      if view[w].valid then
        if view[w].age = AGE_MAX then
          clear_entry(result[w]);
        else
          result[w].age := view[w].age + 1;
        end;
        write[w] := true;
      end;
    end;

  case TABLE_WRITE:
    -- a valid entry written by software removes other copies of its key
    result[decide_stage.way].valid := true;
    result[decide_stage.way].key := decide_stage.key;
    result[decide_stage.way].age := 0;
    write[decide_stage.way] := true;
    for w: way_t do
      if w != decide_stage.way & view[w].valid then
        if view[w].key = decide_stage.key then
          clear_entry(result[w]);
          write[w] := true;
        end;
      end;
    end;

  else
  end;

  -- buffer writes, a scrub only into space nobody reserved
  added := 0;
  for w: way_t do
    if write[w] & !pending[s][w].valid then
      added := added + 1;
    end;
  end;

  if decide_stage.corrected & !write[decide_stage.corrected_way] then
    free_now := PENDING_DEPTH - occupied() - added;
    if read_stage.valid then
      free_now := free_now - read_stage.reserve;
    end;
    if check_stage.valid then
      free_now := free_now - check_stage.reserve;
    end;
    if pending[s][decide_stage.corrected_way].valid | free_now >= 1 then
      write[decide_stage.corrected_way] := true;
    end;
  end;

  for w: way_t do
    if write[w] then
      next_pending[s][w].valid := true;
      next_pending[s][w].written := false;
      undefine next_pending[s][w].retain;
      next_pending[s][w].data := result[w];
    end;
  end;
end;

-- one clock edge: issue (cycle 6 of a header), SRAM data (7), SEC-DED and
-- pending match (8), decision (9)

procedure clock(request: op_t);
var
  next_pending: array[set_t] of array[way_t] of pending_t;
  issue: op_t;
  drained: boolean;
  free: count_t;
begin
  free := free_at_issue();

  -- retire written entries
  next_pending := pending;
  for s: set_t do
    for w: way_t do
      if pending[s][w].valid & pending[s][w].written then
        if pending[s][w].retain <= 1 then
          clear_pending(next_pending[s][w]);
        else
          next_pending[s][w].retain := pending[s][w].retain - 1;
        end;
      end;
    end;
  end;

  -- issue, a learn without a free entry is dropped
  clear_op(issue);
  if request.valid then
    if request.kind != LEARN | free >= LEARN_RESERVE then
      issue := request;
    end;
  elsif aging_issues() then
    issue.valid := true;
    issue.kind := AGING;
    issue.set := aging_set;
    issue.corrected := false;
    aging_wait := false;
    undefine aging_set;
  end;

  -- drain in a cycle without a read
  drained := false;
  if !issue.valid then
    for s: set_t do
      for w: way_t do
        if !drained & pending[s][w].valid & !pending[s][w].written then
          drained := true;
          sram[s][w] := pending[s][w].data;
          if read_stage.valid & read_stage.set = s then
            read_stage.rewritten[w] := true;
          end;
          if check_stage.valid & check_stage.set = s then
            check_stage.rewritten[w] := true;
          end;
          if RETAIN = 0 then
            clear_pending(next_pending[s][w]);
          else
            next_pending[s][w].written := true;
            next_pending[s][w].retain := RETAIN;
          end;
        end;
      end;
    end;
  end;

  -- decision writes win over retirement and drain of the same entry
  if decide_stage.valid then
    decide(next_pending);
  end;

  -- pipeline advances
  decide_stage := check_stage;
  if decide_stage.valid then
    for w: way_t do
      decide_stage.match[w] := pending[decide_stage.set][w].valid;
    end;
  end;
  check_stage := read_stage;

  if issue.valid then
    switch issue.kind
    case LEARN:
      issue.reserve := LEARN_RESERVE;
    case AGING, TABLE_WRITE:
      issue.reserve := FULL_RESERVE;
    else
      issue.reserve := 0;
    end;
    for w: way_t do
      issue.rewritten[w] := false;
    end;
  end;
  read_stage := issue;

  pending := next_pending;
  assert occupied() <= PENDING_DEPTH "pending-write buffer overflows";
end;

-- requests

function request(kind: kind_t; s: set_t; k: key_t; w: way_t; corrected: 0..WAYS): op_t;
var o: op_t;
begin
  clear_op(o);
  o.valid := true;
  o.kind := kind;
  o.set := s;
  o.key := k;
  if kind = TABLE_WRITE then
    o.way := w;
  end;
  o.corrected := corrected < WAYS;
  if corrected < WAYS then
    o.corrected_way := corrected;
  end;
  return o;
end;

rule "no request"
  true
==>
var o: op_t;
begin
  clear_op(o);
  clock(o);
end;

-- a lookup with c below WAYS reads a corrected single-bit error in way c
ruleset k: key_t; c: 0..WAYS do
  rule "lookup"
    !stopped & !issue_blocked(key_set(k))
  ==>
    clock(request(LOOKUP, key_set(k), k, 0, c));
  end;
end;

ruleset k: key_t do
  rule "learn"
    !stopped & !issue_blocked(key_set(k))
  ==>
    clock(request(LEARN, key_set(k), k, 0, WAYS));
  end;
end;

-- software writes key k into way w of its set
ruleset k: key_t; w: way_t do
  rule "table write"
    !stopped & !issue_blocked(key_set(k)) & free_at_issue() >= FULL_RESERVE
  ==>
    clock(request(TABLE_WRITE, key_set(k), k, w, WAYS));
  end;
end;

ruleset s: set_t do
  rule "aging tick"
    !stopped & !aging_wait
  ==>
    aging_wait := true;
    aging_set := s;
  end;
end;

-- once requests stop the bank must go idle.  a bank that cannot is left
-- with idle cycles that change nothing, which is reported as a deadlock.
rule "requests stop"
  !stopped
==>
  stopped := true;
end;

rule "requests resume"
  stopped & bank_idle()
==>
  stopped := false;
end;

startstate "empty bank"
  for s: set_t do
    for w: way_t do
      clear_entry(sram[s][w]);
      clear_pending(pending[s][w]);
    end;
  end;
  clear_op(read_stage);
  clear_op(check_stage);
  clear_op(decide_stage);
  aging_wait := false;
  undefine aging_set;
  stopped := false;
end;

-- checks

function duplicate_key(s: set_t): boolean;
var first: entry_t; second: entry_t;
begin
  for a: way_t do
    for b: way_t do
      first := newest(s, a);
      second := newest(s, b);
      if a < b & first.valid & second.valid then
        if first.key = second.key then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "one key never sits in two ways"
  forall s: set_t do
    !duplicate_key(s)
  end;

invariant "buffer entries and reservations fit the buffer"
  occupied() + reserved() <= PENDING_DEPTH;

invariant "a written entry holds what the SRAM holds"
  forall s: set_t do
    forall w: way_t do
      pending[s][w].valid & pending[s][w].written -> pending[s][w].data = sram[s][w]
    end
  end;
