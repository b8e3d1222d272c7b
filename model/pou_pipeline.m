-- One slice, cycle by cycle, with its stream table, barrier table, pending
-- matrices with issued bits, append queue, SRAM port and release walker. The
-- centre queue, fabric channel and target of each parity are one ordered
-- queue with two credits, and the top returns each acknowledgment after a
-- free delay. Each run takes at most three stores and three barriers on
-- streams 0 and 1 (stream-table entries 0 and 1), with two rows, two
-- targets, two SRAM entries and a two-entry append queue, and returns at
-- most one response that is not OK. The SRAM's free list and links are
-- reduced to one list of store numbers per row, in arrival order.
--
-- Left out: the descriptor skid buffer and registered ready (a descriptor
-- enters the intake register whenever the intake takes the one before),
-- stream aliasing (the message model has it), other slices, and the rates.

const
  STORES: 3;
  BARRIERS: 3;
  STREAMS: 2;
  ENTRIES: 2;
  ROWS: 2;
  TARGETS: 2;
  SRAM_ENTRIES: 2;
  APPEND_DEPTH: 2;
  CREDITS: 2;

type
  stream_t: 0..STREAMS-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  target_t: 0..TARGETS-1;
  store_t: 0..STORES-1;
  epoch_t: 0..BARRIERS;
  kind_t: enum { FLUSH, COMMIT };
  req_t: enum { STORE, FLUSH_MARK, COMMIT_MARK };
  op_t: enum { OP_STORE, OP_BARRIER };
  status_t: enum { STATUS_OK, STATUS_ERROR, STATUS_RETRY };
  where_t: enum { HELD, QUEUED, DELIVERED };

  store_r: record
    stream: stream_t;
    target: target_t;
    epoch: epoch_t;
    at: where_t;
    flushed: boolean;
    committed: boolean;
  end;

  row_r: record
    valid: boolean;
    entry: entry_t;
    older_open: boolean;
    next: row_t;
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

  descriptor_r: record
    valid: boolean;
    op: op_t;
    stream: stream_t;
    target: target_t;
  end;

  append_r: record
    store: store_t;
    row: row_t;
  end;

  queue_entry_r: record
    kind: req_t;
    store: store_t;
  end;

  queue_r: record
    slot: array [0..CREDITS-1] of queue_entry_r;
    count: 0..CREDITS;
  end;

  ack_r: record
    valid: boolean;
    kind: kind_t;
    target: target_t;
    status: status_t;
  end;

  slice_r: record
    -- intake
    intake: descriptor_r;
    table: array [entry_t] of stream_entry_r;
    -- barrier table and matrices
    row: array [row_t] of row_r;
    ack: ack_r;
    -- append queue, SRAM and walker
    append: array [0..APPEND_DEPTH-1] of append_r;
    append_count: 0..APPEND_DEPTH;
    sram_used: 0..SRAM_ENTRIES;
    walking: row_t;
    read_data: store_t;
    -- centre queue, channel and target per parity
    queue: array [target_t] of queue_r;
    response: array [kind_t] of array [target_t] of status_t;
    -- descriptors so far and the store records
    stores: 0..STORES;
    barriers: 0..BARRIERS;
    epoch: array [stream_t] of epoch_t;
    store: array [store_t] of store_r;
    faults: 0..1;
    drained_tick: boolean;
  end;

var
  cur: slice_r;

-- HELPERS

function mark_of(k: kind_t): req_t;
begin
  if k = FLUSH then return FLUSH_MARK; else return COMMIT_MARK; endif;
end;

function entry_of(x: stream_t): entry_t;
begin
  return x % ENTRIES;
end;

function mask_empty(e: entry_t): boolean;
begin
  return forall t: target_t do !cur.table[e].mask[t] endforall;
end;

function free_row(): boolean;
begin
  return exists r: row_t do !cur.row[r].valid endexists;
end;

function first_free_row(): row_t;
begin
  for r: row_t do
    if !cur.row[r].valid then return r; endif;
  endfor;
  error "no free row";
end;

function queued_for(r: row_t): boolean;
begin
  return exists j: 0..APPEND_DEPTH-1 do j < cur.append_count & cur.append[j].row = r endexists;
end;

