-- Bank group pipeline, cycle by cycle

-- The wave is cut to four quads with one lane in quad 0 and one in quad 3.
-- Quads 1 and 2 carry no lane but are still read, so the reads, the three
-- landing registers and the credit keep the timing of the design, while only
-- two frames are in play. With four quads the credit thresholds of the design
-- return the credit only once the last read or beat is issued. A stack holds
-- one frame. The banks are not held: a decoded frame takes any value or is
-- uncorrectable, and the reference model works from the frames as decoded.
-- The return PC and depth form one key from two values, and the record index
-- of a frame is its lane number. One wave slot has one reconvergence entry, so
-- the table fills, but the row address compare of the forwarding always
-- matches. The output FIFO keeps three places instead of four, which still
-- lets three groups follow each other through the table, and it holds only
-- the order of its descriptors, which are checked as they leave the table.
-- Both ports sit on one side with two response credits. At most three
-- operations are between the crossbar and the splitter, and the beats of a
-- CALL follow one a cycle. RELEASE, refused operations and a RETURN of lane 1
-- alone are left out, since they take paths that the others take, and so are
-- the depth limit and ECC injection.

const
  QUADS: 4;
  LANES: 2;
  LANDING_QUADS: 3;
  ORDER_DEPTH: 4;
  OUTPUT_DEPTH: 3;
  RSP_CREDITS: 2;
  ENTRIES: 1;
  EXPECT_DEPTH: 8;
  OPS_IN_FLIGHT: 3;

  -- credit thresholds of the operation control, as in the design
  CALL_CREDIT_QUAD: 5;
  CALL_CREDIT_BEAT: 4;
  READ_CREDIT_QUAD: 4;

type
  slot_t: scalarset(1);
  key_t: scalarset(2);
  lane_t: 0..LANES-1;
  quad_t: 0..QUADS-1;
  entry_t: 0..ENTRIES-1;
  order_index_t: 0..ORDER_DEPTH-1;
  mask_t: array [lane_t] of boolean;

  opcode_t: enum { OP_CLAIM, OP_RELEASE, OP_CALL, OP_RETURN };
  kind_t: enum { KIND_CLAIMED, KIND_RELEASED, KIND_RESUME, KIND_PARKED, KIND_ERROR };
  cause_t: enum { CAUSE_NONE, CAUSE_CALL, CAUSE_RETURN };
  header_t: enum { CLAIM, RELEASE, CALL, RETURN_LOW, RETURN_BOTH, PARK_LOW, PARK_BOTH };

  frame_t: record
    key: key_t;
    index: lane_t;
  end;

  flit_t: record
    valid: boolean;
    first: boolean;
    opcode: opcode_t;
    hold: boolean;
    slot: slot_t;
    mask: mask_t;
  end;

  -- a quad on its way through the banks
  read_t: record
    valid: boolean;
    quad: quad_t;
    buffer: 0..1;
    entry: order_index_t;
    pop: boolean;
    bad: boolean;
    frame: frame_t;
  end;

  data_t: record
    bad: boolean;
    key: key_t;
  end;

  landing_t: record
    valid: boolean;
    pop: boolean;
    frame: frame_t;
    entry: order_index_t;
  end;

  buffer_t: record
    busy: boolean;
    complete: boolean;
    have: mask_t;
    frame: array [lane_t] of frame_t;
    first_key: frame_t;
    owner: order_index_t;
  end;

  order_t: record
    is_return: boolean;
    kind: kind_t;
    cause: cause_t;
    slot: slot_t;
    hold: boolean;
    mask: mask_t;
    pc: mask_t;
  end;

  item_t: record
    valid: boolean;
    group: boolean;
    kind: kind_t;
    cause: cause_t;
    slot: slot_t;
    hold: boolean;
    mask: mask_t;
    pc: mask_t;
    frame: frame_t;
  end;

  word_t: record
    mask: mask_t;
    index: lane_t;
  end;

  stage_t: record
    valid: boolean;
    write: boolean;
    uses_entry: boolean;
    write_slot: slot_t;
    write_entry: entry_t;
    forward_last: boolean;
    forward_earlier: boolean;
    kind: kind_t;
    cause: cause_t;
    slot: slot_t;
    mask: mask_t;
    pc: mask_t;
    frame: frame_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
    word: word_t;
  end;

  descriptor_t: record
    last: boolean;
    kind: kind_t;
    cause: cause_t;
    slot: slot_t;
    mask: mask_t;
    pc: mask_t;
    key: key_t;
    index: lane_t;
  end;

  tag_t: record
    valid: boolean;
    key: key_t;
  end;

  table_t: array [slot_t] of array [entry_t] of tag_t;
  rows_t: array [slot_t] of array [entry_t] of word_t;

  -- the reference model's view of a RETURN in the order queue
  ghost_t: record
    popped: mask_t;
    empty: mask_t;
    bad: mask_t;
    frame: array [lane_t] of frame_t;
    grouped: mask_t;
    error_sent: boolean;
  end;

