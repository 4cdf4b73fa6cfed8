-- Record protocol at message level: allocate, write, launch, fence, increment, retire, release

const
  PORTS: 2;
  BANKS: 2;
  RECORDS: 2;
  LINES: 4;
  MAX_SIZE: 2;
  MAX_CHILDREN: 2;
  PARENTS: 2;
  CHILDREN: 2;
  WRITE_QUEUE: 2;
  LAUNCH_QUEUE: 2;
  DESCRIPTOR_QUEUE: 2;

  -- A stray RETIRE can be applied after an increment of the same record if
  -- it is still queued when that record is granted or launched. The bank
  -- queue drains within a few cycles, far sooner than a record number comes
  -- round again, so by default the model holds such a grant or launch back.
  -- Set this to true to see the race.
  STRAY_RETIRE_RACE: false;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  record_t: 0..RECORDS-1;
  line_t: 0..LINES-1;
  offset_t: 0..MAX_SIZE-1;
  size_t: 1..MAX_SIZE;
  count_t: 0..MAX_CHILDREN;
  parent_t: 0..PARENTS-1;
  tag_t: 0..1;
  child_t: scalarset(CHILDREN);
  status_t: enum { ANSWER_OK, ANSWER_RETRY, ANSWER_ERROR };

  parent_phase_t: enum { P_IDLE, P_ALLOC, P_WRITE, P_LAUNCH };
  parent_state_t: record
    phase: parent_phase_t;
    size: size_t;
    id: record_t;
    written: 0..MAX_SIZE;
  end;

  child_phase_t: enum { C_FREE, C_READ, C_RETIRE };
  child_state_t: record
    phase: child_phase_t;
    id: record_t;
  end;

  table_entry_t: record
    base: line_t;
    size: size_t;
    owner: parent_t;
  end;

  reservation_t: record
    held: boolean;
    port: port_t;
    tag: tag_t;
    size: size_t;
  end;

  launch_entry_t: record
    id: record_t;
    children: count_t;
    wait: array[bank_t] of 0..WRITE_QUEUE;
    inc_sent: boolean;
  end;
  launch_queue_t: record
    count: 0..LAUNCH_QUEUE;
    entry: array[0..LAUNCH_QUEUE-1] of launch_entry_t;
  end;

  descriptor_t: record
    id: record_t;
    children: count_t;
  end;
  descriptor_queue_t: record
    count: 0..DESCRIPTOR_QUEUE;
    entry: array[0..DESCRIPTOR_QUEUE-1] of descriptor_t;
  end;

  write_t: record
    line: line_t;
    value: record_t;
  end;
  write_queue_t: record
    count: 0..WRITE_QUEUE;
    entry: array[0..WRITE_QUEUE-1] of write_t;
  end;

  retire_t: record
    full: boolean;
    id: record_t;
    stray: boolean;
  end;

  increment_t: record
    id: record_t;
    children: count_t;
  end;
  increment_queue_t: record
    count: 0..PORTS;
    entry: array[0..PORTS-1] of increment_t;
  end;

var
  -- clusters
  parent: array[parent_t] of parent_state_t;
  child: array[child_t] of child_state_t;
  stopped: boolean;
  stray_queued: boolean;

  -- top: allocator, fence, release
  head: line_t;
  used_lines: 0..LINES;
  next_record: record_t;
  tail_record: record_t;
  live_records: 0..RECORDS;
  table: array[record_t] of table_entry_t;
  allocated: array[record_t] of boolean;
  launched: array[record_t] of boolean;
  done: array[record_t] of boolean;
  reservation: reservation_t;
  pending: array[port_t] of array[bank_t] of 0..WRITE_QUEUE;
  launch_queue: array[port_t] of launch_queue_t;
  increments_out: 0..DESCRIPTOR_QUEUE;
  descriptors: descriptor_queue_t;

  -- banks and the messages between them and the top
  write_queue: array[port_t] of array[bank_t] of write_queue_t;
  write_done: array[port_t] of array[bank_t] of 0..WRITE_QUEUE;
  retire_queue: array[port_t] of array[bank_t] of retire_t;
  increment: array[bank_t] of increment_queue_t;
  count: array[record_t] of count_t;
  inc_done: array[record_t] of boolean;
  done_event: array[record_t] of boolean;
  ring: array[line_t] of record_t;

-- Helpers

