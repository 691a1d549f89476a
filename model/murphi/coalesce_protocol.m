-- coalescing protocol between flow steering, the decision, the scheduler,
-- the emit buffer, the template store and egress

const
  CONTEXTS : 2;
  FLOWS : 2;
  SEQ_SPACE : 4;
  SEG_LIMIT : 2;
  FIFO_DEPTH : 2;
  EMIT_DEPTH : 2;
  IN_FLIGHT : 2;
  SEGMENTS : 5;
  REBINDS : 2;
  LOSSES : 2;
  ORDER_SPACE : 4;

  BUG_NO_RESYNC_MARK : false;
  BUG_CLEAR_MARK_AT_CLOSE : false;
  BUG_TEMPLATE_AT_DECISION : false;
  BUG_NO_STALE_CHECK : false;

type
  ctx_t : 0..CONTEXTS-1;
  flow_t : 0..FLOWS-1;
  seq_t : 0..SEQ_SPACE-1;
  count_t : 0..SEG_LIMIT;
  order_t : 0..ORDER_SPACE-1;
  kind_t : enum { DATA, PUSH, OTHER };
  action_t : enum { CLOSE_FIRST, PASS_THROUGH, CLOSE_OPEN, APPEND_CLOSE, APPEND, OPEN };
  entry_kind_t : enum { AGGREGATE, PASS, TEMPLATE };
  delivery_t : enum { ARRIVES, AFTER_GAP, DROPPED };

  desc_t : record
    flow : flow_t;
    seq : seq_t;
  end;

  segment_t : record
    ctx : ctx_t;
    desc : desc_t;
    kind : kind_t;
    new_flow : boolean;
    resync : boolean;
  end;

  binding_t : record
    bound : boolean;
    flow : flow_t;
    flag_due : boolean;
  end;

  context_t : record
    open : boolean;
    next_seq : seq_t;
    count : count_t;
    descs : array [0..SEG_LIMIT-1] of desc_t;
    epoch : boolean;
    template_valid : boolean;
    tag : flow_t;
    suspect : boolean;
    flush_due : boolean;
  end;

  entry_t : record
    kind : entry_kind_t;
    ctx : ctx_t;
    flow : flow_t;
    count : count_t;
    descs : array [0..SEG_LIMIT-1] of desc_t;
    order : order_t;
  end;

var
  tags_collide : boolean;
  segments_left : 0..SEGMENTS;
  rebinds_left : 0..REBINDS;
  losses_left : 0..LOSSES;

  binding : array [ctx_t] of binding_t;
  next_send : array [flow_t] of seq_t;

  resync_due : boolean;
  fifo : array [0..FIFO_DEPTH-1] of segment_t;
  fifo_count : 0..FIFO_DEPTH;
  held : boolean;

  contexts : array [ctx_t] of context_t;

  flush_valid : boolean;
  flush_ctx : ctx_t;
  flush_epoch : boolean;
  flush_window : boolean;

  emit : array [0..EMIT_DEPTH-1] of entry_t;
  emit_count : 0..EMIT_DEPTH;
  decided : order_t;

  template_store : array [ctx_t] of flow_t;

  expected : array [flow_t] of array [0..IN_FLIGHT-1] of seq_t;
  expected_count : array [flow_t] of 0..IN_FLIGHT;
  sent : order_t;

-- tuple tag

function tag_of(f : flow_t) : flow_t;
begin
  if tags_collide then
    return 0;
  end;
  return f;
end;

-- flow bookkeeping

function queued(f : flow_t) : 0..FIFO_DEPTH;
var n : 0..FIFO_DEPTH;
begin
  n := 0;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].desc.flow = f then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function drained(f : flow_t) : boolean;
begin
  return queued(f) = 0 & expected_count[f] = 0;
end;

procedure accept(d : desc_t);
begin
  if expected_count[d.flow] = IN_FLIGHT then
    error "more descriptors in flight than the model tracks";
  end;
  expected[d.flow][expected_count[d.flow]] := d.seq;
  expected_count[d.flow] := expected_count[d.flow] + 1;
end;

