-- Messages between two slices, the target sequencer and two targets, each
-- target on its own ordered fabric channel. Slice internals are atomic steps
-- here, and the pipeline model covers their timing. Each slice takes two
-- stores on stream 0 and two barriers on stream 0 or 1, and both streams
-- share one stream-table entry.
--
-- RESEND selects the revision. At 0 (base) a RETRY counts as OK and each run
-- returns at most one response that is not OK. At 1 (late) a commit RETRY
-- means the target did not commit, the slices keep their cells and the
-- sequencer sends the commit again. That run answers every flush OK, since
-- flushes behave as in the base run, and returns up to two commit responses
-- that are not OK, so a RETRY can be followed by a second RETRY or an ERROR.
--
-- A channel hands requests to its target in grant order, so a granted request
-- is taken by its target in the grant step. Fabric credits only delay grants,
-- and the free order of grants covers that. A marker joins the sequencer in
-- the step that brings it to the head of its centre queue, and the slice's
-- acknowledgment register is folded into the response step. Left out: stream
-- entries of their own and a third store per slice, so the cases that need
-- them (rows of two streams on one target, a held store's target in the next
-- mask, a row reused in its stream) are the pipeline model's; more than two
-- slices or targets, two targets on one channel, centre queues deeper than
-- two.

const
  STORES: 2;       -- per slice
  BARRIERS: 2;     -- per slice
  STREAMS: 2;
  ENTRIES: 1;
  ROWS: 2;
  CQ_DEPTH: 2;
  RESEND: 0;       -- make model runs 0 and 1
  FAULTS: 1 + RESEND;

type
  slice_t: scalarset(2);
  target_t: scalarset(2);   -- target t uses channel t and centre queue parity t
  stream_t: 0..STREAMS-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  store_t: 0..STORES-1;
  epoch_t: 0..BARRIERS;
  kind_t: enum { FLUSH, COMMIT };
  req_t: enum { STORE, FLUSH_MARK, COMMIT_MARK };
  status_t: enum { STATUS_OK, STATUS_ERROR, STATUS_RETRY };
  where_t: enum { HELD, QUEUED, DELIVERED };

  store_r: record
    stream: stream_t;
    target: target_t;
    epoch: epoch_t;          -- barriers of its own stream ahead of it
    at: where_t;
    flushed: boolean;
    committed: boolean;
  end;

  row_r: record
    valid: boolean;
    entry: entry_t;
    older_open: boolean;
    next: row_t;             -- younger row of the same entry
    flush_pending: array [target_t] of boolean;
    flush_issued: array [target_t] of boolean;
    commit_pending: array [target_t] of boolean;
    commit_issued: array [target_t] of boolean;
    failed: boolean;
    list: array [store_t] of store_t;
    length: 0..STORES;
  end;

  stream_entry_r: record
    mask: array [target_t] of boolean;
    newest: row_t;
  end;

  cq_entry_r: record
    kind: req_t;
    store: store_t;
  end;

  cq_r: record
    slot: array [0..CQ_DEPTH-1] of cq_entry_r;
    count: 0..CQ_DEPTH;
  end;

  slice_r: record
    stores: 0..STORES;
    barriers: 0..BARRIERS;
    epoch: array [stream_t] of epoch_t;
    store: array [store_t] of store_r;
    table: array [entry_t] of stream_entry_r;
    row: array [row_t] of row_r;
    cq: array [target_t] of cq_r;
    outstanding: array [kind_t] of array [target_t] of boolean;
  end;

var
  slice: array [slice_t] of slice_r;
  waiting: array [kind_t] of array [target_t] of array [slice_t] of boolean;
  in_flight: array [kind_t] of array [target_t] of array [slice_t] of boolean;
  response: array [kind_t] of array [target_t] of status_t;
  faults: 0..FAULTS;       -- ERROR or RETRY responses so far

-- HELPERS

