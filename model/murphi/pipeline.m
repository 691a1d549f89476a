-- p0 to p2, the append cycle, the state rf, the descriptor banks, the emit
-- buffer and the template port, one rule firing per core cycle

const
  CONTEXTS : 2;
  LANES : 2;
  SEG_LIMIT : 4;
  EMIT_DEPTH : 3;
  OPERATIONS : 8;
  ORDER_SPACE : 4;

  BUG_SAME_SLOT_APPEND : false;
  BUG_NO_BYPASS : false;
  BUG_ROW1_PRIORITY : false;

type
  ctx_t : 0..CONTEXTS-1;
  count_t : 0..SEG_LIMIT;
  index_t : 0..SEG_LIMIT-2;
  order_t : 0..ORDER_SPACE-1;
  op_kind_t : enum { IDLE, IN_SEQUENCE, OUT_OF_SEQUENCE, PUSH, NEW_FLOW, FLUSH };
  entry_kind_t : enum { AGGREGATE, PASS, TEMPLATE };

  state_t : record
    next_seq : boolean;
    count : count_t;
  end;

  op_t : record
    kind : op_kind_t;
    ctx : ctx_t;
    flush_epoch : boolean;
  end;

  entry_t : record
    kind : entry_kind_t;
    ctx : ctx_t;
    epoch : boolean;
    bank_count : count_t;
    row0_pending : boolean;
    row1_pending : boolean;
    template : boolean;
    order : order_t;
  end;

  append_t : record
    ctx : ctx_t;
    index : index_t;
    epoch : boolean;
  end;

  flops_t : record
    open : boolean;
    epoch : boolean;
    template_valid : boolean;
    template : boolean;
  end;

var
  phase_b : boolean;
  operations_left : 0..OPERATIONS;

  -- p1 input registers
  p1_valid : boolean;
  p1_op : op_t;
  p1_match : boolean;
  p1_read : state_t;
  p1_held : boolean;

  -- bypass register, the last decision's next state
  bypass_fresh : boolean;
  bypass_ctx : ctx_t;
  bypass_state : state_t;

  -- p2 registers
  p2_valid : boolean;
  p2_ctx : ctx_t;
  p2_state : state_t;
  p2_flops : flops_t;
  p2_push : boolean;
  p2_entry : entry_t;
  p2_append_valid : boolean;
  p2_append : append_t;

  append_valid : boolean;
  append : append_t;

  rf : array [ctx_t] of state_t;
  flops : array [ctx_t] of flops_t;
  banks : array [ctx_t] of array [index_t] of boolean;
  template_store : array [ctx_t] of boolean;

  emit : array [0..EMIT_DEPTH-1] of entry_t;
  emit_count : 0..EMIT_DEPTH;
  decided : order_t;
  sent : order_t;

  reference : array [ctx_t] of state_t;

-- descriptor banks

procedure write_descriptor(a : append_t);
begin
  banks[a.ctx][a.index] := a.epoch;
end;

procedure read_row(e : entry_t; row : 0..1);
var i : 0..SEG_LIMIT;
begin
  for lane : 0..LANES-1 do
    i := row * LANES + lane;
    if i < e.bank_count then
      if isundefined(banks[e.ctx][i]) then
        error "close read a descriptor never written";
      end;
      if banks[e.ctx][i] != e.epoch then
        error "close read a descriptor written by a later aggregate";
      end;
      undefine banks[e.ctx][i];
    end;
  end;
end;

procedure serve_row(n : 0..EMIT_DEPTH-1; row : 0..1);
begin
  read_row(emit[n], row);
  if row = 0 then
    emit[n].row0_pending := false;
  else
    emit[n].row1_pending := false;
  end;
end;

-- one read of all lanes in a b cycle, row 0 first
procedure bank_reads();
var row0 : 0..EMIT_DEPTH;
var row1 : 0..EMIT_DEPTH;
begin
  row0 := EMIT_DEPTH;
  row1 := EMIT_DEPTH;
  for n : 0..EMIT_DEPTH-1 do
    if n < emit_count then
      if emit[n].row0_pending & row0 = EMIT_DEPTH then
        row0 := n;
      end;
      if !emit[n].row0_pending & emit[n].row1_pending & row1 = EMIT_DEPTH then
        row1 := n;
      end;
    end;
  end;
  if BUG_ROW1_PRIORITY & row1 < EMIT_DEPTH then
    serve_row(row1, 1);
  elsif row0 < EMIT_DEPTH then
    serve_row(row0, 0);
  elsif row1 < EMIT_DEPTH then
    serve_row(row1, 1);
  end;