var
  -- request crossbar and response strip
  xbar_credit: boolean;
  xbar_out: flit_t;
  beats_left: 0..QUADS-1;
  in_flight: 0..OPS_IN_FLIGHT;
  strip_held: 0..RSP_CREDITS;

  -- pin registers
  in_flit: flit_t;
  req_credit: boolean;
  credit_return: boolean;

  -- operation control
  call_active: boolean;
  call_quad_count: quad_t;
  call_slot: slot_t;
  call_mask: mask_t;
  call_full: mask_t;
  read_active: boolean;
  read_quad: quad_t;
  read_slot: slot_t;
  read_popped: mask_t;
  read_buffer: 0..1;
  read_entry: order_index_t;
  next_buffer: 0..1;
  order_push: boolean;
  order_in: order_t;
  reserved: 0..ORDER_DEPTH;
  credit_owed: boolean;
  pointer: array [slot_t] of mask_t;

  -- banks
  issue: read_t;
  macro: read_t;
  decoded: read_t;

  -- order queue
  order: array [order_index_t] of order_t;
  order_write: order_index_t;
  order_read: order_index_t;
  order_count: 0..ORDER_DEPTH;

  -- splitter
  fill_pending: boolean;
  fill_assigned: boolean;
  fill_buffer: 0..1;
  fill_entry: order_index_t;
  landing: array [0..LANDING_QUADS-1] of landing_t;
  stream_found: boolean;
  stream_key: frame_t;
  buffer: array [0..1] of buffer_t;
  split_buffer: 0..1;
  split_first: boolean;
  leader_key: frame_t;
  error_pending: boolean;
  item: item_t;

  -- reconvergence table
  tags: table_t;
  rows: rows_t;
  read_data: word_t;
  stage: stage_t;
  write: write_t;
  write_word_earlier: word_t;
  desc_valid: boolean;
  desc_ordinal: 0..OUTPUT_DEPTH;

  -- output sequencer
  fifo: array [0..OUTPUT_DEPTH-1] of 0..OUTPUT_DEPTH;
  fifo_count: 0..OUTPUT_DEPTH;
  side_credits: 0..RSP_CREDITS;

  -- reference model
  ghost: array [order_index_t] of ghost_t;
  spec_tags: table_t;
  spec_rows: rows_t;
  expected: array [0..EXPECT_DEPTH-1] of descriptor_t;
  expected_count: 0..EXPECT_DEPTH;

-- Lanes and quads

function lane_quad(l: lane_t): quad_t;
begin
  return (l = 0) ? 0 : QUADS - 1;
end;

function quad_has_lane(q: quad_t): boolean;
begin
  return q = 0 | q = QUADS - 1;
end;

function quad_lane(q: quad_t): lane_t;
begin
  return (q = 0) ? 0 : 1;
end;

function none(m: mask_t): boolean;
begin
  for l: lane_t do
    if m[l] then return false; end;
  end;
  return true;
end;

function same_descriptor(a: descriptor_t; b: descriptor_t): boolean;
begin
  if a.kind != b.kind | a.cause != b.cause | a.slot != b.slot | a.mask != b.mask then
    return false;
  end;
  if a.kind = KIND_RESUME | a.kind = KIND_PARKED then
    return a.key = b.key & a.index = b.index;
  end;
  return a.pc = b.pc;
end;

-- Reference model: the next descriptor of the oldest operation

procedure expect(d: descriptor_t);
begin
  assert expected_count < EXPECT_DEPTH "reference model overflow";
  if d.last then
    in_flight := in_flight - 1;
  end;
  expected[expected_count] := d;
  expected_count := expected_count + 1;
end;

procedure specify_next();
var
  o: order_t;
  g: ghost_t;
  d: descriptor_t;
  remaining: mask_t;
  group: mask_t;
  leader: lane_t;
  found: boolean;
  hit: boolean;
  at: entry_t;
  free: boolean;
  free_at: entry_t;
begin
  assert order_count > 0 "descriptor without an operation";
  o := order[order_read];
  undefine d;
  d.slot := o.slot;
  if !o.is_return then
    d.kind := o.kind;
    d.cause := o.cause;
    d.mask := o.mask;
    d.pc := o.pc;
    d.last := true;
    if o.kind = KIND_CLAIMED then
      for e: entry_t do
        undefine spec_tags[o.slot][e];
        spec_tags[o.slot][e].valid := false;
        undefine spec_rows[o.slot][e];
      end;
    end;
    expect(d);
    return;
  end;

  g := ghost[order_read];
  found := false;
  for l: lane_t do
    remaining[l] := g.popped[l] & !g.bad[l] & !g.grouped[l];
    if remaining[l] & !found then
      leader := l;
      found := true;
    end;
  end;
  if !found then
    assert !g.error_sent & !(none(g.empty) & none(g.bad)) "descriptor that the specification does not give";
    ghost[order_read].error_sent := true;
    d.kind := KIND_ERROR;
    d.cause := CAUSE_RETURN;
    d.mask := g.empty;
    d.pc := g.bad;
    d.last := true;
    expect(d);
    return;
  end;

  for l: lane_t do
    group[l] := remaining[l] & g.frame[l].key = g.frame[leader].key;
    if group[l] then
      ghost[order_read].grouped[l] := true;
    end;
  end;
  d.kind := KIND_RESUME;
  d.cause := CAUSE_NONE;
  d.mask := group;
  d.key := g.frame[leader].key;
  d.index := g.frame[leader].index;
  d.last := none(g.empty) & none(g.bad);
  for l: lane_t do
    if remaining[l] & !group[l] then
      d.last := false;
    end;
  end;
  hit := false;
  free := false;
  for e: entry_t do
    if spec_tags[o.slot][e].valid then
      if spec_tags[o.slot][e].key = d.key then
        hit := true;
        at := e;
      end;
    elsif !free then
      free := true;
      free_at := e;
    end;
  end;
  if hit then
    for l: lane_t do
      d.mask[l] := group[l] | spec_rows[o.slot][at].mask[l];
    end;
    d.index := spec_rows[o.slot][at].index;
    if o.hold then
      d.kind := KIND_PARKED;
      spec_rows[o.slot][at].mask := d.mask;
    else
      undefine spec_tags[o.slot][at];
      spec_tags[o.slot][at].valid := false;
      undefine spec_rows[o.slot][at];
    end;
  elsif o.hold & free then
    d.kind := KIND_PARKED;
    spec_tags[o.slot][free_at].valid := true;
    spec_tags[o.slot][free_at].key := d.key;
    spec_rows[o.slot][free_at].mask := group;
    spec_rows[o.slot][free_at].index := d.index;
  end;
  expect(d);
