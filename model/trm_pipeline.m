-- Fence and reference-count pipeline, one rule firing per clock cycle

const
  PORTS: 2;
  BANKS: 2;
  RECORDS: 2;
  LINES: 3;
  MAX_CHILDREN: 2;
  CHILDREN: 2;
  WRITE_QUEUE: 1;
  RETIRE_QUEUE: 1;
  LAUNCH_QUEUE: 2;
  DESCRIPTOR_QUEUE: 2;

  -- Bank 0 stands for pairs 1 and 2, bank 1 for pairs 3 and 4.
  FAR_BANK: 1;

  -- Cycles without progress, after the stop, that count as a deadlock.
  -- Both arbiters repeat every two cycles, so four is enough.
  STALL_LIMIT: 4;

  ACTION_IDLE: 0;
  ACTION_WRITE: 1;
  ACTION_LAUNCH: 2;
  ACTION_CHILD: 2 + MAX_CHILDREN + 1;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  record_t: 0..RECORDS-1;
  line_t: 0..LINES-1;
  count_t: 0..MAX_CHILDREN;
  child_t: 0..CHILDREN-1;
  action_t: 0..ACTION_CHILD + CHILDREN - 1;

  parent_phase_t: enum { P_IDLE, P_WRITE, P_LAUNCH, P_ANSWER };
  parent_state_t: record
    phase: parent_phase_t;
    id: record_t;
  end;

  child_phase_t: enum { C_FREE, C_READ, C_RETIRE };
  child_state_t: record
    phase: child_phase_t;
    id: record_t;
  end;

  lane_kind_t: enum { LANE_NONE, LANE_WRITE, LANE_RETIRE, LANE_READ };
  lane_t: record
    kind: lane_kind_t;
    bank: bank_t;
    line: line_t;
    id: record_t;
  end;

  increment_t: record
    valid: boolean;
    id: record_t;
    children: count_t;
  end;

  event_t: record
    valid: boolean;
    id: record_t;
  end;

  bank_output_t: record
    write_done: array[port_t] of boolean;
    retire_credit: array[port_t] of boolean;
    inc_done: event_t;
    done: event_t;
  end;

  write_t: record
    line: line_t;
    id: record_t;
  end;
  write_queue_t: record
    count: 0..WRITE_QUEUE;
    entry: array[0..WRITE_QUEUE-1] of write_t;
  end;

  launch_entry_t: record
    id: record_t;
    children: count_t;
    wait: array[bank_t] of 0..WRITE_QUEUE;
    older_writes: array[bank_t] of 0..WRITE_QUEUE;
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

  launch_request_t: record
    valid: boolean;
    id: record_t;
    children: count_t;
  end;

  write_seen_t: record
    valid: boolean;
    bank: bank_t;
  end;

  -- Everything but the two arbiter pointers, so that a stall is visible
  -- as a cycle in which this part does not change.
  work_t: record
    parent: array[port_t] of parent_state_t;
    child: array[child_t] of child_state_t;

    -- datapath: issue, credits, lanes
    write_credit: array[port_t] of array[bank_t] of 0..WRITE_QUEUE;
    retire_credit: array[port_t] of array[bank_t] of 0..RETIRE_QUEUE;
    station: array[port_t] of lane_t;
    second: array[port_t] of lane_t;
    far_input: array[port_t] of lane_t;
    ctl_write: array[port_t] of write_seen_t;
    ctl_launch: array[port_t] of launch_request_t;

    -- control: fence, launch queues, release
    pending: array[port_t] of array[bank_t] of 0..WRITE_QUEUE;
    launch_queue: array[port_t] of launch_queue_t;
    increment_turn: port_t;
    increments_out: 0..DESCRIPTOR_QUEUE;
    descriptors: descriptor_queue_t;
    allocated: array[record_t] of boolean;
    launched: array[record_t] of boolean;
    done: array[record_t] of boolean;
    base: array[record_t] of line_t;
    owner: array[record_t] of port_t;
    head: line_t;
    next_record: record_t;
    tail_record: record_t;
    live_records: 0..RECORDS;
    release_gap: boolean;

    -- increment lane: control register, south station, near input or mid station, far input
    inc_control: increment_t;
    inc_station: increment_t;
    inc_second: increment_t;
    inc_far: increment_t;

    -- banks
    write_queue: array[bank_t] of array[port_t] of write_queue_t;
    retire_queue: array[bank_t] of array[port_t] of event_t;
    count: array[record_t] of count_t;
    output: array[bank_t] of bank_output_t;
    output_station: array[bank_t] of bank_output_t;
    ring: array[line_t] of record_t;

    -- writes issued and not yet in an SRAM, for the fence check
    unwritten: array[port_t] of array[bank_t] of 0..WRITE_QUEUE;
  end;