procedure leave(d : desc_t);
begin
  if expected_count[d.flow] = 0 then
    error "descriptor left twice";
  end;
  if expected[d.flow][0] != d.seq then
    error "descriptor left out of order or was lost";
  end;
  for i : 0..IN_FLIGHT-2 do
    if i + 1 < expected_count[d.flow] then
      expected[d.flow][i] := expected[d.flow][i+1];
    end;
  end;
  expected_count[d.flow] := expected_count[d.flow] - 1;
  undefine expected[d.flow][expected_count[d.flow]];
end;

-- fifo

procedure pop();
begin
  for i : 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- emit buffer

procedure push(e : entry_t);
begin
  if emit_count = EMIT_DEPTH then
    error "push into a full emit buffer";
  end;
  emit[emit_count] := e;
  emit_count := emit_count + 1;
end;

procedure push_aggregate(c : ctx_t; own : boolean; d : desc_t);
var e : entry_t;
begin
  undefine e;
  e.kind := AGGREGATE;
  e.ctx := c;
  e.count := contexts[c].count;
  for i : 0..SEG_LIMIT-1 do
    if i < contexts[c].count then
      e.descs[i] := contexts[c].descs[i];
    end;
  end;
  if own then
    e.descs[e.count] := d;
    e.count := e.count + 1;
  end;
  if e.count = 0 then
    error "close of an empty aggregate";
  end;
  e.order := decided;
  decided := (decided + 1) % ORDER_SPACE;
  push(e);
end;

procedure push_pass(d : desc_t);
var e : entry_t;
begin
  undefine e;
  e.kind := PASS;
  e.flow := d.flow;
  e.count := 1;
  e.descs[0] := d;
  e.order := decided;
  decided := (decided + 1) % ORDER_SPACE;
  push(e);
end;

procedure push_template(c : ctx_t; f : flow_t);
var e : entry_t;
begin
  undefine e;
  e.kind := TEMPLATE;
  e.ctx := c;
  e.flow := f;
  push(e);
end;

-- aggregate state

procedure close(c : ctx_t);
begin
  contexts[c].open := false;
  contexts[c].count := 0;
  undefine contexts[c].next_seq;
  undefine contexts[c].descs;
  contexts[c].flush_due := false;
end;

procedure open_with(c : ctx_t; d : desc_t);
begin
  contexts[c].open := true;
  contexts[c].epoch := !contexts[c].epoch;
  contexts[c].count := 1;
  contexts[c].descs[0] := d;
  contexts[c].next_seq := (d.seq + 1) % SEQ_SPACE;
end;

-- decision

function rebinds(s : segment_t) : boolean;
begin
  if s.new_flow | contexts[s.ctx].suspect then
    return true;
  end;
  if s.resync & !BUG_NO_RESYNC_MARK then
    return true;
  end;
  if contexts[s.ctx].template_valid then
    if contexts[s.ctx].tag != tag_of(s.desc.flow) then
      return true;
    end;
  end;
  return false;
end;

function in_sequence(s : segment_t) : boolean;
begin
  if contexts[s.ctx].open then
    return contexts[s.ctx].next_seq = s.desc.seq;
  end;
  return false;
end;

function action_of(s : segment_t) : action_t;
var open : boolean;
var passes : boolean;
begin
  open := contexts[s.ctx].open;
  passes := s.kind = OTHER | rebinds(s) | (s.kind = PUSH & !in_sequence(s));
  if open & passes then
    return CLOSE_FIRST;
  end;
  if passes then
    return PASS_THROUGH;
  end;
  if open & !in_sequence(s) then
    return CLOSE_OPEN;
  end;
  if open then
    if s.kind = PUSH | contexts[s.ctx].count + 1 >= SEG_LIMIT then
      return APPEND_CLOSE;
    end;
    return APPEND;
  end;
  return OPEN;
end;

function pushes(s : segment_t) : boolean;
var a : action_t;
begin
  a := action_of(s);
  if a = APPEND then
    return false;
  end;
  if a = OPEN then
    return !contexts[s.ctx].template_valid & !BUG_TEMPLATE_AT_DECISION;
  end;
  return true;
end;

-- steering

ruleset f : flow_t; c : ctx_t do
  rule "steering binds a context to a flow"
    rebinds_left > 0 & !(binding[c].bound & binding[c].flow = f) & drained(f)
  ==>
  begin
    rebinds_left := rebinds_left - 1;
    for d : ctx_t do
      if binding[d].bound & binding[d].flow = f then
        binding[d].bound := false;
        undefine binding[d].flow;
        binding[d].flag_due := false;
      end;
    end;
    binding[c].bound := true;
    binding[c].flow := f;
    binding[c].flag_due := true;
  end;