end;

startstate
begin
  undefine xbar_out;
  xbar_out.valid := false;
  xbar_credit := true;
  beats_left := 0;
  in_flight := 0;
  strip_held := 0;
  undefine in_flit;
  in_flit.valid := false;
  req_credit := false;
  credit_return := false;

  call_active := false;
  call_quad_count := 0;
  undefine call_slot;
  undefine call_mask;
  undefine call_full;
  read_active := false;
  read_quad := 0;
  undefine read_slot;
  undefine read_popped;
  undefine read_buffer;
  undefine read_entry;
  next_buffer := 0;
  order_push := false;
  undefine order_in;
  reserved := 0;
  credit_owed := false;
  clear pointer;

  undefine issue;
  issue.valid := false;
  undefine macro;
  macro.valid := false;
  undefine decoded;
  decoded.valid := false;

  undefine order;
  order_write := 0;
  order_read := 0;
  order_count := 0;

  fill_pending := false;
  fill_assigned := false;
  fill_buffer := 0;
  undefine fill_entry;
  undefine landing;
  for q: 0..LANDING_QUADS-1 do
    landing[q].valid := false;
  end;
  stream_found := false;
  undefine stream_key;
  undefine buffer;
  for b: 0..1 do
    buffer[b].busy := false;
    buffer[b].complete := false;
    clear buffer[b].have;
  end;
  split_buffer := 0;
  split_first := true;
  undefine leader_key;
  error_pending := false;
  undefine item;
  item.valid := false;

  undefine tags;
  for s: slot_t do
    for e: entry_t do
      tags[s][e].valid := false;
    end;
  end;
  undefine rows;
  undefine read_data;
  undefine stage;
  stage.valid := false;
  stage.write := false;
  undefine write;
  write.valid := false;
  undefine write_word_earlier;
  desc_valid := false;
  undefine desc_ordinal;

  undefine fifo;
  fifo_count := 0;
  side_credits := RSP_CREDITS;

  undefine ghost;
  spec_tags := tags;
  undefine spec_rows;
  undefine expected;
  expected_count := 0;
end;

-- Canonical form of a state. The order queue and the frame buffers use their
-- indices only relative to each other, so the model rotates the queue until
-- its head is entry 0 and swaps the buffers until the splitter works on
-- buffer 0. This only merges states that behave alike.

function shift(i: order_index_t; turn: order_index_t): order_index_t;
begin
  return (i + ORDER_DEPTH - turn) % ORDER_DEPTH;
end;

procedure canonical();
var
  turn: order_index_t;
  old_order: array [order_index_t] of order_t;
  old_ghost: array [order_index_t] of ghost_t;
  old_buffer: buffer_t;
begin
  if fill_assigned & forall q: 0..LANDING_QUADS-1 do !landing[q].valid end then
    undefine fill_entry;
  end;

  -- drop the contents that no later cycle reads
  for b: 0..1 do
    for l: lane_t do
      if !buffer[b].have[l] then
        undefine buffer[b].frame[l];
      end;
    end;
  end;
  for t: slot_t do
    for e: entry_t do
      if !tags[t][e].valid
         & !(stage.valid & stage.write & stage.write_slot = t & stage.write_entry = e)
         & !(write.valid & write.slot = t & write.entry = e) then
        undefine rows[t][e];
      end;
    end;
  end;

  turn := order_read;
  if turn != 0 then
    old_order := order;
    old_ghost := ghost;
    for i: order_index_t do
      order[shift(i, turn)] := old_order[i];
      ghost[shift(i, turn)] := old_ghost[i];
    end;
    order_read := 0;
    order_write := shift(order_write, turn);
    if read_active then read_entry := shift(read_entry, turn); end;
    if !isundefined(fill_entry) then fill_entry := shift(fill_entry, turn); end;
    if issue.valid then issue.entry := shift(issue.entry, turn); end;
    if macro.valid then macro.entry := shift(macro.entry, turn); end;
    if decoded.valid then decoded.entry := shift(decoded.entry, turn); end;
    for q: 0..LANDING_QUADS-1 do
      if landing[q].valid then landing[q].entry := shift(landing[q].entry, turn); end;
    end;
    for b: 0..1 do
      if buffer[b].busy then buffer[b].owner := shift(buffer[b].owner, turn); end;
    end;
  end;

  if split_buffer = 1 then
    old_buffer := buffer[0];
    buffer[0] := buffer[1];
    buffer[1] := old_buffer;
    split_buffer := 0;
    next_buffer := 1 - next_buffer;
    fill_buffer := 1 - fill_buffer;
    if read_active then read_buffer := 1 - read_buffer; end;
    if issue.valid then issue.buffer := 1 - issue.buffer; end;
    if macro.valid then macro.buffer := 1 - macro.buffer; end;
    if decoded.valid then decoded.buffer := 1 - decoded.buffer; end;
  end;
