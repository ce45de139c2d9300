-- Ownership and ordering of operations

-- Two ports of the west side share one bank group of two wave slots. A CALL
-- is a header flit and one beat. Lane masks and frames are left out: the bank
-- group chooses freely whether a CALL fails and whether a RETURN gives a
-- group, an error or both, and whether the group parks. The ownership check
-- is made as the sub-core sends a header, since the ingress skid buffer only
-- retimes the flits. The splitter sends straight to the response crossbar, and
-- the FIFOs keep two places where the design has four or more.

const
  SEQUENCE_DEPTH: 2;
  RSP_CREDITS: 2;
  QUEUE_DEPTH: 1;
  OPS_IN_FLIGHT: 2;
  OPS_TOTAL: 3;
  FIFO_DEPTH: 2;
  EXPECT_DEPTH: 4;

type
  port_t: scalarset(2);
  slot_t: scalarset(2);

  opcode_t: enum { OP_CLAIM, OP_RELEASE, OP_CALL, OP_RETURN };
  kind_t: enum { KIND_CLAIMED, KIND_RELEASED, KIND_RESUME, KIND_PARKED, KIND_ERROR };
  cause_t: enum { CAUSE_NONE, CAUSE_NOT_OWNER, CAUSE_OWNED, CAUSE_RELEASING, CAUSE_CALL, CAUSE_RETURN };
  outcome_t: enum { GROUP, GROUP_AND_ERROR, ERROR_ONLY };

  descriptor_t: record
    port: port_t;
    slot: slot_t;
    kind: kind_t;
    cause: cause_t;
    last: boolean;
  end;

  -- an expected descriptor, or the place of a CALL or RETURN not yet served
  expect_t: record
    served: boolean;
    opcode: opcode_t;
    descriptor: descriptor_t;
  end;

  flit_t: record
    first: boolean;
    opcode: opcode_t;
    hold: boolean;
    slot: slot_t;
    refuse: cause_t;
  end;

  owner_t: record
    valid: boolean;
    owner: port_t;
    releasing: boolean;
  end;

  work_t: record
    port: port_t;
    slot: slot_t;
    first: descriptor_t;
    second: descriptor_t;
    has_second: boolean;
  end;

  sequence_t: record
    count: 0..SEQUENCE_DEPTH;
    work: array [0..SEQUENCE_DEPTH-1] of work_t;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    item: array [0..FIFO_DEPTH-1] of descriptor_t;
  end;

  expected_t: record
    count: 0..EXPECT_DEPTH;
    item: array [0..EXPECT_DEPTH-1] of expect_t;
  end;

  call_t: record
    busy: boolean;
    port: port_t;
    slot: slot_t;
  end;

var
  -- sub-cores
  draining: boolean;
  rsp_ready: array [port_t] of boolean;
  beat_pending: array [port_t] of boolean;
  in_flight: array [port_t] of 0..OPS_IN_FLIGHT;
  expected: array [port_t] of expected_t;

  -- ownership stage and request crossbar
  ownership: array [slot_t] of owner_t;
  checked: array [port_t] of flit_t;
  checked_valid: array [port_t] of boolean;
  call_refused: array [port_t] of boolean;
  req_credit: 0..1;
  locked: boolean;
  lock_port: port_t;

  -- bank group
  credit_owed: boolean;
  call: call_t;
  sequence: sequence_t;
  rsp_credit: 0..RSP_CREDITS;

  -- west response strip
  receive: fifo_t;
  queue: array [port_t] of fifo_t;
  port_out: array [port_t] of descriptor_t;
  port_out_valid: array [port_t] of boolean;

  -- reference ownership, updated by the checks and the drained release
  spec_ownership: array [slot_t] of owner_t;

-- Descriptor FIFOs