end;

ruleset c : ctx_t; k : kind_t; delivery : delivery_t do
  rule "steering sends a segment"
    binding[c].bound & segments_left > 0 & (delivery = ARRIVES | losses_left > 0)
    & queued(binding[c].flow) + expected_count[binding[c].flow] < IN_FLIGHT
    & (delivery = DROPPED | fifo_count < FIFO_DEPTH)
  ==>
  var s : segment_t;
  var f : flow_t;
  begin
    f := binding[c].flow;
    segments_left := segments_left - 1;

    -- a segment lost before the port leaves a gap and no mark
    if delivery = AFTER_GAP then
      losses_left := losses_left - 1;
      next_send[f] := (next_send[f] + 1) % SEQ_SPACE;
    end;

    s.ctx := c;
    s.desc.flow := f;
    s.desc.seq := next_send[f];
    s.kind := k;
    s.new_flow := binding[c].flag_due;
    binding[c].flag_due := false;
    next_send[f] := (next_send[f] + 1) % SEQ_SPACE;

    -- a dropped transfer marks the next header written
    if delivery = DROPPED then
      losses_left := losses_left - 1;
      resync_due := true;
    else
      s.resync := resync_due;
      resync_due := false;
      fifo[fifo_count] := s;
      fifo_count := fifo_count + 1;
    end;
  end;
end;

-- a mac reset empties the fifo but not the segment held in p1
rule "mac reset"
  losses_left > 0
==>
var keep : 0..1;
begin
  losses_left := losses_left - 1;
  keep := 0;
  if held then
    keep := 1;
  end;
  for i : 0..FIFO_DEPTH-1 do
    if i >= keep then
      undefine fifo[i];
    end;
  end;
  if fifo_count > keep then
    fifo_count := keep;
  end;
  resync_due := true;
end;

-- scheduler

ruleset c : ctx_t do
  rule "age expiry or register flush of one context"
    contexts[c].open & !contexts[c].flush_due
  ==>
  begin
    contexts[c].flush_due := true;
  end;

  rule "scheduler picks a flush"
    !flush_valid & !held & contexts[c].open & contexts[c].flush_due
  ==>
  begin
    flush_valid := true;
    flush_ctx := c;
    flush_epoch := contexts[c].epoch;
    flush_window := true;
  end;
end;

rule "register flush of all open contexts"
  exists c : ctx_t do contexts[c].open & !contexts[c].flush_due endexists
==>
begin
  for c : ctx_t do
    if contexts[c].open then
      contexts[c].flush_due := true;
    end;
  end;
end;

-- the one decision still ahead of a picked flush has been made, so the flush
-- sees its effect as the bypass shows it in p1
rule "flush operation decided"
  flush_valid & !flush_window
  & (emit_count < EMIT_DEPTH | !contexts[flush_ctx].open)
==>
var c : ctx_t;
var stale : boolean;
begin
  c := flush_ctx;
  stale := !contexts[c].open;
  if !BUG_NO_STALE_CHECK then
    stale := stale | contexts[c].epoch != flush_epoch;
  end;
  if !stale then
    if !contexts[c].flush_due then
      error "flush closed an aggregate that was not due";
    end;
    push_aggregate(c, false, contexts[c].descs[0]);
    close(c);
  end;
  flush_valid := false;
  undefine flush_ctx;
  undefine flush_epoch;
  flush_window := false;
end;

rule "flush slot without a decision ahead"
  flush_valid & flush_window
==>
begin
  flush_window := false;
end;

-- decision at p1

rule "segment decided"
  fifo_count > 0
  & !(flush_valid & !flush_window)
  & (!pushes(fifo[0]) | emit_count < EMIT_DEPTH)