var
  w: work_t;
  write_turn: array[bank_t] of port_t;
  retire_turn: port_t;
  stopped: boolean;
  stall: 0..STALL_LIMIT;

-- Helpers

function bank_of_line(l: line_t): bank_t;
begin
  return l % BANKS;
end;

function bank_of_record(r: record_t): bank_t;
begin
  return r % BANKS;
end;

procedure clear_lane(var lane: lane_t);
begin
  lane.kind := LANE_NONE;
  undefine lane.bank;
  undefine lane.line;
  undefine lane.id;
end;

procedure clear_increment(var inc: increment_t);
begin
  inc.valid := false;
  undefine inc.id;
  undefine inc.children;
end;

procedure clear_event(var e: event_t);
begin
  e.valid := false;
  undefine e.id;
end;

procedure clear_output(var o: bank_output_t);
begin
  for p: port_t do
    o.write_done[p] := false;
    o.retire_credit[p] := false;
  end;
  clear_event(o.inc_done);
  clear_event(o.done);
end;

procedure pop_launch(var q: launch_queue_t);
begin
  for i := 0 to LAUNCH_QUEUE-1 do
    if i < LAUNCH_QUEUE-1 then
      q.entry[i] := q.entry[i+1];
    endif;
  end;
  undefine q.entry[LAUNCH_QUEUE-1];
  q.count := q.count - 1;
end;

function drained(): boolean;
begin
  return w.live_records = 0
    & forall p: port_t do w.parent[p].phase = P_IDLE end
    & forall c: child_t do w.child[c].phase = C_FREE end;
end;

-- Requests a port may issue this cycle, before the checks between ports

function parent_can(p: port_t; a: action_t): boolean;
var l: line_t;
begin
  if a = ACTION_WRITE then
    if w.parent[p].phase != P_WRITE then return false; endif;
    l := w.base[w.parent[p].id];
    return w.write_credit[p][bank_of_line(l)] < WRITE_QUEUE;
  endif;
  return w.parent[p].phase = P_LAUNCH;
end;

function child_can(p: port_t; c: child_t): boolean;
var r: record_t;
begin
  if w.child[c].phase = C_FREE then return false; endif;
  r := w.child[c].id;
  if w.child[c].phase = C_READ then
    -- Dispatch holds a read behind the same port's writes to that bank.
    return w.write_credit[p][bank_of_line(w.base[r])] = 0;
  endif;
  return w.retire_credit[p][bank_of_record(r)] < RETIRE_QUEUE;
end;

function port_can(p: port_t; a: action_t): boolean;
begin
  if a = ACTION_IDLE then return true; endif;
  if a < ACTION_CHILD then return parent_can(p, a); endif;
  return child_can(p, a - ACTION_CHILD);
end;

function read_bank(a: action_t): bank_t;
begin
  return bank_of_line(w.base[w.child[a - ACTION_CHILD].id]);
end;

function is_read(a: action_t): boolean;
begin
  if a < ACTION_CHILD then return false; endif;
  return w.child[a - ACTION_CHILD].phase = C_READ;
end;

function pair_allowed(a0: action_t; a1: action_t): boolean;
begin
  if !port_can(0, a0) | !port_can(1, a1) then return false; endif;
  if a0 >= ACTION_CHILD & a0 = a1 then return false; endif;
  -- One read per bank per cycle; the loser waits, which is the same as idling.
  if is_read(a0) & is_read(a1) then
    if read_bank(a0) = read_bank(a1) then return false; endif;
  endif;
  return true;
end;

-- After the stop, clusters issue whatever they can, so that a cycle
-- without progress is the design's.
function eager(a0: action_t; a1: action_t): boolean;
begin
  if !stopped then return true; endif;
  if a0 = ACTION_IDLE & exists x: action_t do x != ACTION_IDLE & pair_allowed(x, a1) end then
    return false;
  endif;
  if a1 = ACTION_IDLE & exists x: action_t do x != ACTION_IDLE & pair_allowed(a0, x) end then
    return false;
  endif;
  return true;