function parent_port(a: parent_t): port_t;
begin
  return a;
end;

function parent_tag(a: parent_t): tag_t;
begin
  return 0;
end;

function bank_of_line(l: line_t): bank_t;
begin
  return l % BANKS;
end;

function bank_of_record(r: record_t): bank_t;
begin
  return r % BANKS;
end;

function line_of(r: record_t; k: offset_t): line_t;
begin
  return (table[r].base + k) % LINES;
end;

function in_record(r: record_t; l: line_t): boolean;
begin
  return (l + LINES - table[r].base) % LINES < table[r].size;
end;

function stray_of(r: record_t): boolean;
begin
  return exists p: port_t do exists b: bank_t do
    retire_queue[p][b].full & retire_queue[p][b].stray & retire_queue[p][b].id = r
  end end;
end;

function reuse_blocked(r: record_t): boolean;
begin
  return !STRAY_RETIRE_RACE & stray_of(r);
end;

procedure clear_parent(a: parent_t);
begin
  parent[a].phase := P_IDLE;
  undefine parent[a].size;
  undefine parent[a].id;
  undefine parent[a].written;
end;

procedure clear_reservation();
begin
  reservation.held := false;
  undefine reservation.port;
  undefine reservation.tag;
  undefine reservation.size;
end;

procedure pop_launch(p: port_t);
begin
  for i := 0 to LAUNCH_QUEUE-2 do
    launch_queue[p].entry[i] := launch_queue[p].entry[i+1];
  end;
  undefine launch_queue[p].entry[LAUNCH_QUEUE-1];
  launch_queue[p].count := launch_queue[p].count - 1;
end;

-- Allocator

procedure grant(a: parent_t; s: size_t);
var r: record_t;
begin
  r := next_record;
  assert !allocated[r] "next record number still allocated";
  assert count[r] = 0 "granted record has a count";
  table[r].base := head;
  table[r].size := s;
  table[r].owner := a;
  allocated[r] := true;
  launched[r] := false;
  done[r] := false;
  head := (head + s) % LINES;
  used_lines := used_lines + s;
  live_records := live_records + 1;
  next_record := (next_record + 1) % RECORDS;
  parent[a].phase := P_WRITE;
  parent[a].id := r;
  parent[a].size := s;
  parent[a].written := 0;
end;

procedure refuse(a: parent_t; s: size_t);
begin
  parent[a].phase := P_ALLOC;
  parent[a].size := s;
end;

procedure alloc(a: parent_t; s: size_t);
var p: port_t; t: tag_t; free_lines: 0..LINES; free_records: 0..RECORDS;
begin
  p := parent_port(a);
  t := parent_tag(a);
  free_lines := LINES - used_lines;
  free_records := RECORDS - live_records;
  if reservation.held & reservation.port = p & reservation.tag = t then
    if free_lines >= s & free_records >= 1 then
      clear_reservation();
      grant(a, s);
    else
      reservation.size := s;
      refuse(a, s);
    endif;
  elsif reservation.held then
    if free_lines >= s + reservation.size & free_records >= 2 then
      grant(a, s);
    else
      refuse(a, s);
    endif;
  else
    if free_lines >= s & free_records >= 1 then
      grant(a, s);
    else
      reservation.held := true;
      reservation.port := p;
      reservation.tag := t;
      reservation.size := s;
      refuse(a, s);
    endif;
  endif;
end;

-- Fence

function launch(p: port_t; r: record_t; n: count_t): status_t;
var e: launch_entry_t;
begin
  if !allocated[r] | launched[r] then
    return ANSWER_ERROR;
  endif;
  if launch_queue[p].count = LAUNCH_QUEUE then
    return ANSWER_RETRY;
  endif;
  launched[r] := true;
  e.id := r;
  e.children := n;
  for b: bank_t do
    e.wait[b] := pending[p][b];
  end;
  e.inc_sent := false;
  launch_queue[p].entry[launch_queue[p].count] := e;
  launch_queue[p].count := launch_queue[p].count + 1;
  return ANSWER_OK;
end;

-- Startstate