function entry_failed(e: entry_t): boolean;
begin
  return exists r: row_t do cur.row[r].valid & cur.row[r].entry = e & cur.row[r].failed endexists;
end;

function any_failed(): boolean;
begin
  return exists r: row_t do cur.row[r].valid & cur.row[r].failed endexists;
end;

function complete(r: row_t): boolean;
begin
  return cur.row[r].valid & !cur.row[r].failed & !cur.row[r].older_open &
         forall t: target_t do !cur.row[r].flush_pending[t] & !cur.row[r].commit_pending[t] endforall;
end;

procedure queue_push(var q: queue_r; k: req_t; i: store_t);
begin
  assert q.count < CREDITS "release without a credit";
  q.slot[q.count].kind := k;
  if k = STORE then q.slot[q.count].store := i; endif;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: queue_r);
begin
  for j: 0..CREDITS-1 do
    if j + 1 < q.count then q.slot[j] := q.slot[j+1]; else undefine q.slot[j]; endif;
  endfor;
  q.count := q.count - 1;
end;

-- DECISIONS FROM THE FLOPS AT THE START OF A CYCLE

-- The walker's row this cycle, and whether it closes. The intake reads the
-- stream table through this close: a store or barrier in the same cycle sees
-- the stream with no open barrier. Without it a store can be linked to a row
-- that closes in that cycle.
function walker_busy(): boolean;
begin
  return !isundefined(cur.walking) | exists r: row_t do complete(r) endexists;
end;

function walker_row(): row_t;
begin
  if !isundefined(cur.walking) then return cur.walking; endif;
  for r: row_t do
    if complete(r) then return r; endif;
  endfor;
  error "walker has no row";
end;

function closes_now(): boolean;
var r: row_t;
begin
  if !walker_busy() then return false; endif;
  r := walker_row();
  return cur.row[r].length = 0 & !queued_for(r);
end;

function open_barrier_seen(e: entry_t): boolean;
begin
  if isundefined(cur.table[e].newest) then return false; endif;
  return !(closes_now() & cur.table[e].newest = walker_row());
end;

function read_data_goes(): boolean;
begin
  if isundefined(cur.read_data) then return false; endif;
  return cur.queue[cur.store[cur.read_data].target].count < CREDITS;
end;

function intake_holds(): boolean;
begin
  return cur.intake.valid & cur.intake.op = OP_STORE & open_barrier_seen(entry_of(cur.intake.stream));
end;

function intake_goes(): boolean;
var e: entry_t;
begin
  if !cur.intake.valid then return false; endif;
  e := entry_of(cur.intake.stream);
  if cur.intake.op = OP_BARRIER then
    return mask_empty(e) | free_row();
  elsif intake_holds() then
    return cur.sram_used < SRAM_ENTRIES & cur.append_count < APPEND_DEPTH;
  else
    return !read_data_goes() & cur.queue[cur.intake.target].count < CREDITS;
  endif;
end;

function intake_passes(): boolean;
begin
  return intake_goes() & cur.intake.op = OP_STORE & !intake_holds();
end;

function may_issue(r: row_t; k: kind_t; t: target_t): boolean;
begin
  if !cur.row[r].valid | cur.row[r].older_open | cur.row[r].failed then return false; endif;
  if k = FLUSH then
    return cur.row[r].flush_pending[t] & !cur.row[r].flush_issued[t];
  else
    return cur.row[r].commit_pending[t] & !cur.row[r].commit_issued[t] & !cur.row[r].flush_pending[t];
  endif;
end;

function column_issued(k: kind_t; t: target_t): boolean;
begin
  return exists r: row_t do
    cur.row[r].valid & ((k = FLUSH & cur.row[r].flush_issued[t]) | (k = COMMIT & cur.row[r].commit_issued[t]))
  endexists;
end;

function marker_goes(k: kind_t; t: target_t): boolean;
begin
  return !read_data_goes() & !intake_passes() & cur.queue[t].count < CREDITS &
         !column_issued(k, t) & exists r: row_t do may_issue(r, k, t) endexists;
end;

function any_marker_goes(): boolean;
begin
  return exists k: kind_t do exists t: target_t do marker_goes(k, t) endexists endexists;
end;