function entry_of(x: stream_t): entry_t;
begin
  return x % ENTRIES;
end;

function mark_of(k: kind_t): req_t;
begin
  if k = FLUSH then return FLUSH_MARK; else return COMMIT_MARK; endif;
end;

function kind_of(m: req_t): kind_t;
begin
  assert m != STORE "store is no marker";
  if m = FLUSH_MARK then return FLUSH; else return COMMIT; endif;
end;

function any_waiting(k: kind_t; t: target_t): boolean;
begin
  return exists s: slice_t do waiting[k][t][s] endexists;
end;

function any_in_flight(k: kind_t; t: target_t): boolean;
begin
  return exists s: slice_t do in_flight[k][t][s] endexists;
end;

-- A RETRY counts as done except on a commit that is sent again.
function carried_out(k: kind_t; st: status_t): boolean;
begin
  return st = STATUS_OK | (st = STATUS_RETRY & !(RESEND = 1 & k = COMMIT));
end;

function mask_empty(s: slice_t; e: entry_t): boolean;
begin
  return forall t: target_t do !slice[s].table[e].mask[t] endforall;
end;

procedure cq_push(var q: cq_r; k: req_t; i: store_t);
begin
  assert q.count < CQ_DEPTH "centre queue overflow";
  q.slot[q.count].kind := k;
  if k = STORE then q.slot[q.count].store := i; endif;
  q.count := q.count + 1;
end;

procedure cq_pop(var q: cq_r);
begin
  for j: 0..CQ_DEPTH-1 do
    if j + 1 < q.count then q.slot[j] := q.slot[j+1]; else undefine q.slot[j]; endif;
  endfor;
  q.count := q.count - 1;
end;

-- Markers at the head of a queue move into the sequencer's waiting set.
procedure cq_settle(s: slice_t; t: target_t);
var k: kind_t;
begin
  while slice[s].cq[t].count > 0 & slice[s].cq[t].slot[0].kind != STORE do
    k := kind_of(slice[s].cq[t].slot[0].kind);
    assert !waiting[k][t][s] & !in_flight[k][t][s] "slice owns the marker twice";
    waiting[k][t][s] := true;
    cq_pop(slice[s].cq[t]);
  end;
end;

-- A row is stuck for good when a failed row sits in its own entry, because
-- older rows hold every younger one of the entry.
function entry_failed(s: slice_t; e: entry_t): boolean;
begin
  return exists r: row_t do
    slice[s].row[r].valid & slice[s].row[r].entry = e & slice[s].row[r].failed
  endexists;
end;

function free_row(s: slice_t): boolean;
begin
  return exists r: row_t do !slice[s].row[r].valid endexists;
end;

-- INTAKE

-- Stores use stream 0 and barriers either stream. A barrier of stream 1 then
-- orders stream 0 through the shared entry, while stream 0's own barrier may
-- find an empty mask.
ruleset s: slice_t; t: target_t do
  rule "store"
    slice[s].stores < STORES &
    (!isundefined(slice[s].table[entry_of(0)].newest) | slice[s].cq[t].count < CQ_DEPTH)
  ==>
  var i: store_t;
      e: entry_t;
      r: row_t;
      x: stream_t;
  begin
    x := 0;
    i := slice[s].stores;
    e := entry_of(x);
    slice[s].stores := slice[s].stores + 1;
    slice[s].store[i].stream := x;
    slice[s].store[i].target := t;
    slice[s].store[i].epoch := slice[s].epoch[x];
    slice[s].store[i].flushed := false;
    slice[s].store[i].committed := false;
    if isundefined(slice[s].table[e].newest) then
      slice[s].store[i].at := QUEUED;
      cq_push(slice[s].cq[t], STORE, i);
    else
      r := slice[s].table[e].newest;
      slice[s].store[i].at := HELD;
      slice[s].row[r].list[slice[s].row[r].length] := i;
      slice[s].row[r].length := slice[s].row[r].length + 1;
    endif;
    slice[s].table[e].mask[t] := true;
  end;