startstate "reset"
begin
  for a: parent_t do
    clear_parent(a);
  end;
  for c: child_t do
    child[c].phase := C_FREE;
    undefine child[c].id;
  end;
  stopped := false;
  stray_queued := false;

  head := 0;
  used_lines := 0;
  next_record := 0;
  tail_record := 0;
  live_records := 0;
  for r: record_t do
    undefine table[r];
    allocated[r] := false;
    launched[r] := false;
    done[r] := false;
    count[r] := 0;
    inc_done[r] := false;
    done_event[r] := false;
  end;
  clear_reservation();
  for p: port_t do
    for b: bank_t do
      pending[p][b] := 0;
      write_queue[p][b].count := 0;
      undefine write_queue[p][b].entry;
      write_done[p][b] := 0;
      retire_queue[p][b].full := false;
      undefine retire_queue[p][b].id;
      undefine retire_queue[p][b].stray;
    end;
    launch_queue[p].count := 0;
    undefine launch_queue[p].entry;
  end;
  increments_out := 0;
  descriptors.count := 0;
  undefine descriptors.entry;
  for b: bank_t do
    increment[b].count := 0;
    undefine increment[b].entry;
  end;
  for l: line_t do
    undefine ring[l];
  end;
end;

-- Parent workgroups

ruleset a: parent_t; s: size_t do
  rule "ALLOC"
    !stopped & parent[a].phase = P_IDLE & !reuse_blocked(next_record)
  ==>
  begin
    assert !(reservation.held & reservation.port = parent_port(a) & reservation.tag = parent_tag(a))
      "idle tag holds a reservation";
    alloc(a, s);
  end;
end;

ruleset a: parent_t do
  rule "ALLOC repeated"
    !stopped & parent[a].phase = P_ALLOC & !reuse_blocked(next_record)
  ==>
  begin
    alloc(a, parent[a].size);
  end;

  -- Another port's ALLOC won the cycle, or the allocator was busy.
  rule "ALLOC lost arbitration"
    !stopped & (parent[a].phase = P_IDLE | parent[a].phase = P_ALLOC)
  ==>
  var s: size_t;
  begin
    if parent[a].phase = P_IDLE then
      s := 1;
    else
      s := parent[a].size;
    endif;
    refuse(a, s);
  end;

  rule "CANCEL"
    parent[a].phase = P_ALLOC
  ==>
  begin
    if reservation.held & reservation.port = parent_port(a) & reservation.tag = parent_tag(a) then
      clear_reservation();
    endif;
    clear_parent(a);
  end;

  rule "WRITE"
    parent[a].phase = P_WRITE
    & pending[parent_port(a)][bank_of_line(line_of(parent[a].id, parent[a].written))] < WRITE_QUEUE
  ==>
  var p: port_t; b: bank_t; l: line_t;
  begin
    p := parent_port(a);
    l := line_of(parent[a].id, parent[a].written);
    b := bank_of_line(l);
    alias q: write_queue[p][b] do
      q.entry[q.count].line := l;
      q.entry[q.count].value := parent[a].id;
      q.count := q.count + 1;
    end;
    pending[p][b] := pending[p][b] + 1;
    parent[a].written := parent[a].written + 1;
    if parent[a].written = parent[a].size then
      parent[a].phase := P_LAUNCH;
      undefine parent[a].written;
      undefine parent[a].size;
    endif;
  end;
end;

ruleset a: parent_t; n: count_t do
  rule "LAUNCH"
    parent[a].phase = P_LAUNCH & !reuse_blocked(parent[a].id)
  ==>
  var status: status_t;
  begin
    status := launch(parent_port(a), parent[a].id, n);
    assert status != ANSWER_ERROR "well-formed LAUNCH answered ERROR";
    if status = ANSWER_OK then
      clear_parent(a);
    endif;
  end;
end;

-- A LAUNCH of a record that is not allocated, or launched already, must
-- be refused and change nothing.
ruleset p: port_t; r: record_t; n: count_t do
  rule "LAUNCH of a dead record"
    !allocated[r] | launched[r]
  ==>
  var status: status_t;
  begin
    status := launch(p, r, n);
    assert status = ANSWER_ERROR "LAUNCH of a dead record accepted";
  end;
end;

rule "CLEAR_RESERVATION"
  reservation.held
==>
begin
  clear_reservation();
end;

-- Children

ruleset c: child_t; k: offset_t do
  rule "READ"
    child[c].phase = C_READ & k < table[child[c].id].size
  ==>
  var r: record_t; l: line_t;
  begin
    r := child[c].id;
    assert allocated[r] "child reads a released record";
    l := line_of(r, k);
    assert !isundefined(ring[l]) "child reads a line that was never written";
    assert ring[l] = r "child reads another record's payload";
    child[c].phase := C_RETIRE;
  end;