function stream_order_met(i: store_t): boolean;
begin
  return forall j: store_t do
    j >= cur.stores | cur.store[j].stream != cur.store[i].stream |
    cur.store[j].epoch >= cur.store[i].epoch | cur.store[j].committed
  endforall;
end;

-- ENVIRONMENT CHOICES

-- descriptor choice: 0 none, 1..4 store (stream, target), 5..6 barrier
function descriptor_allowed(d: 0..6): boolean;
begin
  if d = 0 then return true; endif;
  if cur.intake.valid & !intake_goes() then return false; endif;
  if d <= 4 then return cur.stores + (cur.intake.valid & cur.intake.op = OP_STORE ? 1 : 0) < STORES; endif;
  return cur.barriers + (cur.intake.valid & cur.intake.op = OP_BARRIER ? 1 : 0) < BARRIERS;
end;

-- fabric choice: 0 none, else the target of parity (f-1) % 2 takes the head
-- of its queue and answers a marker with status (f-1) / 2
function fabric_status(f: 0..6): status_t;
begin
  if f <= 2 then return STATUS_OK; elsif f <= 4 then return STATUS_ERROR; else return STATUS_RETRY; endif;
end;

function fabric_allowed(f: 0..6): boolean;
var p: target_t;
begin
  if f = 0 then return true; endif;
  p := (f-1) % 2;
  if cur.queue[p].count = 0 then return false; endif;
  if cur.queue[p].slot[0].kind = STORE | fabric_status(f) = STATUS_OK then return f <= 2; endif;
  return cur.faults = 0;
end;

-- acknowledgment choice: 0 none, 1 + 2 * kind + target
function ack_allowed(a: 0..4): boolean;
begin
  if a = 0 then return true; endif;
  return !isundefined(cur.response[(a-1) / 2 = 0 ? FLUSH : COMMIT][(a-1) % 2]);
end;

-- Issue and walker pick use a fixed priority (flush before commit, then the
-- lower target, the lower row).
function issue_choice(): 0..4;
begin
  for k: kind_t do
    for t: target_t do
      if marker_goes(k, t) then return 1 + (k = FLUSH ? 0 : 2) + t; endif;
    endfor;
  endfor;
  return 0;
end;

-- DRAIN

function drained(): boolean;
begin
  if !(isundefined(cur.read_data) & isundefined(cur.walking) & !cur.ack.valid &
       (forall t: target_t do cur.queue[t].count = 0 endforall) &
       (forall k: kind_t do forall t: target_t do isundefined(cur.response[k][t]) endforall endforall)) then
    return false;
  endif;

  -- a failed row holds its stores and may hold the intake until a reset
  if any_failed() then return true; endif;
  return !cur.intake.valid & cur.stores = STORES & cur.barriers = BARRIERS & cur.append_count = 0 &
         (forall r: row_t do !cur.row[r].valid endforall) &
         (forall i: store_t do cur.store[i].at = DELIVERED endforall);
end;

-- CYCLE