end;

ruleset s: slice_t; x: stream_t do
  rule "barrier"
    slice[s].barriers < BARRIERS &
    (mask_empty(s, entry_of(x)) | free_row(s))
  ==>
  var e: entry_t;
      n: row_t;
      found: boolean;
  begin
    e := entry_of(x);
    slice[s].barriers := slice[s].barriers + 1;
    slice[s].epoch[x] := slice[s].epoch[x] + 1;
    if !mask_empty(s, e) then
      found := false;
      for r: row_t do
        if !found & !slice[s].row[r].valid then
          n := r;
          found := true;
        endif;
      endfor;
      slice[s].row[n].valid := true;
      slice[s].row[n].entry := e;
      slice[s].row[n].failed := false;
      slice[s].row[n].length := 0;
      for t: target_t do
        slice[s].row[n].flush_pending[t] := slice[s].table[e].mask[t];
        slice[s].row[n].commit_pending[t] := slice[s].table[e].mask[t];
        slice[s].row[n].flush_issued[t] := false;
        slice[s].row[n].commit_issued[t] := false;
        slice[s].table[e].mask[t] := false;
      endfor;
      if isundefined(slice[s].table[e].newest) then
        slice[s].row[n].older_open := false;
      else
        slice[s].row[n].older_open := true;
        slice[s].row[slice[s].table[e].newest].next := n;
      endif;
      slice[s].table[e].newest := n;
    endif;
  end;
end;

-- ISSUE

function may_issue(s: slice_t; r: row_t; k: kind_t; t: target_t): boolean;
begin
  if !slice[s].row[r].valid | slice[s].row[r].older_open | slice[s].row[r].failed then return false; endif;
  if k = FLUSH then
    return slice[s].row[r].flush_pending[t] & !slice[s].row[r].flush_issued[t];
  else
    return slice[s].row[r].commit_pending[t] & !slice[s].row[r].commit_issued[t] &
           !slice[s].row[r].flush_pending[t];
  endif;
end;

function column_issued(s: slice_t; k: kind_t; t: target_t): boolean;
begin
  if k = FLUSH then
    return exists r: row_t do slice[s].row[r].valid & slice[s].row[r].flush_issued[t] endexists;
  else
    return exists r: row_t do slice[s].row[r].valid & slice[s].row[r].commit_issued[t] endexists;
  endif;
end;

ruleset s: slice_t; k: kind_t; t: target_t do
  rule "issue"
    !column_issued(s, k, t) &
    (exists r: row_t do may_issue(s, r, k, t) endexists) &
    slice[s].cq[t].count < CQ_DEPTH
  ==>
  begin
    assert !slice[s].outstanding[k][t] "second marker in flight";
    for r: row_t do
      if may_issue(s, r, k, t) then
        if k = FLUSH then
          slice[s].row[r].flush_issued[t] := true;
        else
          slice[s].row[r].commit_issued[t] := true;
        endif;
      endif;
    endfor;
    slice[s].outstanding[k][t] := true;
    cq_push(slice[s].cq[t], mark_of(k), 0);
    cq_settle(s, t);
  end;
end;

-- CENTRE QUEUES

function stream_order_met(s: slice_t; i: store_t): boolean;
begin
  return forall j: store_t do
    j >= slice[s].stores |
    slice[s].store[j].stream != slice[s].store[i].stream |
    slice[s].store[j].epoch >= slice[s].store[i].epoch |
    slice[s].store[j].committed
  endforall;
end;

ruleset s: slice_t; t: target_t do
  rule "grant store"
    slice[s].cq[t].count > 0 & slice[s].cq[t].slot[0].kind = STORE
  ==>
  var i: store_t;
  begin
    i := slice[s].cq[t].slot[0].store;
    assert slice[s].store[i].at = QUEUED "store delivered twice";
    assert stream_order_met(s, i) "store passed an unfinished barrier";
    slice[s].store[i].at := DELIVERED;
    cq_pop(slice[s].cq[t]);
    cq_settle(s, t);
  end;