procedure push(var f: fifo_t; d: descriptor_t; depth: 0..FIFO_DEPTH);
begin
  assert f.count < depth "descriptor FIFO overflow";
  f.item[f.count] := d;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  assert f.count > 0 "descriptor FIFO underflow";
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < f.count then
      f.item[i] := f.item[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.item[f.count];
end;

function descriptor(p: port_t; s: slot_t; k: kind_t; c: cause_t): descriptor_t;
var d: descriptor_t;
begin
  d.port := p;
  d.slot := s;
  d.kind := k;
  d.cause := c;
  d.last := true;
  return d;
end;

function refused(d: descriptor_t): boolean;
begin
  return d.kind = KIND_ERROR & (d.cause = CAUSE_NOT_OWNER | d.cause = CAUSE_OWNED | d.cause = CAUSE_RELEASING);
end;

-- Expected descriptors of each port, in the order of its operations

procedure expect(p: port_t; d: descriptor_t);
begin
  assert expected[p].count < EXPECT_DEPTH "expected descriptors overflow";
  expected[p].item[expected[p].count].served := true;
  expected[p].item[expected[p].count].descriptor := d;
  expected[p].count := expected[p].count + 1;
end;

procedure expect_later(p: port_t; op: opcode_t);
begin
  assert expected[p].count < EXPECT_DEPTH "expected descriptors overflow";
  expected[p].item[expected[p].count].served := false;
  expected[p].item[expected[p].count].opcode := op;
  expected[p].count := expected[p].count + 1;
end;

-- Replace the place of the oldest unserved operation by its descriptors
procedure serve(p: port_t; op: opcode_t; w: work_t; descriptors: 0..2);
var at: 0..EXPECT_DEPTH; found: boolean;
begin
  found := false;
  for i: 0..EXPECT_DEPTH-1 do
    if !found & i < expected[p].count then
      if !expected[p].item[i].served then
        at := i;
        found := true;
      end;
    end;
  end;
  assert found & expected[p].item[at].opcode = op "operation served out of order";
  if descriptors = 0 then
    for i: 0..EXPECT_DEPTH-2 do
      if i >= at & i + 1 < expected[p].count then
        expected[p].item[i] := expected[p].item[i + 1];
      end;
    end;
    expected[p].count := expected[p].count - 1;
    undefine expected[p].item[expected[p].count];
  else
    expected[p].item[at].descriptor := w.first;
    expected[p].item[at].served := true;
    undefine expected[p].item[at].opcode;
    if descriptors = 2 then
      assert expected[p].count < EXPECT_DEPTH "expected descriptors overflow";
      for i := EXPECT_DEPTH - 1 to 1 by -1 do
        if i > at + 1 & i <= expected[p].count then
          expected[p].item[i] := expected[p].item[i - 1];
        end;
      end;
      expected[p].item[at + 1].served := true;
      expected[p].item[at + 1].descriptor := w.second;
      undefine expected[p].item[at + 1].opcode;
      expected[p].count := expected[p].count + 1;
    end;
  end;
end;

-- Work of one slot inside the bank group, refused operations aside

function slot_in_flight(s: slot_t): boolean;
begin
  for i: 0..SEQUENCE_DEPTH-1 do
    if i < sequence.count then
      if sequence.work[i].slot = s & !refused(sequence.work[i].first) then
        return true;
      end;
    end;
  end;
  return call.busy & call.slot = s;
end;

procedure add_work(w: work_t);
begin
  assert sequence.count < SEQUENCE_DEPTH "operation sequence overflow";
  sequence.work[sequence.count] := w;
  sequence.count := sequence.count + 1;
end;

procedure add_status(p: port_t; s: slot_t; k: kind_t; c: cause_t);
var w: work_t;
begin
  undefine w;
  w.port := p;
  w.slot := s;
  w.first := descriptor(p, s, k, c);
  w.has_second := false;
  add_work(w);
end;

procedure owned_by(s: slot_t; p: port_t);
begin
  assert ownership[s].valid & ownership[s].owner = p "slot served for a port that does not own it";
end;

-- Bank group takes a header

procedure accept_header(p: port_t; f: flit_t; outcome: outcome_t);
var w: work_t;
begin
  assert !call.busy "header during the beats of a CALL";
  assert sequence.count < SEQUENCE_DEPTH "header without room in the operation sequence";
  assert !credit_owed "header without an operation credit";
  credit_owed := true;
  if f.refuse != CAUSE_NONE then
    add_status(p, f.slot, KIND_ERROR, f.refuse);
  elsif f.opcode = OP_CLAIM then
    owned_by(f.slot, p);
    assert !slot_in_flight(f.slot) "CLAIM clears a slot with work in flight";
    add_status(p, f.slot, KIND_CLAIMED, CAUSE_NONE);
  elsif f.opcode = OP_RELEASE then
    owned_by(f.slot, p);
    add_status(p, f.slot, KIND_RELEASED, CAUSE_NONE);
  elsif f.opcode = OP_CALL then
    owned_by(f.slot, p);
    call.busy := true;
    call.port := p;
    call.slot := f.slot;
  else
    owned_by(f.slot, p);
    undefine w;
    w.port := p;
    w.slot := f.slot;
    if outcome = ERROR_ONLY then
      w.first := descriptor(p, f.slot, KIND_ERROR, CAUSE_RETURN);
      w.has_second := false;
    else
      w.first := descriptor(p, f.slot, f.hold ? KIND_PARKED : KIND_RESUME, CAUSE_NONE);
      w.has_second := outcome = GROUP_AND_ERROR;
      if w.has_second then
        w.first.last := false;
        w.second := descriptor(p, f.slot, KIND_ERROR, CAUSE_RETURN);
      end;
    end;
    serve(p, OP_RETURN, w, w.has_second ? 2 : 1);
    add_work(w);
  end;
end;

-- Bank group takes the beat that ends a CALL

procedure accept_beat(p: port_t; fails: boolean);
var w: work_t;
begin
  assert call.busy & call.port = p "beat without a CALL";
  undefine w;
  if fails then
    add_status(p, call.slot, KIND_ERROR, CAUSE_CALL);
    serve(p, OP_CALL, sequence.work[sequence.count - 1], 1);
  else
    serve(p, OP_CALL, w, 0);
    in_flight[p] := in_flight[p] - 1;
  end;
  undefine call;
  call.busy := false;
end;

-- Output register sends a descriptor with a response credit

procedure respond(d: descriptor_t);
begin
  assert rsp_credit > 0 "descriptor without a response credit";
  rsp_credit := rsp_credit - 1;
  push(receive, d, RSP_CREDITS);
  if d.kind = KIND_RELEASED then
    assert ownership[d.slot].releasing "release report for a slot that is not releasing";
    assert !slot_in_flight(d.slot) "slot released with work in flight";
    undefine ownership[d.slot];
    ownership[d.slot].valid := false;
    ownership[d.slot].releasing := false;
    undefine spec_ownership[d.slot];
    spec_ownership[d.slot].valid := false;
    spec_ownership[d.slot].releasing := false;
  end;
end;

procedure retire();
begin
  for i: 0..SEQUENCE_DEPTH-2 do
    if i + 1 < sequence.count then
      sequence.work[i] := sequence.work[i + 1];
    end;
  end;
  sequence.count := sequence.count - 1;
  undefine sequence.work[sequence.count];
end;

function quiet(): boolean;
begin
  for p: port_t do
    if beat_pending[p] | checked_valid[p] | queue[p].count > 0 | port_out_valid[p] then
      return false;
    end;
  end;
  return !call.busy & sequence.count = 0 & receive.count = 0;
end;

startstate
begin
  undefine expected;
  undefine ownership;
  undefine checked;
  undefine lock_port;
  undefine call;
  undefine sequence;
  undefine receive;
  undefine queue;
  undefine port_out;
  undefine spec_ownership;
  for p: port_t do
    rsp_ready[p] := true;
    beat_pending[p] := false;
    in_flight[p] := 0;
    expected[p].count := 0;
    checked_valid[p] := false;
    call_refused[p] := false;
    queue[p].count := 0;
    port_out_valid[p] := false;
  end;
  for s: slot_t do
    ownership[s].valid := false;
    ownership[s].releasing := false;
    spec_ownership[s].valid := false;
    spec_ownership[s].releasing := false;
  end;
  draining := false;
  req_credit := 1;
  locked := false;
  credit_owed := false;
  call.busy := false;
  sequence.count := 0;
  rsp_credit := RSP_CREDITS;
  receive.count := 0;
end;

-- Sub-core sends a header, which the ownership stage checks

ruleset p: port_t; s: slot_t; op: opcode_t; h: boolean do
  rule "send"
    !draining & !checked_valid[p] & !beat_pending[p] & in_flight[p] < OPS_IN_FLIGHT
    & (forall q: port_t do q = p | in_flight[q] + in_flight[p] < OPS_TOTAL end)
    & (op = OP_RETURN | !h)
  ==>
  var f: flit_t; o: owner_t;
  begin
    -- reference outcome
    o := spec_ownership[s];
    if o.releasing then
      expect(p, descriptor(p, s, KIND_ERROR, CAUSE_RELEASING));
    elsif op = OP_CLAIM then
      if o.valid then
        expect(p, descriptor(p, s, KIND_ERROR, CAUSE_OWNED));
      else
        spec_ownership[s].valid := true;
        spec_ownership[s].owner := p;
        expect(p, descriptor(p, s, KIND_CLAIMED, CAUSE_NONE));
      end;
    elsif !o.valid | o.owner != p then
      expect(p, descriptor(p, s, KIND_ERROR, CAUSE_NOT_OWNER));
    elsif op = OP_RELEASE then
      spec_ownership[s].releasing := true;
      expect(p, descriptor(p, s, KIND_RELEASED, CAUSE_NONE));
    else
      expect_later(p, op);
    end;

    -- ownership check
    f.first := true;
    f.opcode := op;
    f.hold := h;
    f.slot := s;
    f.refuse := CAUSE_NONE;
    o := ownership[s];
    if o.releasing then
      f.refuse := CAUSE_RELEASING;
    elsif op = OP_CLAIM then
      if o.valid then
        f.refuse := CAUSE_OWNED;
      else
        ownership[s].valid := true;
        ownership[s].owner := p;
      end;
    elsif !o.valid | o.owner != p then
      f.refuse := CAUSE_NOT_OWNER;
    elsif op = OP_RELEASE then
      ownership[s].releasing := true;
    end;

    checked[p] := f;
    checked_valid[p] := true;
    in_flight[p] := in_flight[p] + 1;
    beat_pending[p] := op = OP_CALL;
    call_refused[p] := op = OP_CALL & f.refuse != CAUSE_NONE;
  end;
end;

-- Sub-core sends the beat of a CALL

ruleset p: port_t do
  rule "send beat"
    beat_pending[p] & !checked_valid[p]
  ==>
  begin
    undefine checked[p];
    checked[p].first := false;
    checked_valid[p] := true;
    beat_pending[p] := false;
  end;
end;

-- Sub-core changes rsp_ready

ruleset p: port_t do
  rule "ready"
    !draining
  ==>
  begin
    rsp_ready[p] := !rsp_ready[p];
  end;
end;

-- Sub-core takes a descriptor

ruleset p: port_t do
  rule "take"
    port_out_valid[p] & rsp_ready[p]
  ==>
  begin
    assert expected[p].count > 0 "descriptor that no operation asked for";
    assert expected[p].item[0].served "descriptor ahead of its operation";
    assert port_out[p] = expected[p].item[0].descriptor "descriptor differs from the specification";
    if port_out[p].last then
      in_flight[p] := in_flight[p] - 1;
    end;
    for i: 0..EXPECT_DEPTH-2 do
      if i + 1 < expected[p].count then
        expected[p].item[i] := expected[p].item[i + 1];
      end;
    end;
    expected[p].count := expected[p].count - 1;
    undefine expected[p].item[expected[p].count];
    port_out_valid[p] := false;
    undefine port_out[p];
  end;
end;

-- Request crossbar forwards a header with the operation credit

ruleset p: port_t; outcome: outcome_t do
  rule "forward header"
    checked_valid[p] & checked[p].first & req_credit = 1 & !locked
    & ((checked[p].opcode = OP_RETURN & checked[p].refuse = CAUSE_NONE) | outcome = GROUP)
  ==>
  begin
    req_credit := 0;
    if checked[p].opcode = OP_CALL & checked[p].refuse = CAUSE_NONE then
      locked := true;
      lock_port := p;
    end;
    accept_header(p, checked[p], outcome);
    checked_valid[p] := false;
    undefine checked[p];
  end;
end;

-- Request crossbar forwards or drops a beat

ruleset p: port_t; fails: boolean do
  rule "forward beat"
    checked_valid[p] & !checked[p].first & (call_refused[p] ? !fails : (locked & lock_port = p))
  ==>
  begin
    if !call_refused[p] then
      locked := false;
      undefine lock_port;
      accept_beat(p, fails);
    end;
    call_refused[p] := false;
    checked_valid[p] := false;
    undefine checked[p];
  end;
end;

-- Bank group returns the operation credit

rule "credit"
  credit_owed & sequence.count + (call.busy ? 1 : 0) < SEQUENCE_DEPTH
==>
begin
  assert req_credit = 0 "operation credit overflow";
  req_credit := 1;
  credit_owed := false;
end;

-- Splitter and table send the next descriptor of the oldest operation

rule "split"
  sequence.count > 0 & rsp_credit > 0
==>
var w: work_t;
begin
  w := sequence.work[0];
  if w.has_second then
    sequence.work[0].first := w.second;
    undefine sequence.work[0].second;
    sequence.work[0].has_second := false;
  else
    retire();
  end;
  respond(w.first);
end;

-- Strip moves the oldest received descriptor to its port

rule "bypass"
  receive.count > 0
  & queue[receive.item[0].port].count = 0
  & !port_out_valid[receive.item[0].port]
==>
var p: port_t;
begin
  p := receive.item[0].port;
  port_out[p] := receive.item[0];
  port_out_valid[p] := true;
  pop(receive);
  assert rsp_credit < RSP_CREDITS "response credit overflow";
  rsp_credit := rsp_credit + 1;
end;

-- Strip queues a descriptor for a stalled port

rule "enqueue"
  receive.count > 0
  & port_out_valid[receive.item[0].port]
  & !rsp_ready[receive.item[0].port]
  & queue[receive.item[0].port].count < QUEUE_DEPTH
==>
var p: port_t;
begin
  p := receive.item[0].port;
  push(queue[p], receive.item[0], QUEUE_DEPTH);
  pop(receive);
  assert rsp_credit < RSP_CREDITS "response credit overflow";
  rsp_credit := rsp_credit + 1;
end;

-- Strip reads a port queue into the empty port output

ruleset p: port_t do
  rule "queue read"
    queue[p].count > 0 & !port_out_valid[p]
  ==>
  begin
    port_out[p] := queue[p].item[0];
    port_out_valid[p] := true;
    pop(queue[p]);
  end;
end;

-- Sub-cores stop sending and take every descriptor

rule "drain"
  !draining
==>
begin
  draining := true;
  for p: port_t do
    rsp_ready[p] := true;
  end;
end;

-- Only a quiet unit may stop while the sub-cores drain it
rule "drained"
  draining & quiet()
==>
begin
  draining := false;
end;