end;

-- rewriter, owner of the template port

procedure rewriter();
var e : entry_t;
begin
  if emit_count > 0 then
    if !emit[0].row0_pending & !emit[0].row1_pending then
      e := emit[0];
      for n : 0..EMIT_DEPTH-2 do
        if n + 1 < emit_count then
          emit[n] := emit[n+1];
        end;
      end;
      emit_count := emit_count - 1;
      undefine emit[emit_count];

      if e.kind = TEMPLATE then
        template_store[e.ctx] := e.template;
      else
        if e.kind = AGGREGATE then
          if isundefined(template_store[e.ctx]) then
            error "aggregate with no template written";
          end;
          if template_store[e.ctx] != e.template then
            error "aggregate left under another template";
          end;
        end;
        if e.order != sent then
          error "egress order differs from decision order";
        end;
        sent := (sent + 1) % ORDER_SPACE;
      end;
    end;
  end;
end;

-- p1 decision

procedure stage_entry(k : entry_kind_t; c : ctx_t; bank_count : count_t);
begin
  p2_push := true;
  undefine p2_entry;
  p2_entry.kind := k;
  p2_entry.ctx := c;
  p2_entry.row0_pending := false;
  p2_entry.row1_pending := false;
  if k = AGGREGATE then
    p2_entry.epoch := flops[c].epoch;
    p2_entry.bank_count := bank_count;
    p2_entry.row0_pending := bank_count > 0;
    p2_entry.row1_pending := bank_count > LANES;
    p2_entry.template := flops[c].template;
  end;
  if k = TEMPLATE then
    p2_entry.template := !flops[c].template;
  else
    p2_entry.order := decided;
    decided := (decided + 1) % ORDER_SPACE;
  end;
end;

procedure stage_append(c : ctx_t; i : count_t; epoch : boolean);
begin
  p2_append_valid := true;
  p2_append.ctx := c;
  p2_append.index := i;
  p2_append.epoch := epoch;
end;

procedure decide();
var op : op_t;
var c : ctx_t;
var st : state_t;
var next : state_t;
var f : flops_t;
var open : boolean;
var in_seq : boolean;
var needs_entry : boolean;
var close_first : boolean;
begin
  op := p1_op;
  c := op.ctx;
  f := flops[c];
  open := f.open;
  undefine next;
  close_first := false;

  -- state from the bypass or the rf
  if open then
    if p1_match & !BUG_NO_BYPASS then
      st := bypass_state;
    else
      st := p1_read;
    end;
    if isundefined(st.count) | isundefined(st.next_seq) then
      error "read of a row being written was used";
    end;
    if st.count != reference[c].count | st.next_seq != reference[c].next_seq then
      error "decision used a stale state";
    end;
    in_seq := (op.kind != OUT_OF_SEQUENCE);
    next := st;
  end;

  needs_entry := true;
  if op.kind = FLUSH then
    needs_entry := open & f.epoch = op.flush_epoch;
  elsif open & (op.kind = IN_SEQUENCE) then
    needs_entry := st.count + 1 >= SEG_LIMIT;
  elsif !open & (op.kind = IN_SEQUENCE | op.kind = OUT_OF_SEQUENCE) then
    needs_entry := !f.template_valid;
  end;

  -- stall while no emit entry is free
  if needs_entry & emit_count = EMIT_DEPTH then
    bypass_fresh := false;
    return;
  end;

  p2_valid := true;
  p2_ctx := c;
  p2_push := false;
  p2_append_valid := false;

  if op.kind = FLUSH then
    -- a flush whose context closed or reopened since the pick does nothing
    if needs_entry then
      stage_entry(AGGREGATE, c, st.count);
      f.open := false;
      undefine next;
    end;
  elsif op.kind = NEW_FLOW & open then
    stage_entry(AGGREGATE, c, st.count);
    f.open := false;
    undefine next;
    close_first := true;
  elsif op.kind = NEW_FLOW | (op.kind = PUSH & !open) then
    stage_entry(PASS, c, 0);
    if op.kind = NEW_FLOW then
      f.template_valid := false;
    end;
  elsif !open then
    f.open := true;
    f.epoch := !f.epoch;
    next.count := 1;
    next.next_seq := true;
    stage_append(c, 0, f.epoch);
    if !f.template_valid then
      stage_entry(TEMPLATE, c, 0);
      f.template_valid := true;
      f.template := !f.template;
    end;
  elsif !in_seq then
    stage_entry(AGGREGATE, c, st.count);
    f.epoch := !f.epoch;
    next.count := 1;
    next.next_seq := !st.next_seq;
    stage_append(c, 0, f.epoch);
  elsif op.kind = PUSH | st.count + 1 >= SEG_LIMIT then
    stage_entry(AGGREGATE, c, st.count);
    f.open := false;
    undefine next;
  else
    next.count := st.count + 1;
    next.next_seq := !st.next_seq;
    stage_append(c, st.count, f.epoch);
  end;

  p2_flops := f;
  p2_state := next;
  reference[c] := next;

  bypass_fresh := true;
  bypass_ctx := c;
  bypass_state := next;

  -- close first holds the segment, which is decided again in the next slot
  if close_first then
    p1_held := true;
  else
    p1_valid := false;
    p1_held := false;
    undefine p1_op;
    undefine p1_read;
    p1_match := false;
  end;