end;

-- SEQUENCER AND TARGETS

-- The merged set is taken in the step in which the request wins its channel.
-- A slice that waits on a re-sent commit goes with it like any other.
ruleset k: kind_t; t: target_t; st: status_t do
  rule "merge and send"
    any_waiting(k, t) & !any_in_flight(k, t) &
    (st = STATUS_OK | (faults < FAULTS & (RESEND = 0 | k = COMMIT)))
  ==>
  begin
    assert isundefined(response[k][t]) "second request of one kind in flight";
    for s: slice_t do
      if waiting[k][t][s] then
        assert slice[s].outstanding[k][t] & column_issued(s, k, t) "request for a slice with no issued cell";
      endif;
      in_flight[k][t][s] := waiting[k][t][s];
      waiting[k][t][s] := false;
    endfor;
    if st != STATUS_OK then faults := faults + 1; endif;

    if carried_out(k, st) then
      for s: slice_t do
        for i: store_t do
          if i < slice[s].stores then
            if slice[s].store[i].at = DELIVERED & slice[s].store[i].target = t then
              if k = FLUSH then
                slice[s].store[i].flushed := true;
              elsif slice[s].store[i].flushed then
                slice[s].store[i].committed := true;
              endif;
            endif;
          endif;
        endfor;
      endfor;
    endif;
    response[k][t] := st;
  end;
end;

-- SLICE ACKNOWLEDGMENT

-- The slice's acknowledgment registers are folded into the response step: the
-- slice cannot issue on that column before it sees the acknowledgment, so a
-- later arrival adds no order of events that matters.
procedure take_ack(s: slice_t; k: kind_t; t: target_t; st: status_t);
begin
  assert slice[s].outstanding[k][t] "acknowledgment without a marker";
  assert column_issued(s, k, t) "acknowledgment finds no issued cell";
  for r: row_t do
    if slice[s].row[r].valid then
      if k = FLUSH & slice[s].row[r].flush_issued[t] then
        slice[s].row[r].flush_pending[t] := false;
        slice[s].row[r].flush_issued[t] := false;
        if st = STATUS_ERROR then slice[s].row[r].failed := true; endif;
      endif;
      if k = COMMIT & slice[s].row[r].commit_issued[t] then
        slice[s].row[r].commit_pending[t] := false;
        slice[s].row[r].commit_issued[t] := false;
        if st = STATUS_ERROR then slice[s].row[r].failed := true; endif;
      endif;
    endif;
  endfor;
  slice[s].outstanding[k][t] := false;
end;

-- A commit RETRY leaves the slice's cells issued and pending, and the slice
-- keeps its marker. The sequencer puts the slice back into the waiting set,
-- so the next request of that commit carries it with any slice that joined
-- meanwhile.
procedure take_retry(s: slice_t; t: target_t);
begin
  assert slice[s].outstanding[COMMIT][t] "retry without a marker";
  assert column_issued(s, COMMIT, t) "retry finds no issued cell";
  assert !waiting[COMMIT][t][s] "retried slice already waiting";
  waiting[COMMIT][t][s] := true;
end;

-- RESPONSE

ruleset k: kind_t; t: target_t do
  rule "response"
    !isundefined(response[k][t])
  ==>
  begin
    assert any_in_flight(k, t) "unexpected response";
    for s: slice_t do
      if in_flight[k][t][s] then
        if RESEND = 1 & k = COMMIT & response[k][t] = STATUS_RETRY then
          take_retry(s, t);
        else
          take_ack(s, k, t, response[k][t]);
        endif;
        in_flight[k][t][s] := false;
      endif;
    endfor;
    undefine response[k][t];
  end;