end;

-- Startstate

startstate "reset"
begin
  for p: port_t do
    w.parent[p].phase := P_IDLE;
    undefine w.parent[p].id;
    for b: bank_t do
      w.write_credit[p][b] := 0;
      w.retire_credit[p][b] := 0;
      w.pending[p][b] := 0;
      w.unwritten[p][b] := 0;
    end;
    clear_lane(w.station[p]);
    clear_lane(w.second[p]);
    clear_lane(w.far_input[p]);
    w.ctl_write[p].valid := false;
    undefine w.ctl_write[p].bank;
    w.ctl_launch[p].valid := false;
    undefine w.ctl_launch[p].id;
    undefine w.ctl_launch[p].children;
    w.launch_queue[p].count := 0;
    undefine w.launch_queue[p].entry;
  end;
  for c: child_t do
    w.child[c].phase := C_FREE;
    undefine w.child[c].id;
  end;
  w.increment_turn := 0;
  w.increments_out := 0;
  w.descriptors.count := 0;
  undefine w.descriptors.entry;
  for r: record_t do
    w.allocated[r] := false;
    w.launched[r] := false;
    w.done[r] := false;
    undefine w.base[r];
    undefine w.owner[r];
    w.count[r] := 0;
  end;
  w.head := 0;
  w.next_record := 0;
  w.tail_record := 0;
  w.live_records := 0;
  w.release_gap := false;
  clear_increment(w.inc_control);
  clear_increment(w.inc_station);
  clear_increment(w.inc_second);
  clear_increment(w.inc_far);
  for b: bank_t do
    for p: port_t do
      w.write_queue[b][p].count := 0;
      undefine w.write_queue[b][p].entry;
      clear_event(w.retire_queue[b][p]);
    end;
    clear_output(w.output[b]);
    clear_output(w.output_station[b]);
    write_turn[b] := 0;
  end;
  for l: line_t do
    undefine w.ring[l];
  end;
  retire_turn := 0;
  stopped := false;
  undefine stall;
end;

-- Allocation, outside the cycle: the grant is all that the fence sees of it

ruleset p: port_t do
  rule "ALLOC granted"
    !stopped & w.parent[p].phase = P_IDLE & w.live_records < RECORDS & w.live_records < LINES
  ==>
  var r: record_t;
  begin
    r := w.next_record;
    assert !w.allocated[r] "next record number still allocated";
    w.allocated[r] := true;
    w.base[r] := w.head;
    w.owner[r] := p;
    w.head := (w.head + 1) % LINES;
    w.next_record := (w.next_record + 1) % RECORDS;
    w.live_records := w.live_records + 1;
    w.parent[p].phase := P_WRITE;
    w.parent[p].id := r;
  end;
end;

rule "clusters stop allocating"
  !stopped
==>
begin
  stopped := true;
  stall := 0;
end;

rule "clusters start again"
  stopped & drained()
==>
begin
  stopped := false;
  undefine stall;
end;

-- One clock cycle