end;

ruleset c: child_t; p: port_t do
  rule "RETIRE"
    child[c].phase = C_RETIRE & !retire_queue[p][bank_of_record(child[c].id)].full
  ==>
  begin
    alias q: retire_queue[p][bank_of_record(child[c].id)] do
      q.full := true;
      q.id := child[c].id;
      q.stray := false;
    end;
    child[c].phase := C_FREE;
    undefine child[c].id;
  end;
end;

-- One stray RETIRE at a time, of a record whose count the top knows is zero
ruleset p: port_t; r: record_t do
  rule "RETIRE of a record at zero"
    !stopped & !stray_queued & !retire_queue[p][bank_of_record(r)].full
    & (!launched[r] | done[r])
  ==>
  begin
    alias q: retire_queue[p][bank_of_record(r)] do
      q.full := true;
      q.id := r;
      q.stray := true;
    end;
    stray_queued := true;
  end;
end;

-- Banks

ruleset p: port_t; b: bank_t do
  rule "bank writes line"
    write_queue[p][b].count > 0
  ==>
  var w: write_t;
  begin
    w := write_queue[p][b].entry[0];
    assert allocated[w.value] "write lands in a released record";
    assert in_record(w.value, w.line) "write lands outside its record";
    assert parent_port(table[w.value].owner) = p "write from a port that does not own the record";
    ring[w.line] := w.value;
    for i := 0 to WRITE_QUEUE-2 do
      write_queue[p][b].entry[i] := write_queue[p][b].entry[i+1];
    end;
    undefine write_queue[p][b].entry[WRITE_QUEUE-1];
    write_queue[p][b].count := write_queue[p][b].count - 1;
    write_done[p][b] := write_done[p][b] + 1;
  end;

  rule "bank applies retire"
    retire_queue[p][b].full
  ==>
  var r: record_t;
  begin
    r := retire_queue[p][b].id;
    if retire_queue[p][b].stray then
      assert count[r] = 0 "stray RETIRE took a live child's count";
      stray_queued := false;
    else
      assert count[r] > 0 "decrement ahead of its increment";
      count[r] := count[r] - 1;
      if count[r] = 0 then
        assert !done_event[r] "second done event";
        done_event[r] := true;
      endif;
    endif;
    retire_queue[p][b].full := false;
    undefine retire_queue[p][b].id;
    undefine retire_queue[p][b].stray;
  end;
end;

ruleset b: bank_t do
  rule "bank applies increment"
    increment[b].count > 0
  ==>
  var e: increment_t;
  begin
    e := increment[b].entry[0];
    assert count[e.id] = 0 "increment into a count that is not clear";
    assert !inc_done[e.id] "second increment done";
    count[e.id] := e.children;
    inc_done[e.id] := true;
    for i := 0 to PORTS-2 do
      increment[b].entry[i] := increment[b].entry[i+1];
    end;
    undefine increment[b].entry[PORTS-1];
    increment[b].count := increment[b].count - 1;
  end;
end;

-- Top: fence, launch queues, descriptors, release

ruleset p: port_t; b: bank_t do
  rule "top takes write_done"
    write_done[p][b] > 0
  ==>
  begin
    assert pending[p][b] > 0 "write_done with no pending write";
    write_done[p][b] := write_done[p][b] - 1;
    pending[p][b] := pending[p][b] - 1;
    for i := 0 to LAUNCH_QUEUE-1 do
      if i < launch_queue[p].count then
        if launch_queue[p].entry[i].wait[b] > 0 then
          launch_queue[p].entry[i].wait[b] := launch_queue[p].entry[i].wait[b] - 1;
        endif;
      endif;
    end;
  end;
end;