==>
var s : segment_t;
var c : ctx_t;
var a : action_t;
var rebind : boolean;
begin
  s := fifo[0];
  c := s.ctx;
  a := action_of(s);
  rebind := rebinds(s);

  -- resync mark
  if s.resync & !BUG_NO_RESYNC_MARK then
    for d : ctx_t do
      contexts[d].suspect := true;
    end;
    fifo[0].resync := false;
  end;

  if flush_valid then
    flush_window := false;
  end;

  switch a
  case CLOSE_FIRST:
    push_aggregate(c, false, s.desc);
    close(c);
    held := true;
    if BUG_CLEAR_MARK_AT_CLOSE then
      contexts[c].suspect := false;
    end;

    -- the flush picked for this slot yields to the held segment
    if flush_valid then
      flush_valid := false;
      undefine flush_ctx;
      undefine flush_epoch;
    end;

  case PASS_THROUGH:
    push_pass(s.desc);
    if rebind then
      contexts[c].template_valid := false;
      undefine contexts[c].tag;
      contexts[c].suspect := false;
    end;

  case CLOSE_OPEN:
    push_aggregate(c, false, s.desc);
    close(c);
    open_with(c, s.desc);

  case APPEND_CLOSE:
    push_aggregate(c, true, s.desc);
    close(c);

  case APPEND:
    if contexts[c].count >= SEG_LIMIT then
      error "append past the segment limit";
    end;
    contexts[c].descs[contexts[c].count] := s.desc;
    contexts[c].count := contexts[c].count + 1;
    contexts[c].next_seq := (s.desc.seq + 1) % SEQ_SPACE;

  case OPEN:
    open_with(c, s.desc);
    if !contexts[c].template_valid then
      contexts[c].template_valid := true;
      contexts[c].tag := tag_of(s.desc.flow);
      if BUG_TEMPLATE_AT_DECISION then
        template_store[c] := s.desc.flow;
      else
        push_template(c, s.desc.flow);
      end;
    end;
  endswitch;

  if a != CLOSE_FIRST then
    held := false;
    accept(s.desc);
    pop();
  end;
end;

-- rewriter and egress

rule "rewriter takes the oldest entry"
  emit_count > 0
==>
var e : entry_t;
var header : flow_t;
begin
  e := emit[0];
  for i : 0..EMIT_DEPTH-2 do
    emit[i] := emit[i+1];
  end;
  emit_count := emit_count - 1;
  undefine emit[emit_count];

  if e.kind = TEMPLATE then
    template_store[e.ctx] := e.flow;
  else
    if e.kind = AGGREGATE then
      if isundefined(template_store[e.ctx]) then
        error "aggregate with no template written";
      end;
      header := template_store[e.ctx];
    else
      header := e.flow;
    end;

    if e.order != sent then
      error "egress order differs from decision order";
    end;
    sent := (sent + 1) % ORDER_SPACE;

    for i : 0..SEG_LIMIT-1 do
      if i < e.count then
        if e.descs[i].flow != header then
          error "descriptor left under another flow's header";
        end;
        if i > 0 then
          if e.descs[i].seq != (e.descs[i-1].seq + 1) % SEQ_SPACE then
            error "aggregate holds a sequence gap";
          end;
        end;
        leave(e.descs[i]);
      end;
    end;
  end;
end;

ruleset collide : boolean do
  startstate
  begin
    undefine binding;
    undefine fifo;
    undefine contexts;
    undefine emit;
    undefine template_store;
    undefine expected;
    undefine flush_ctx;
    undefine flush_epoch;

    tags_collide := collide;
    segments_left := SEGMENTS;
    rebinds_left := REBINDS;
    losses_left := LOSSES;
    for c : ctx_t do
      binding[c].bound := false;
      binding[c].flag_due := false;
      contexts[c].open := false;
      contexts[c].count := 0;
      contexts[c].epoch := false;
      contexts[c].template_valid := false;
      contexts[c].suspect := false;
      contexts[c].flush_due := false;
    end;
    for f : flow_t do
      next_send[f] := 0;
      expected_count[f] := 0;
    end;
    resync_due := false;
    fifo_count := 0;
    held := false;
    flush_valid := false;
    flush_window := false;
    emit_count := 0;
    decided := 0;
    sent := 0;
  end;
end;

invariant "every accepted descriptor leaves"
  (fifo_count = 0 & emit_count = 0 & !flush_valid
   & forall c : ctx_t do !contexts[c].open endforall)
  -> forall f : flow_t do expected_count[f] = 0 endforall;

invariant "a held segment is at the head of the fifo"
  held -> fifo_count > 0;

liveness "no deadlock"
  fifo_count = 0 & emit_count = 0 & !flush_valid
  & forall c : ctx_t do !contexts[c].open endforall;