end;

-- p0 issue

procedure issue(k : op_kind_t; c : ctx_t);
begin
  if p1_valid & !p1_held then
    -- stalled in p1, keeps its registers
    return;
  end;
  if !p1_valid then
    if k = IDLE | operations_left = 0 then
      return;
    end;
    if k = FLUSH & !flops[c].open then
      return;
    end;
    operations_left := operations_left - 1;
    p1_valid := true;
    p1_op.kind := k;
    p1_op.ctx := c;
    if k = FLUSH then
      p1_op.flush_epoch := flops[c].epoch;
    end;
  end;

  -- the rf returns unknown data for the row written in this cycle
  if p2_valid & p2_ctx = p1_op.ctx then
    undefine p1_read;
  else
    p1_read := rf[p1_op.ctx];
  end;
  p1_match := bypass_fresh & bypass_ctx = p1_op.ctx;
end;

-- p2 commit

procedure commit();
begin
  if p2_valid then
    rf[p2_ctx] := p2_state;
    flops[p2_ctx] := p2_flops;
    if p2_push then
      if emit_count = EMIT_DEPTH then
        error "push into a full emit buffer";
      end;
      emit[emit_count] := p2_entry;
      emit_count := emit_count + 1;
    end;
    if p2_append_valid then
      if BUG_SAME_SLOT_APPEND then
        write_descriptor(p2_append);
      else
        append_valid := true;
        append := p2_append;
      end;
    end;
  end;
  p2_valid := false;
  p2_push := false;
  p2_append_valid := false;
  undefine p2_ctx;
  undefine p2_state;
  undefine p2_flops;
  undefine p2_entry;
  undefine p2_append;
end;

ruleset k : op_kind_t; c : ctx_t; ready : boolean do
  rule "core cycle"
    !phase_b | (k = IDLE & c = 0)
  ==>
  begin
    if !phase_b then
      issue(k, c);

      -- appends one slot late, then this slot's p2
      if append_valid then
        write_descriptor(append);
        append_valid := false;
        undefine append;
      end;
      commit();
    else
      bank_reads();
      if p1_valid then
        decide();
      else
        bypass_fresh := false;
      end;
    end;

    if ready then
      rewriter();
    end;
    phase_b := !phase_b;
  end;
end;

startstate
begin
  undefine p1_op;
  undefine p1_read;
  undefine bypass_ctx;
  undefine bypass_state;
  undefine p2_ctx;
  undefine p2_state;
  undefine p2_flops;
  undefine p2_entry;
  undefine p2_append;
  undefine append;
  undefine rf;
  undefine banks;
  undefine template_store;
  undefine emit;
  undefine reference;

  phase_b := false;
  operations_left := OPERATIONS;
  p1_valid := false;
  p1_match := false;
  p1_held := false;
  bypass_fresh := false;
  p2_valid := false;
  p2_push := false;
  p2_append_valid := false;
  append_valid := false;
  for c : ctx_t do
    flops[c].open := false;
    flops[c].epoch := false;
    flops[c].template_valid := false;
    flops[c].template := false;
  end;
  emit_count := 0;
  decided := 0;
  sent := 0;
end;

liveness "no deadlock"
  !p1_valid & !p2_valid & !append_valid & emit_count = 0;