ruleset a0: action_t; a1: action_t do
  rule "cycle"
    pair_allowed(a0, a1) & eager(a0, a1)
  ==>
  var
    o: work_t;
    action: array[port_t] of action_t;
    sram_busy: array[bank_t] of boolean;
    lane: lane_t;
    inc: increment_t;
    e: launch_entry_t;
    waiting: port_t;
    found: boolean;
    picked: boolean;
    pick: port_t;
    r: record_t;
    b: bank_t;
    l: line_t;
    n: count_t;
    free: 0..CHILDREN;
    done_now: array[port_t] of array[bank_t] of boolean;
  begin
    o := w;
    action[0] := a0;
    action[1] := a1;

    -- control: write_done from the stations
    for p: port_t do
      for bb: bank_t do
        done_now[p][bb] := o.output_station[bb].write_done[p];
        if done_now[p][bb] then
          assert w.pending[p][bb] > 0 "write_done with no pending write";
          w.pending[p][bb] := w.pending[p][bb] - 1;
          w.write_credit[p][bb] := w.write_credit[p][bb] - 1;
          for i := 0 to LAUNCH_QUEUE-1 do
            if i < o.launch_queue[p].count then
              if w.launch_queue[p].entry[i].wait[bb] > 0 then
                w.launch_queue[p].entry[i].wait[bb] := w.launch_queue[p].entry[i].wait[bb] - 1;
              endif;
            endif;
          end;
        endif;
        if o.output_station[bb].retire_credit[p] then
          w.retire_credit[p][bb] := w.retire_credit[p][bb] - 1;
        endif;
      end;
    end;

    -- control: fence, from the queue heads as they stood at the start of the cycle
    clear_increment(w.inc_control);
    picked := false;
    for k: port_t do
      waiting := (o.increment_turn + k) % PORTS;
      if o.launch_queue[waiting].count > 0 then
        e := o.launch_queue[waiting].entry[0];
        if !e.inc_sent & forall bb: bank_t do e.wait[bb] = 0 end then
          for bb: bank_t do
            assert e.older_writes[bb] = 0 "launch passes the fence before its writes landed";
          end;
          if e.children = 0 then
            assert !w.done[e.id] "zero-child record done twice";
            w.done[e.id] := true;
            pop_launch(w.launch_queue[waiting]);
          elsif !picked & o.increments_out + o.descriptors.count < DESCRIPTOR_QUEUE then
            picked := true;
            w.inc_control.valid := true;
            w.inc_control.id := e.id;
            w.inc_control.children := e.children;
            w.launch_queue[waiting].entry[0].inc_sent := true;
            w.increments_out := w.increments_out + 1;
            w.increment_turn := (waiting + 1) % PORTS;
          endif;
        endif;
      endif;
    end;

    -- control: increment and done events from the stations
    for bb: bank_t do
      if o.output_station[bb].inc_done.valid then
        r := o.output_station[bb].inc_done.id;
        found := false;
        for p: port_t do
          if !found & w.launch_queue[p].count > 0 then
            if w.launch_queue[p].entry[0].inc_sent & w.launch_queue[p].entry[0].id = r then
              found := true;
              assert w.descriptors.count < DESCRIPTOR_QUEUE "descriptor queue overflow";
              w.descriptors.entry[w.descriptors.count].id := r;
              w.descriptors.entry[w.descriptors.count].children := w.launch_queue[p].entry[0].children;
              w.descriptors.count := w.descriptors.count + 1;
              w.increments_out := w.increments_out - 1;
              pop_launch(w.launch_queue[p]);
            endif;
          endif;
        end;
        assert found "inc_done with no launch waiting for it";
      endif;
      if o.output_station[bb].done.valid then
        r := o.output_station[bb].done.id;
        assert o.launched[r] & !o.done[r] "done event for a record not waiting on children";
        w.done[r] := true;
      endif;
    end;

    -- control: LAUNCH seen this cycle, snapshot net of this cycle's write_done
    for p: port_t do
      if o.ctl_launch[p].valid then
        r := o.ctl_launch[p].id;
        assert o.allocated[r] & !o.launched[r] "well-formed LAUNCH answered ERROR";
        if o.launch_queue[p].count = LAUNCH_QUEUE then
          w.parent[p].phase := P_LAUNCH;
        else
          w.launched[r] := true;
          e.id := r;
          e.children := o.ctl_launch[p].children;
          e.inc_sent := false;
          for bb: bank_t do
            e.wait[bb] := o.pending[p][bb];
            if done_now[p][bb] then
              e.wait[bb] := e.wait[bb] - 1;
            endif;
            e.older_writes[bb] := o.unwritten[p][bb];
          end;
          w.launch_queue[p].entry[w.launch_queue[p].count] := e;
          w.launch_queue[p].count := w.launch_queue[p].count + 1;
          w.parent[p].phase := P_IDLE;
          undefine w.parent[p].id;
        endif;
      endif;
      if o.ctl_write[p].valid then
        w.pending[p][o.ctl_write[p].bank] := w.pending[p][o.ctl_write[p].bank] + 1;
      endif;
      w.ctl_launch[p].valid := false;
      undefine w.ctl_launch[p].id;
      undefine w.ctl_launch[p].children;
      w.ctl_write[p].valid := false;
      undefine w.ctl_write[p].bank;
    end;

    -- control: in-order release, one every two cycles
    w.release_gap := false;
    r := o.tail_record;
    if !o.release_gap & o.live_records > 0 & o.launched[r] & o.done[r] then
      assert o.allocated[r] "tail record not allocated";
      assert o.count[r] = 0 "released record has a count";
      assert forall c: child_t do o.child[c].phase = C_FREE | o.child[c].id != r end
        "released record still has a child";
      undefine w.ring[o.base[r]];
      w.allocated[r] := false;
      w.launched[r] := false;
      w.done[r] := false;
      undefine w.base[r];
      undefine w.owner[r];
      w.live_records := w.live_records - 1;
      w.tail_record := (r + 1) % RECORDS;
      w.release_gap := true;
    endif;

    -- The front end is always ready here. The descriptor still waits while
    -- every child slot is busy, and the message model covers a stalled front end.
    if o.descriptors.count > 0 then
      free := 0;
      for c: child_t do
        if o.child[c].phase = C_FREE then free := free + 1; endif;
      end;
      n := o.descriptors.entry[0].children;
      if n <= free then
        r := o.descriptors.entry[0].id;
        for c: child_t do
          if n > 0 & o.child[c].phase = C_FREE then
            w.child[c].phase := C_READ;
            w.child[c].id := r;
            n := n - 1;
          endif;
        end;
        for i := 0 to DESCRIPTOR_QUEUE-1 do
          if i < DESCRIPTOR_QUEUE-1 then
            w.descriptors.entry[i] := w.descriptors.entry[i+1];
          endif;
        end;
        undefine w.descriptors.entry[DESCRIPTOR_QUEUE-1];
        w.descriptors.count := w.descriptors.count - 1;
      endif;
    endif;

    -- banks: reads and new lane entries at the partition input registers
    for bb: bank_t do
      sram_busy[bb] := false;
      clear_output(w.output[bb]);
      w.output_station[bb] := o.output[bb];
    end;
    for p: port_t do
      for stage := 0 to 1 do
        if stage = 0 then
          lane := o.second[p];
        else
          lane := o.far_input[p];
        endif;
        if lane.kind != LANE_NONE then
          b := lane.bank;
          if (stage = 0 & (b != FAR_BANK | lane.kind = LANE_READ)) | stage = 1 then
            if lane.kind = LANE_READ then
              assert !sram_busy[b] "two reads in one bank";
              sram_busy[b] := true;
              assert o.allocated[lane.id] "child reads a released record";
              assert !isundefined(o.ring[lane.line]) "child reads a line that was never written";
              assert o.ring[lane.line] = lane.id "child reads another record's payload";
            elsif lane.kind = LANE_WRITE then
              assert w.write_queue[b][p].count < WRITE_QUEUE "write queue overflow";
              w.write_queue[b][p].entry[w.write_queue[b][p].count].line := lane.line;
              w.write_queue[b][p].entry[w.write_queue[b][p].count].id := lane.id;
              w.write_queue[b][p].count := w.write_queue[b][p].count + 1;
            else
              assert !w.retire_queue[b][p].valid "retire queue overflow";
              w.retire_queue[b][p].valid := true;
              w.retire_queue[b][p].id := lane.id;
            endif;
          endif;
        endif;
      end;
    end;

    -- banks: write slot, increment, then retire
    for bb: bank_t do
      if !sram_busy[bb] then
        picked := false;
        for k: port_t do
          pick := (write_turn[bb] + k) % PORTS;
          if !picked & o.write_queue[bb][pick].count > 0 then
            picked := true;
            l := o.write_queue[bb][pick].entry[0].line;
            r := o.write_queue[bb][pick].entry[0].id;
            assert o.allocated[r] & o.base[r] = l "write lands outside an allocated record";
            assert o.owner[r] = pick "write from a port that does not own the record";
            w.ring[l] := r;
            for i := 0 to WRITE_QUEUE-1 do
              if i < WRITE_QUEUE-1 then
                w.write_queue[bb][pick].entry[i] := w.write_queue[bb][pick].entry[i+1];
              endif;
            end;
            undefine w.write_queue[bb][pick].entry[WRITE_QUEUE-1];
            w.write_queue[bb][pick].count := w.write_queue[bb][pick].count - 1;
            w.output[bb].write_done[pick] := true;
            w.unwritten[pick][bb] := w.unwritten[pick][bb] - 1;
            for i := 0 to LAUNCH_QUEUE-1 do
              if i < w.launch_queue[pick].count then
                if w.launch_queue[pick].entry[i].older_writes[bb] > 0 then
                  w.launch_queue[pick].entry[i].older_writes[bb] := w.launch_queue[pick].entry[i].older_writes[bb] - 1;
                endif;
              endif;
            end;
          endif;
        end;
        write_turn[bb] := (write_turn[bb] + 1) % PORTS;
      endif;

      if bb = FAR_BANK then
        inc := o.inc_far;
      else
        inc := o.inc_second;
      endif;
      if inc.valid & bank_of_record(inc.id) = bb then
        assert w.count[inc.id] = 0 "increment into a count that is not clear";
        w.count[inc.id] := inc.children;
        w.output[bb].inc_done.valid := true;
        w.output[bb].inc_done.id := inc.id;
      endif;

      picked := false;
      for k: port_t do
        pick := (retire_turn + k) % PORTS;
        if !picked & o.retire_queue[bb][pick].valid then
          picked := true;
          r := o.retire_queue[bb][pick].id;
          assert w.count[r] > 0 "decrement ahead of its increment";
          w.count[r] := w.count[r] - 1;
          if w.count[r] = 0 then
            w.output[bb].done.valid := true;
            w.output[bb].done.id := r;
          endif;
          w.output[bb].retire_credit[pick] := true;
          clear_event(w.retire_queue[bb][pick]);
        endif;
      end;
    end;
    retire_turn := (retire_turn + 1) % PORTS;

    -- lanes move one station
    for p: port_t do
      lane := o.second[p];
      if lane.kind != LANE_NONE & lane.kind != LANE_READ & lane.bank = FAR_BANK then
        w.far_input[p] := lane;
      else
        clear_lane(w.far_input[p]);
      endif;
      w.second[p] := o.station[p];
      clear_lane(w.station[p]);
    end;
    w.inc_far := o.inc_second;
    if !o.inc_second.valid | bank_of_record(o.inc_second.id) != FAR_BANK then
      clear_increment(w.inc_far);
    endif;
    w.inc_second := o.inc_station;
    w.inc_station := o.inc_control;

    -- ports issue
    for p: port_t do
      if action[p] = ACTION_WRITE then
        r := o.parent[p].id;
        l := o.base[r];
        b := bank_of_line(l);
        w.station[p].kind := LANE_WRITE;
        w.station[p].bank := b;
        w.station[p].line := l;
        w.station[p].id := r;
        w.write_credit[p][b] := w.write_credit[p][b] + 1;
        w.unwritten[p][b] := w.unwritten[p][b] + 1;
        w.ctl_write[p].valid := true;
        w.ctl_write[p].bank := b;
        w.parent[p].phase := P_LAUNCH;
      elsif action[p] >= ACTION_LAUNCH & action[p] < ACTION_CHILD then
        w.ctl_launch[p].valid := true;
        w.ctl_launch[p].id := o.parent[p].id;
        w.ctl_launch[p].children := action[p] - ACTION_LAUNCH;
        w.parent[p].phase := P_ANSWER;
      elsif action[p] >= ACTION_CHILD then
        r := o.child[action[p] - ACTION_CHILD].id;
        if o.child[action[p] - ACTION_CHILD].phase = C_READ then
          w.station[p].kind := LANE_READ;
          w.station[p].bank := bank_of_line(o.base[r]);
          w.station[p].line := o.base[r];
          w.station[p].id := r;
          w.child[action[p] - ACTION_CHILD].phase := C_RETIRE;
        else
          b := bank_of_record(r);
          w.station[p].kind := LANE_RETIRE;
          w.station[p].bank := b;
          undefine w.station[p].line;
          w.station[p].id := r;
          w.retire_credit[p][b] := w.retire_credit[p][b] + 1;
          w.child[action[p] - ACTION_CHILD].phase := C_FREE;
          undefine w.child[action[p] - ACTION_CHILD].id;
        endif;
      endif;
    end;

    -- deadlock watch after the stop
    if stopped then
      if w = o & !drained() then
        assert stall < STALL_LIMIT "no progress while the ring holds records";
        stall := stall + 1;
      else
        stall := 0;
      endif;
    endif;
  end;
end;

invariant "launched records are allocated"
  forall r: record_t do (w.launched[r] | w.done[r]) -> w.allocated[r] end;