end;

-- COMPLETION AND WALK

-- Completion is stable once reached, so it is evaluated where it is used.
function complete(s: slice_t; r: row_t): boolean;
begin
  return slice[s].row[r].valid & !slice[s].row[r].failed & !slice[s].row[r].older_open &
         forall t: target_t do
           !slice[s].row[r].flush_pending[t] & !slice[s].row[r].commit_pending[t]
         endforall;
end;

ruleset s: slice_t; r: row_t do
  rule "walk"
    complete(s, r) & slice[s].row[r].length > 0 &
    slice[s].cq[slice[s].store[slice[s].row[r].list[0]].target].count < CQ_DEPTH
  ==>
  var i: store_t;
  begin
    assert !slice[s].row[r].failed "failed barrier releases";
    i := slice[s].row[r].list[0];
    assert slice[s].store[i].at = HELD "released store was not held";
    slice[s].store[i].at := QUEUED;
    cq_push(slice[s].cq[slice[s].store[i].target], STORE, i);
    for j: store_t do
      if j + 1 < slice[s].row[r].length then
        slice[s].row[r].list[j] := slice[s].row[r].list[j+1];
      else
        undefine slice[s].row[r].list[j];
      endif;
    endfor;
    slice[s].row[r].length := slice[s].row[r].length - 1;
  end;

  rule "close"
    complete(s, r) & slice[s].row[r].length = 0
  ==>
  var e: entry_t;
  begin
    e := slice[s].row[r].entry;
    if !isundefined(slice[s].row[r].next) then
      slice[s].row[slice[s].row[r].next].older_open := false;
    endif;
    if !isundefined(slice[s].table[e].newest) then
      if slice[s].table[e].newest = r then
        undefine slice[s].table[e].newest;
      endif;
    endif;
    undefine slice[s].row[r];
    slice[s].row[r].valid := false;
  end;
end;

-- START

startstate
begin
  undefine slice;
  undefine waiting;
  undefine in_flight;
  undefine response;
  for s: slice_t do
    slice[s].stores := 0;
    slice[s].barriers := 0;
    for x: stream_t do slice[s].epoch[x] := 0; endfor;
    for e: entry_t do
      for t: target_t do slice[s].table[e].mask[t] := false; endfor;
    endfor;
    for r: row_t do slice[s].row[r].valid := false; endfor;
    for t: target_t do
      slice[s].cq[t].count := 0;
      for k: kind_t do slice[s].outstanding[k][t] := false; endfor;
    endfor;
  endfor;
  for k: kind_t do
    for t: target_t do
      for s: slice_t do
        waiting[k][t][s] := false;
        in_flight[k][t][s] := false;
      endfor;
    endfor;
  endfor;
  faults := 0;
end;

-- PROPERTIES

-- Every barrier whose entry has no failed row completes and drains, every
-- descriptor is taken, and every store that no failure holds is delivered.
function drained(): boolean;
begin
  return
    forall s: slice_t do
      slice[s].stores = STORES & slice[s].barriers = BARRIERS &
      (forall t: target_t do slice[s].cq[t].count = 0 endforall) &
      (forall r: row_t do
         !slice[s].row[r].valid | entry_failed(s, slice[s].row[r].entry)
       endforall) &
      (forall i: store_t do
         slice[s].store[i].at = DELIVERED |
         (slice[s].store[i].at = HELD & entry_failed(s, entry_of(slice[s].store[i].stream)))
       endforall)
    endforall &
    (forall k: kind_t do forall t: target_t do
       isundefined(response[k][t]) & !any_waiting(k, t)
     endforall endforall);
end;

-- Every step moves a descriptor, store, marker or response forward, so the
-- state graph has no cycle. A state with no step left must then be drained,
-- which the checker's deadlock search proves with this rule as the only way
-- out of a drained state.
rule "drained"
  drained()
==>
begin
end;