end;

-- One clock cycle. The request crossbar may send a flit, a quad leaving the
-- macros takes any frame, and the strip may free a receive slot.

procedure cycle(next_flit: flit_t; data: data_t; back: boolean);
var
  -- decoded this cycle
  header: boolean;
  is_claim: boolean;
  is_release: boolean;
  is_call: boolean;
  is_return: boolean;
  beat: boolean;
  call_now: boolean;
  call_q: quad_t;
  call_s: slot_t;
  call_m: mask_t;
  call_last: boolean;
  full_total: mask_t;
  call_error: boolean;
  return_popped: mask_t;
  return_empty: mask_t;
  return_entry: order_index_t;
  read_issue: boolean;
  bank_ready: boolean;
  order_room: boolean;
  credit: boolean;
  next_issue: read_t;
  next_order_push: boolean;
  next_order_in: order_t;

  fill_assign: boolean;
  fill_ready: boolean;
  direct: boolean;
  copy: array [0..LANDING_QUADS-1] of boolean;
  prior_found: boolean;
  quad_key: frame_t;
  quad_found: boolean;
  lanes_written: array [0..1] of mask_t;
  key: frame_t;
  match: mask_t;
  have_next: mask_t;
  next_key: frame_t;
  next_found: boolean;
  last: boolean;
  head_valid: boolean;
  head: order_t;
  head_error: boolean;
  token_go: boolean;
  error_go: boolean;
  split_go: boolean;
  group_go: boolean;
  finish: boolean;
  issue_item: boolean;
  pop_order: boolean;
  issue_ready: boolean;
  next_item: item_t;

  hit: boolean;
  hit_index: entry_t;
  slot_full: boolean;
  free_index: entry_t;
  group: boolean;
  claim: boolean;
  park_hit: boolean;
  allocate: boolean;
  resume_hit: boolean;
  entry_write: boolean;
  read_enable: boolean;
  entry_word: word_t;
  merged: word_t;
  next_stage: stage_t;
  next_write: write_t;
  next_desc: descriptor_t;

  head_out: 0..OUTPUT_DEPTH;
  sent_header: boolean;
  desc_valid_now: boolean;
  desc_now: 0..OUTPUT_DEPTH;
  fifo_was_empty: boolean;
  out_valid: boolean;
  out_send: boolean;
  credit_available: boolean;