ruleset d: 0..6; f: 0..6; a: 0..4 do
  rule "cycle"
    descriptor_allowed(d) & fabric_allowed(f) & ack_allowed(a) & !drained()
  ==>
  var old: slice_r;
      port_busy: boolean;
      data_goes: boolean;
      take: boolean;
      hold: boolean;
      empty_mask: boolean;
      picks: boolean;
      closes: boolean;
      linked: boolean;
      order_met: boolean;
      issue_row: array [row_t] of boolean;
      m: 0..4;
      st: status_t;
      e: entry_t;
      n: row_t;
      r: row_t;
      i: store_t;
      k: kind_t;
      t: target_t;
      p: target_t;
  begin
    -- decisions from the flops
    old := cur;
    m := issue_choice();
    st := fabric_status(f);
    data_goes := read_data_goes();
    take := intake_goes();
    hold := intake_holds();
    empty_mask := !old.intake.valid | mask_empty(entry_of(old.intake.stream));
    if take & old.intake.op = OP_BARRIER & !empty_mask then n := first_free_row(); endif;
    if m != 0 then
      for q: row_t do
        issue_row[q] := may_issue(q, (m-1) / 2 = 0 ? FLUSH : COMMIT, (m-1) % 2);
      endfor;
    endif;
    picks := isundefined(old.walking) & exists q: row_t do complete(q) endexists;
    if walker_busy() then r := walker_row(); endif;
    closes := closes_now();
    linked := old.intake.valid & open_barrier_seen(entry_of(old.intake.stream));
    if f != 0 then
      if old.queue[(f-1) % 2].slot[0].kind = STORE then
        order_met := stream_order_met(old.queue[(f-1) % 2].slot[0].store);
      endif;
    endif;
    if old.ack.valid then
      assert column_issued(old.ack.kind, old.ack.target) "acknowledgment finds no issued cell";
    endif;
    if take & old.intake.op = OP_BARRIER & !empty_mask then
      assert !queued_for(n) "row reused while the append queue holds its store";
    endif;

    -- acknowledgment register clears its column
    if old.ack.valid then
      k := old.ack.kind;
      t := old.ack.target;
      for q: row_t do
        if old.row[q].valid then
          if k = FLUSH & old.row[q].flush_issued[t] then
            cur.row[q].flush_pending[t] := false;
            cur.row[q].flush_issued[t] := false;
            if old.ack.status = STATUS_ERROR then cur.row[q].failed := true; endif;
          endif;
          if k = COMMIT & old.row[q].commit_issued[t] then
            cur.row[q].commit_pending[t] := false;
            cur.row[q].commit_issued[t] := false;
            if old.ack.status = STATUS_ERROR then cur.row[q].failed := true; endif;
          endif;
        endif;
      endfor;
    endif;
    undefine cur.ack;
    cur.ack.valid := false;

    -- release register: walker first, then passed store, then marker
    if data_goes then
      i := old.read_data;
      queue_push(cur.queue[old.store[i].target], STORE, i);
      cur.store[i].at := QUEUED;
      undefine cur.read_data;
    endif;
    if m != 0 then
      k := (m-1) / 2 = 0 ? FLUSH : COMMIT;
      t := (m-1) % 2;
      for q: row_t do
        if issue_row[q] then
          if k = FLUSH then cur.row[q].flush_issued[t] := true; else cur.row[q].commit_issued[t] := true; endif;
        endif;
      endfor;
      queue_push(cur.queue[t], mark_of(k), 0);
    endif;

    -- walker: pick, read one held store per cycle, or close
    port_busy := false;
    if picks then
      cur.walking := r;
    endif;
    if picks | !isundefined(old.walking) then
      assert !old.row[r].failed "failed barrier releases";
      if old.row[r].length > 0 then
        if isundefined(old.read_data) | data_goes then
          i := old.row[r].list[0];
          assert old.store[i].at = HELD "walker reads a store that is not held";
          cur.read_data := i;
          for j: store_t do
            if j + 1 < old.row[r].length then
              cur.row[r].list[j] := old.row[r].list[j+1];
            else
              undefine cur.row[r].list[j];
            endif;
          endfor;
          cur.row[r].length := old.row[r].length - 1;
          cur.sram_used := cur.sram_used - 1;
          port_busy := true;
        endif;
      elsif closes then
        e := old.row[r].entry;
        if !isundefined(old.row[r].next) then
          cur.row[old.row[r].next].older_open := false;
        endif;
        if !isundefined(old.table[e].newest) then
          if old.table[e].newest = r then undefine cur.table[e].newest; endif;
        endif;
        undefine cur.row[r];
        cur.row[r].valid := false;
        undefine cur.walking;
      endif;
    endif;

    -- append queue writes the SRAM when the walker leaves the port free
    if !port_busy & old.append_count > 0 then
      r := old.append[0].row;
      i := old.append[0].store;
      assert cur.row[r].valid "append to a closed row";
      cur.row[r].list[cur.row[r].length] := i;
      cur.row[r].length := cur.row[r].length + 1;
      for j: 0..APPEND_DEPTH-1 do
        if j + 1 < old.append_count then cur.append[j] := old.append[j+1]; else undefine cur.append[j]; endif;
      endfor;
      cur.append_count := old.append_count - 1;
    endif;

    -- intake
    if take then
      e := entry_of(old.intake.stream);
      if old.intake.op = OP_STORE then
        i := old.stores;
        cur.stores := old.stores + 1;
        cur.store[i].stream := old.intake.stream;
        cur.store[i].target := old.intake.target;
        cur.store[i].epoch := old.epoch[old.intake.stream];
        cur.store[i].flushed := false;
        cur.store[i].committed := false;
        if hold then
          cur.store[i].at := HELD;
          cur.append[cur.append_count].store := i;
          cur.append[cur.append_count].row := old.table[e].newest;
          cur.append_count := cur.append_count + 1;
          cur.sram_used := cur.sram_used + 1;
        else
          cur.store[i].at := QUEUED;
          queue_push(cur.queue[old.intake.target], STORE, i);
        endif;
        cur.table[e].mask[old.intake.target] := true;
      else
        cur.barriers := old.barriers + 1;
        cur.epoch[old.intake.stream] := old.epoch[old.intake.stream] + 1;
        if !empty_mask then
          cur.row[n].valid := true;
          cur.row[n].entry := e;
          cur.row[n].failed := false;
          cur.row[n].length := 0;
          for q: target_t do
            cur.row[n].flush_pending[q] := old.table[e].mask[q];
            cur.row[n].commit_pending[q] := old.table[e].mask[q];
            cur.row[n].flush_issued[q] := false;
            cur.row[n].commit_issued[q] := false;
            cur.table[e].mask[q] := false;
          endfor;
          if !linked then
            cur.row[n].older_open := false;
          else
            cur.row[n].older_open := true;
            cur.row[old.table[e].newest].next := n;
          endif;
          cur.table[e].newest := n;
        endif;
      endif;
      undefine cur.intake;
      cur.intake.valid := false;
    endif;

    -- next descriptor
    if d != 0 then
      cur.intake.valid := true;
      if d <= 4 then
        cur.intake.op := OP_STORE;
        cur.intake.stream := (d-1) / 2;
        cur.intake.target := (d-1) % 2;
      else
        cur.intake.op := OP_BARRIER;
        cur.intake.stream := d - 5;
      endif;
    endif;

    -- fabric and target
    if f != 0 then
      p := (f-1) % 2;
      if old.queue[p].slot[0].kind = STORE then
        i := old.queue[p].slot[0].store;
        assert cur.store[i].at = QUEUED "store delivered twice";
        assert order_met "store passed an unfinished barrier";
        cur.store[i].at := DELIVERED;
      else
        k := old.queue[p].slot[0].kind = FLUSH_MARK ? FLUSH : COMMIT;
        if st != STATUS_OK then cur.faults := 1; endif;

        -- RETRY counts as done in the base revision
        if st != STATUS_ERROR then
          for j: store_t do
            if j < old.stores then
              if old.store[j].at = DELIVERED & old.store[j].target = p then
                if k = FLUSH then
                  cur.store[j].flushed := true;
                elsif old.store[j].flushed then
                  cur.store[j].committed := true;
                endif;
              endif;
            endif;
          endfor;
        endif;
        assert isundefined(old.response[k][p]) "second request of one kind in flight";
        cur.response[k][p] := st;
      endif;
      queue_pop(cur.queue[p]);
    endif;

    -- acknowledgment to the slice pin
    if a != 0 then
      k := (a-1) / 2 = 0 ? FLUSH : COMMIT;
      t := (a-1) % 2;
      cur.ack.valid := true;
      cur.ack.kind := k;
      cur.ack.target := t;
      cur.ack.status := old.response[k][t];
      undefine cur.response[k][t];
    endif;
  end;
end;

-- Every cycle moves something forward or repeats the state, so a state whose
-- every cycle repeats it is a deadlock unless it is drained. This rule is the
-- way out of a drained state that the checker's deadlock search expects.
rule "drained"
  drained()
==>
begin
  cur.drained_tick := !cur.drained_tick;
end;

-- START

startstate
begin
  undefine cur;
  cur.intake.valid := false;
  for e: entry_t do
    for t: target_t do cur.table[e].mask[t] := false; endfor;
  endfor;
  for r: row_t do cur.row[r].valid := false; endfor;
  cur.ack.valid := false;
  cur.append_count := 0;
  cur.sram_used := 0;
  for t: target_t do cur.queue[t].count := 0; endfor;
  cur.stores := 0;
  cur.barriers := 0;
  for x: stream_t do cur.epoch[x] := 0; endfor;
  cur.faults := 0;
  cur.drained_tick := false;
end;