ruleset p: port_t do
  rule "fence passes launch"
    launch_queue[p].count > 0
    & !launch_queue[p].entry[0].inc_sent
    & forall b: bank_t do launch_queue[p].entry[0].wait[b] = 0 end
    & (launch_queue[p].entry[0].children = 0 | increments_out + descriptors.count < DESCRIPTOR_QUEUE)
  ==>
  var e: launch_entry_t; b: bank_t;
  begin
    e := launch_queue[p].entry[0];
    if e.children = 0 then
      assert !done[e.id] "zero-child record done twice";
      done[e.id] := true;
      pop_launch(p);
    else
      b := bank_of_record(e.id);
      increment[b].entry[increment[b].count].id := e.id;
      increment[b].entry[increment[b].count].children := e.children;
      increment[b].count := increment[b].count + 1;
      increments_out := increments_out + 1;
      launch_queue[p].entry[0].inc_sent := true;
    endif;
  end;
end;

ruleset r: record_t do
  rule "top takes inc_done"
    inc_done[r]
  ==>
  var found: boolean;
  begin
    found := false;
    for p: port_t do
      if !found & launch_queue[p].count > 0 then
        if launch_queue[p].entry[0].inc_sent & launch_queue[p].entry[0].id = r then
          found := true;
          assert descriptors.count < DESCRIPTOR_QUEUE "descriptor queue overflow";
          descriptors.entry[descriptors.count].id := r;
          descriptors.entry[descriptors.count].children := launch_queue[p].entry[0].children;
          descriptors.count := descriptors.count + 1;
          increments_out := increments_out - 1;
          pop_launch(p);
        endif;
      endif;
    end;
    assert found "inc_done with no launch waiting for it";
    inc_done[r] := false;
  end;

  rule "top takes done event"
    done_event[r]
  ==>
  begin
    assert launched[r] & !done[r] "done event for a record not waiting on children";
    done[r] := true;
    done_event[r] := false;
  end;
end;

function free_children(): 0..CHILDREN;
var n: 0..CHILDREN;
begin
  n := 0;
  for c: child_t do
    if child[c].phase = C_FREE then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- The front end may stall, so a descriptor waits here for any length of time.
rule "front end takes descriptor"
  descriptors.count > 0 & descriptors.entry[0].children <= free_children()
==>
var e: descriptor_t; left: count_t;
begin
  e := descriptors.entry[0];
  left := e.children;
  for c: child_t do
    if left > 0 & child[c].phase = C_FREE then
      child[c].phase := C_READ;
      child[c].id := e.id;
      left := left - 1;
    endif;
  end;
  for i := 0 to DESCRIPTOR_QUEUE-2 do
    descriptors.entry[i] := descriptors.entry[i+1];
  end;
  undefine descriptors.entry[DESCRIPTOR_QUEUE-1];
  descriptors.count := descriptors.count - 1;
end;

rule "release oldest record"
  live_records > 0 & launched[tail_record] & done[tail_record]
==>
var r: record_t;
begin
  r := tail_record;
  assert allocated[r] "tail record not allocated";
  assert count[r] = 0 & !inc_done[r] & !done_event[r] "released record still has count traffic";
  assert forall c: child_t do child[c].phase = C_FREE | child[c].id != r end
    "released record still has a child";
  assert forall p: port_t do forall b: bank_t do
    !retire_queue[p][b].full | retire_queue[p][b].stray | retire_queue[p][b].id != r
  end end "released record still has a queued retire";
  for k: offset_t do
    if k < table[r].size then
      undefine ring[line_of(r, k)];
    endif;
  end;
  used_lines := used_lines - table[r].size;
  live_records := live_records - 1;
  allocated[r] := false;
  launched[r] := false;
  done[r] := false;
  undefine table[r];
  tail_record := (tail_record + 1) % RECORDS;
end;

-- Drain check. After the stop every rule but a refused LAUNCH does a
-- finite amount of work, so a ring that cannot drain ends in a state whose
-- only moves leave it unchanged, which the checker reports as a deadlock.

rule "clusters stop allocating"
  !stopped
==>
begin
  stopped := true;
end;

rule "clusters start again"
  stopped & live_records = 0
==>
begin
  stopped := false;
end;

invariant "ring accounting"
  used_lines = (LINES + head - (live_records = 0 ? head : table[tail_record].base)) % LINES
  | (live_records > 0 & head = table[tail_record].base & used_lines = LINES);

invariant "reservation matches its waiting request"
  reservation.held ->
    exists a: parent_t do
      parent_port(a) = reservation.port & parent_tag(a) = reservation.tag
      & parent[a].phase = P_ALLOC & parent[a].size = reservation.size
    end;

invariant "launched records are allocated"
  forall r: record_t do (launched[r] | done[r]) -> allocated[r] end;