begin
  ----------------------------------------------------------------
  -- operation control, on the flit in the input register
  header := in_flit.valid & in_flit.first;
  is_claim := header & in_flit.opcode = OP_CLAIM;
  is_release := header & in_flit.opcode = OP_RELEASE;
  is_call := header & in_flit.opcode = OP_CALL;
  is_return := header & in_flit.opcode = OP_RETURN;
  beat := in_flit.valid & !in_flit.first & call_active;
  assert !(in_flit.valid & !in_flit.first & !call_active) "beat without a CALL";
  assert !(header & call_active) "header during the beats of a CALL";

  call_now := is_call | beat;
  call_q := is_call ? 0 : call_quad_count;
  if is_call then
    call_s := in_flit.slot;
    call_m := in_flit.mask;
    clear full_total;
  elsif beat then
    call_s := call_slot;
    call_m := call_mask;
    full_total := call_full;
  end;
  call_last := beat & call_quad_count = QUADS - 1;
  call_error := false;
  if call_now then
    for l: lane_t do
      if lane_quad(l) = call_q & call_m[l] then
        full_total[l] := pointer[call_s][l];
      end;
    end;
    call_error := !none(full_total);
  end;

  clear return_popped;
  clear return_empty;
  if is_return then
    for l: lane_t do
      return_popped[l] := in_flit.mask[l] & pointer[in_flit.slot][l];
      return_empty[l] := in_flit.mask[l] & !pointer[in_flit.slot][l];
    end;
  end;

  -- the RETURN's order entry follows a push that is leaving now
  return_entry := (order_write + (order_push ? 1 : 0)) % ORDER_DEPTH;

  ----------------------------------------------------------------
  -- splitter: buffer assignment and the reads waiting for it
  fill_assign := fill_pending & !buffer[fill_buffer].busy;
  fill_ready := fill_assigned | fill_assign;
  read_issue := read_active & (read_quad < LANDING_QUADS | fill_ready);

  -- bank access, registered at the macro inputs
  undefine next_issue;
  next_issue.valid := false;
  if is_return then
    next_issue.valid := true;
    next_issue.quad := 0;
    next_issue.buffer := next_buffer;
    next_issue.entry := return_entry;
    next_issue.pop := return_popped[quad_lane(0)];
  elsif !call_now & read_issue then
    next_issue.valid := true;
    next_issue.quad := read_quad;
    next_issue.buffer := read_buffer;
    next_issue.entry := read_entry;
    next_issue.pop := quad_has_lane(read_quad) & read_popped[quad_lane(read_quad)];
  end;
  assert !((call_now | is_return) & read_issue) "two bank accesses in one cycle";

  -- queue one order entry per operation, a CALL only on an error
  next_order_push := is_claim | is_release | is_return | (call_last & call_error);
  undefine next_order_in;
  if call_last then
    next_order_in.is_return := false;
    next_order_in.kind := KIND_ERROR;
    next_order_in.cause := CAUSE_CALL;
    next_order_in.slot := call_slot;
    next_order_in.hold := false;
    next_order_in.mask := full_total;
    clear next_order_in.pc;
  elsif header then
    next_order_in.is_return := is_return;
    next_order_in.kind := KIND_ERROR;
    next_order_in.cause := CAUSE_RETURN;
    next_order_in.slot := in_flit.slot;
    next_order_in.hold := in_flit.hold;
    next_order_in.mask := in_flit.mask;
    clear next_order_in.pc;
    if is_claim then
      next_order_in.kind := KIND_CLAIMED;
      next_order_in.cause := CAUSE_NONE;
      clear next_order_in.mask;
    end;
    if is_release then
      next_order_in.kind := KIND_RELEASED;
      next_order_in.cause := CAUSE_NONE;
      clear next_order_in.mask;
    end;
    if is_return then
      next_order_in.mask := return_empty;
    end;
  end;

  -- return the credit once the next operation cannot meet a busy bank
  bank_ready := (!call_active | call_quad_count >= CALL_CREDIT_QUAD | (beat & call_quad_count >= CALL_CREDIT_BEAT))
              & !is_call & !is_return
              & (!read_active | read_quad >= READ_CREDIT_QUAD);
  order_room := order_count + reserved + (header ? 1 : 0) < ORDER_DEPTH;
  credit := (credit_owed | header) & bank_ready & order_room;

  ----------------------------------------------------------------
  -- splitter: decoded quads go to the buffer or wait in a landing register
  direct := decoded.valid & (decoded.quad >= LANDING_QUADS | fill_ready);
  for q: 0..LANDING_QUADS-1 do
    copy[q] := fill_assigned & landing[q].valid;
  end;

  -- find the first leader while the quads are decoded
  quad_found := decoded.valid & decoded.pop & !decoded.bad;
  if quad_found then
    quad_key := decoded.frame;
  else
    undefine quad_key;
  end;
  prior_found := stream_found & decoded.valid & decoded.quad != 0;

  for b: 0..1 do
    clear lanes_written[b];
    if direct & decoded.buffer = b & quad_has_lane(decoded.quad) then
      lanes_written[b][quad_lane(decoded.quad)] := quad_found;
    end;
    for q: 0..LANDING_QUADS-1 do
      if copy[q] & fill_buffer = b & quad_has_lane(q) then
        lanes_written[b][quad_lane(q)] := landing[q].pop;
      end;
    end;
  end;

  -- split the current buffer, one group a cycle
  head_valid := order_count > 0;
  if head_valid then
    head := order[order_read];
    head_error := !none(head.mask) | !none(head.pc);
  else
    undefine head;
    head_error := false;
  end;
  issue_ready := (item.valid ? 1 : 0) + (stage.valid ? 1 : 0) + (desc_valid ? 1 : 0) + fifo_count < OUTPUT_DEPTH;
  token_go := head_valid & !head.is_return & issue_ready;
  error_go := head_valid & head.is_return & error_pending & issue_ready;
  split_go := head_valid & head.is_return & !error_pending & buffer[split_buffer].complete & issue_ready;

  clear match;
  clear have_next;
  next_found := false;
  undefine key;
  undefine next_key;
  if split_go & !none(buffer[split_buffer].have) then
    key := split_first ? buffer[split_buffer].first_key : leader_key;
    for l: lane_t do
      match[l] := buffer[split_buffer].have[l] & buffer[split_buffer].frame[l].key = key.key;
      have_next[l] := buffer[split_buffer].have[l] & !match[l];
      if have_next[l] & !next_found then
        next_key := buffer[split_buffer].frame[l];
        next_found := true;
      end;
    end;
  end;
  last := none(have_next);
  group_go := split_go & !none(buffer[split_buffer].have);
  finish := split_go & (none(buffer[split_buffer].have) | last);
  issue_item := token_go | error_go | group_go | (finish & head_error & !group_go);
  pop_order := token_go | error_go | (finish & !(head_error & group_go));

  undefine next_item;
  next_item.valid := issue_item;
  if issue_item then
    specify_next();
    next_item.slot := head.slot;
    next_item.hold := head.hold;
    if group_go then
      next_item.group := true;
      next_item.kind := KIND_RESUME;
      next_item.cause := CAUSE_NONE;
      next_item.mask := match;
      clear next_item.pc;
      next_item.frame := key;
    else
      next_item.group := false;
      next_item.kind := head.kind;
      next_item.cause := head.cause;
      next_item.mask := head.mask;
      next_item.pc := head.pc;
    end;
  end;
  if pop_order & head.is_return then
    for l: lane_t do
      assert !(ghost[order_read].popped[l] & !ghost[order_read].bad[l] & !ghost[order_read].grouped[l]) "lane of a RETURN never grouped";
    end;
    assert ghost[order_read].error_sent | (none(ghost[order_read].empty) & none(ghost[order_read].bad)) "RETURN error never sent";
  end;

  ----------------------------------------------------------------
  -- reconvergence table, first cycle: match, decide and read
  group := item.valid & item.group;
  claim := item.valid & !item.group & item.kind = KIND_CLAIMED;
  hit := false;
  slot_full := true;
  undefine hit_index;
  undefine free_index;
  if group then
    for e: entry_t do
      if tags[item.slot][e].valid then
        if tags[item.slot][e].key = item.frame.key then
          hit := true;
          hit_index := e;
        end;
      elsif slot_full then
        slot_full := false;
        free_index := e;
      end;
    end;
  end;
  park_hit := group & item.hold & hit;
  allocate := group & item.hold & !hit & !slot_full;
  resume_hit := group & !item.hold & hit;
  entry_write := park_hit | allocate;
  read_enable := group & hit;

  -- second cycle: merge, with the two writes still ahead of the read forwarded
  if stage.valid then
    if stage.forward_last then
      entry_word := write.word;
    elsif stage.forward_earlier then
      entry_word := write_word_earlier;
    else
      entry_word := read_data;
    end;
    if stage.uses_entry then
      for l: lane_t do
        merged.mask[l] := entry_word.mask[l] | stage.mask[l];
      end;
      merged.index := entry_word.index;
    else
      merged.mask := stage.mask;
      if stage.kind = KIND_RESUME | stage.kind = KIND_PARKED then
        merged.index := stage.frame.index;
      else
        undefine merged.index;
      end;
    end;
  end;

  undefine next_stage;
  next_stage.valid := item.valid;
  next_stage.write := entry_write;
  if item.valid then
    next_stage.uses_entry := read_enable;
    if entry_write then
      next_stage.write_slot := item.slot;
      next_stage.write_entry := hit ? hit_index : free_index;
    end;
    next_stage.forward_last := read_enable & stage.write & stage.write_slot = item.slot & stage.write_entry = hit_index;
    next_stage.forward_earlier := read_enable & write.valid & write.slot = item.slot & write.entry = hit_index;
    next_stage.kind := item.group ? ((park_hit | allocate) ? KIND_PARKED : KIND_RESUME) : item.kind;
    next_stage.cause := item.cause;
    next_stage.slot := item.slot;
    next_stage.mask := item.mask;
    next_stage.pc := item.pc;
    next_stage.frame := item.frame;
  end;

  undefine next_write;
  next_write.valid := stage.valid & stage.write;
  if next_write.valid then
    next_write.slot := stage.write_slot;
    next_write.entry := stage.write_entry;
    next_write.word := merged;
  end;

  undefine next_desc;
  if stage.valid then
    next_desc.kind := stage.kind;
    next_desc.cause := stage.cause;
    next_desc.slot := stage.slot;
    next_desc.mask := merged.mask;
    next_desc.pc := stage.pc;
    if stage.kind = KIND_RESUME | stage.kind = KIND_PARKED then
      next_desc.key := stage.frame.key;
      next_desc.index := merged.index;
    end;
  end;

  ----------------------------------------------------------------
  -- output sequencer: the FIFO head, or the descriptor register while it is empty
  -- Compare each descriptor with the reference as the descriptor register loads. The
  -- output FIFO is a plain store, so the model keeps only each descriptor's place in
  -- the order there: the number of descriptors that must leave before it.
  if stage.valid then
    assert expected_count > 0 "descriptor that the specification does not give";
    assert same_descriptor(next_desc, expected[0]) "descriptor differs from the specification";
    for i: 0..EXPECT_DEPTH-2 do
      if i + 1 < expected_count then
        expected[i] := expected[i + 1];
      end;
    end;
    expected_count := expected_count - 1;
    undefine expected[expected_count];
  end;

  desc_valid_now := desc_valid;
  if desc_valid then
    desc_now := desc_ordinal;
  end;
  fifo_was_empty := fifo_count = 0;
  out_valid := fifo_count > 0 | desc_valid;
  if fifo_count > 0 then
    head_out := fifo[0];
  elsif desc_valid then
    head_out := desc_ordinal;
  end;
  credit_available := side_credits > 0 | credit_return;
  out_send := out_valid & credit_available;
  if out_send then
    assert head_out = 0 "descriptor leaves out of order";
  end;


  ----------------------------------------------------------------
  -- clock edge: stack pointers
  if is_claim then
    clear pointer[in_flit.slot];
  elsif call_now then
    for l: lane_t do
      if lane_quad(l) = call_q & call_m[l] then
        pointer[call_s][l] := true;
      end;
    end;
  elsif is_return then
    for l: lane_t do
      if return_popped[l] then
        pointer[in_flit.slot][l] := false;
      end;
    end;
  end;

  -- operation control
  if is_call then
    call_active := true;
    call_quad_count := 1;
    call_slot := in_flit.slot;
    call_mask := in_flit.mask;
    call_full := full_total;
  elsif beat then
    if call_last then
      call_active := false;
      call_quad_count := 0;
      undefine call_slot;
      undefine call_mask;
      undefine call_full;
    else
      call_quad_count := call_quad_count + 1;
      call_full := full_total;
    end;
  end;

  if is_return then
    assert !fill_pending "RETURN starts before the previous one has a frame buffer";
    read_active := true;
    read_quad := 1;
    read_slot := in_flit.slot;
    read_popped := return_popped;
    read_buffer := next_buffer;
    read_entry := return_entry;
    fill_pending := true;
    fill_assigned := false;
    fill_buffer := next_buffer;
    fill_entry := return_entry;
    next_buffer := 1 - next_buffer;
    undefine ghost[return_entry];
    ghost[return_entry].popped := return_popped;
    ghost[return_entry].empty := return_empty;
    clear ghost[return_entry].bad;
    clear ghost[return_entry].grouped;
    ghost[return_entry].error_sent := false;
  else
    if read_issue then
      if read_quad = QUADS - 1 then
        read_active := false;
        read_quad := 0;
        undefine read_slot;
        undefine read_popped;
        undefine read_buffer;
        undefine read_entry;
      else
        read_quad := read_quad + 1;
      end;
    end;
    if fill_assign then
      fill_pending := false;
      fill_assigned := true;
    end;
  end;

  credit_owed := (credit_owed | header) & !credit;
  reserved := reserved + (header ? 1 : 0) - (order_push ? 1 : 0) - ((call_last & !call_error) ? 1 : 0);

  -- order queue
  if decoded.valid & decoded.pop & decoded.bad then
    order[decoded.entry].pc[quad_lane(decoded.quad)] := true;
  end;
  if pop_order then
    undefine order[order_read];
    undefine ghost[order_read];
    order_read := (order_read + 1) % ORDER_DEPTH;
  end;
  if order_push then
    assert order_count < ORDER_DEPTH | pop_order "order queue overflow";
    order[order_write] := order_in;
    order_write := (order_write + 1) % ORDER_DEPTH;
  end;
  order_count := order_count + (order_push ? 1 : 0) - (pop_order ? 1 : 0);
  order_push := next_order_push;
  order_in := next_order_in;
  if !order_push then
    undefine order_in;
  end;

  -- reference copy of the decoded frames
  if decoded.valid & decoded.pop then
    ghost[decoded.entry].bad[quad_lane(decoded.quad)] := decoded.bad;
    if !decoded.bad then
      ghost[decoded.entry].frame[quad_lane(decoded.quad)] := decoded.frame;
    end;
  end;

  -- frame buffers
  for b: 0..1 do
    if direct & decoded.buffer = b then
      if fill_assign & fill_buffer = b then
        assert fill_entry = decoded.entry "frames written into a buffer that is not theirs";
      else
        assert buffer[b].busy & buffer[b].owner = decoded.entry "frames written into a buffer that is not theirs";
      end;
      if quad_has_lane(decoded.quad) then
        if quad_found then
          buffer[b].frame[quad_lane(decoded.quad)] := decoded.frame;
        else
          undefine buffer[b].frame[quad_lane(decoded.quad)];
        end;
      end;
      if decoded.quad = QUADS - 1 then
        if prior_found then
          buffer[b].first_key := stream_key;
        else
          buffer[b].first_key := quad_key;
        end;
      end;
    end;
    for q: 0..LANDING_QUADS-1 do
      if copy[q] & fill_buffer = b then
        assert landing[q].entry = buffer[b].owner "landing quad copied into another RETURN's buffer";
        if quad_has_lane(q) then
          buffer[b].frame[quad_lane(q)] := landing[q].frame;
        end;
      end;
    end;

    if fill_assign & fill_buffer = b then
      assert !buffer[b].busy "frame buffer assigned while busy";
      buffer[b].busy := true;
      buffer[b].complete := false;
      buffer[b].have := lanes_written[b];
      buffer[b].owner := fill_entry;
    elsif finish & split_buffer = b then
      undefine buffer[b];
      buffer[b].busy := false;
      buffer[b].complete := false;
      clear buffer[b].have;
    else
      if direct & decoded.buffer = b & decoded.quad = QUADS - 1 then
        buffer[b].complete := true;
      end;
      if group_go & split_buffer = b then
        for l: lane_t do
          assert !lanes_written[b][l] "frame written into the buffer being split";
        end;
        buffer[b].have := have_next;
      else
        for l: lane_t do
          buffer[b].have[l] := buffer[b].have[l] | lanes_written[b][l];
        end;
      end;
    end;
  end;

  -- landing registers
  for q: 0..LANDING_QUADS-1 do
    if decoded.valid & !direct & decoded.quad = q then
      assert !landing[q].valid "landing register overwritten";
      landing[q].valid := true;
      landing[q].pop := quad_found;
      landing[q].entry := decoded.entry;
      if quad_found then
        landing[q].frame := decoded.frame;
      else
        undefine landing[q].frame;
      end;
    elsif copy[q] then
      undefine landing[q];
      landing[q].valid := false;
    end;
  end;

  -- leader of the first group
  if decoded.valid then
    if !prior_found then
      stream_key := quad_key;
    end;
    stream_found := prior_found | quad_found;
  end;

  -- Forget the leader once the last quad has passed, since quad 0 of the next
  -- RETURN ignores it. This only merges states that behave alike.
  if decoded.valid & decoded.quad = QUADS - 1 then
    stream_found := false;
    undefine stream_key;
  end;

  -- splitter
  if finish then
    split_buffer := 1 - split_buffer;
    split_first := true;
  elsif group_go then
    split_first := false;
  end;
  if finish & head_error & group_go then
    error_pending := true;
  elsif error_go then
    error_pending := false;
  end;
  if finish then
    undefine leader_key;
  elsif group_go then
    leader_key := next_key;
  end;
  if group_go & split_first & !finish then
    undefine buffer[split_buffer].first_key;
  end;

  -- banks
  decoded := macro;
  if macro.valid & macro.pop then
    decoded.bad := data.bad;
    if !data.bad then
      decoded.frame.key := data.key;
      decoded.frame.index := quad_lane(macro.quad);
    end;
  end;
  macro := issue;
  issue := next_issue;

  -- reconvergence table
  if read_enable then
    read_data := rows[item.slot][hit_index];
  else
    undefine read_data;
  end;
  if write.valid then
    rows[write.slot][write.entry] := write.word;
  end;
  if claim then
    for e: entry_t do
      undefine tags[item.slot][e];
      tags[item.slot][e].valid := false;
      undefine rows[item.slot][e];
    end;
  elsif allocate then
    tags[item.slot][free_index].valid := true;
    tags[item.slot][free_index].key := item.frame.key;
  elsif resume_hit then
    undefine tags[item.slot][hit_index];
    tags[item.slot][hit_index].valid := false;
    undefine rows[item.slot][hit_index];
  end;
  desc_valid := stage.valid;
  if next_stage.valid & next_stage.forward_earlier then
    write_word_earlier := write.word;
  else
    undefine write_word_earlier;
  end;
  write := next_write;
  stage := next_stage;
  item := next_item;

  -- output FIFO
  if out_send & fifo_count > 0 then
    for i: 0..OUTPUT_DEPTH-2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;
  if desc_valid_now & !(out_send & fifo_was_empty) then
    assert fifo_count < OUTPUT_DEPTH "output FIFO overflow";
    fifo[fifo_count] := desc_now;
    fifo_count := fifo_count + 1;
  end;
  if out_send then
    for i: 0..OUTPUT_DEPTH-1 do
      if i < fifo_count then
        fifo[i] := fifo[i] - 1;
      end;
    end;
  end;
  if desc_valid then
    desc_ordinal := fifo_count;
  else
    undefine desc_ordinal;
  end;
  assert side_credits + (credit_return ? 1 : 0) - (out_send ? 1 : 0) <= RSP_CREDITS "response credit overflow";
  side_credits := side_credits + (credit_return ? 1 : 0) - (out_send ? 1 : 0);

  ----------------------------------------------------------------
  -- request crossbar, which sends with its operation credit
  sent_header := next_flit.valid & next_flit.first;
  assert !(req_credit & xbar_credit & !sent_header) "operation credit overflow";
  in_flit := xbar_out;
  xbar_out := next_flit;
  if sent_header & next_flit.opcode = OP_CALL then
    beats_left := QUADS - 1;
  elsif next_flit.valid & !next_flit.first then
    beats_left := beats_left - 1;
  end;
  xbar_credit := (xbar_credit & !sent_header) | req_credit;
  if sent_header then
    in_flight := in_flight + 1;
  end;
  if call_last & !call_error then
    in_flight := in_flight - 1;
  end;
  req_credit := credit;

  -- response strip, which frees a receive slot when it likes
  strip_held := strip_held - (back ? 1 : 0) + (out_send ? 1 : 0);
  credit_return := back;

  canonical();
end;

-- Inputs of one cycle

function frame_due(): boolean;
begin
  return macro.valid & macro.pop;
end;

function idle_flit(): flit_t;
var f: flit_t;
begin
  undefine f;
  f.valid := false;
  return f;
end;

function beat_flit(): flit_t;
var f: flit_t;
begin
  undefine f;
  f.valid := true;
  f.first := false;
  return f;
end;

function header_flit(op: header_t; s: slot_t): flit_t;
var f: flit_t;
begin
  f.valid := true;
  f.first := true;
  f.slot := s;
  f.hold := op = PARK_LOW | op = PARK_BOTH;
  f.mask[0] := true;
  f.mask[1] := !(op = RETURN_LOW | op = PARK_LOW);
  switch op
    case CLAIM: f.opcode := OP_CLAIM;
    case RELEASE: f.opcode := OP_RELEASE;
    case CALL: f.opcode := OP_CALL;
    else f.opcode := OP_RETURN;
  end;
  return f;
end;

function good_frame(k: key_t): data_t;
var d: data_t;
begin
  d.bad := false;
  d.key := k;
  return d;
end;

function bad_frame(): data_t;
var d: data_t;
begin
  undefine d;
  d.bad := true;
  return d;
end;

function no_frame(): data_t;
var d: data_t;
begin
  undefine d;
  d.bad := false;
  return d;
end;

function header_allowed(op: header_t): boolean;
begin
  return op != RELEASE & op != RETURN_LOW & op != PARK_LOW & xbar_credit & beats_left = 0 & in_flight < OPS_IN_FLIGHT;
end;

ruleset back: boolean do
  rule "idle"
    (back -> strip_held > 0) & !frame_due() & beats_left = 0
  ==>
  begin
    cycle(idle_flit(), no_frame(), back);
  end;

  rule "idle, bad frame"
    (back -> strip_held > 0) & frame_due() & beats_left = 0
  ==>
  begin
    cycle(idle_flit(), bad_frame(), back);
  end;

  rule "beat"
    (back -> strip_held > 0) & beats_left > 0 & !frame_due()
  ==>
  begin
    cycle(beat_flit(), no_frame(), back);
  end;

  rule "beat, bad frame"
    (back -> strip_held > 0) & beats_left > 0 & frame_due()
  ==>
  begin
    cycle(beat_flit(), bad_frame(), back);
  end;

  ruleset k: key_t do
    rule "idle, frame"
      (back -> strip_held > 0) & frame_due() & beats_left = 0
    ==>
    begin
      cycle(idle_flit(), good_frame(k), back);
    end;

    rule "beat, frame"
      (back -> strip_held > 0) & beats_left > 0 & frame_due()
    ==>
    begin
      cycle(beat_flit(), good_frame(k), back);
    end;
  end;

  ruleset op: header_t; s: slot_t do
    rule "header"
      (back -> strip_held > 0) & header_allowed(op) & !frame_due()
    ==>
    begin
      cycle(header_flit(op, s), no_frame(), back);
    end;

    rule "header, bad frame"
      (back -> strip_held > 0) & header_allowed(op) & frame_due()
    ==>
    begin
      cycle(header_flit(op, s), bad_frame(), back);
    end;

    ruleset k: key_t do
      rule "header, frame"
        (back -> strip_held > 0) & header_allowed(op) & frame_due()
      ==>
      begin
        cycle(header_flit(op, s), good_frame(k), back);
      end;
    end;
  end;
end;
