-- Alkaid-WFQ messages between the queue engines, the arbiter and the link partner
--
-- Left out: finish tags and service order (any eligible head may be granted),
-- the class hold rule and poisoned next headers (both in the pipeline model),
-- the bus number and maximum payload registers, and completions (posted and
-- non-posted stand for all three classes, non-posted without data). Sizes are
-- 2 functions, 2 slots per function, a one-entry intake buffer and sequence
-- numbers modulo 2, which is enough because a function never has more than 2
-- headers outstanding and a number is never reused while its header is
-- outstanding. Configuration writes the three limits once each in a fixed
-- order after every reset and then rewrites PD once with the same value.
-- Weights are not values here, only whether one is pending. While rst_n is
-- low and the registered reset has not yet reached the arbiter, only its
-- registered outputs (egress and in_free) still move.

const
  NUM_FUNCS: 2;
  NUM_SLOTS: 2;
  SEQ_MOD: 2;
  INTAKE_DEPTH: 1;
  EGRESS_DEPTH: 2;
  MAX_DCRED: 2;
  PH_SMALL: 1;
  PD_SMALL: 2;
  NPH_LIMIT: 1;
  MAX_CREDIT: 2;

type
  func_t: scalarset(NUM_FUNCS);
  slot_t: 0..NUM_SLOTS-1;
  count_t: 0..NUM_SLOTS;
  seq_t: 0..SEQ_MOD-1;
  class_t: enum { POSTED, NONPOSTED };
  dcred_t: 0..MAX_DCRED;
  ctype_t: enum { PH, PD, NPH };
  credit_t: 0..MAX_CREDIT;
  phase_t: enum { RUN, RESET_FIRST, RESET_HELD, INIT_WALK };

  header_t: record
    func: func_t;
    seq: seq_t;
    class: class_t;
    dcred: dcred_t;
  end;

  kind_t: enum { HEADER, LIMIT, WEIGHT };

  -- one intake transfer; fields of the other kinds stay undefined
  packet_t: record
    kind: kind_t;
    header: header_t;
    ctype: ctype_t;
    limit: credit_t;
    wfunc: func_t;
  end;

  slot_state_t: enum { FREE, QUEUED, LEAVING };

  slot_entry_t: record
    state: slot_state_t;
    header: header_t;
  end;

  egress_entry_t: record
    header: header_t;
    slot: slot_t;
  end;

  sent_t: record
    class: class_t;
    dcred: dcred_t;
  end;

var
  phase: phase_t;
  drain: boolean;

  -- queue engines and configuration
  slot_credits: array [func_t] of count_t;
  next_seq: array [func_t] of seq_t;
  sent: array [func_t] of array [seq_t] of sent_t;
  config_step: 0..4;

  -- arbiter
  intake: array [0..INTAKE_DEPTH-1] of packet_t;
  intake_count: 0..INTAKE_DEPTH;
  slots: array [func_t] of array [slot_t] of slot_entry_t;
  head: array [func_t] of slot_t;
  count: array [func_t] of count_t;
  egress: array [0..EGRESS_DEPTH-1] of egress_entry_t;
  egress_count: 0..EGRESS_DEPTH;
  in_free: array [func_t] of count_t;
  configured: array [ctype_t] of boolean;
  unlimited: array [ctype_t] of boolean;
  limit: array [ctype_t] of credit_t;
  avail: array [ctype_t] of credit_t;
  pend: array [func_t] of boolean;

  -- link partner, 0 advertised meaning unlimited
  advertised: array [ctype_t] of credit_t;
  held: array [ctype_t] of credit_t;
  expect_seq: array [func_t] of seq_t;

-- credit helpers

function header_type(c: class_t): ctype_t;
begin
  if c = POSTED then
    return PH;
  end;
  return NPH;
end;

function has_credit(t: ctype_t; need: credit_t): boolean;
begin
  if need = 0 then
    return true;
  end;
  return configured[t] & (unlimited[t] | avail[t] >= need);
end;

function eligible(h: header_t): boolean;
begin
  if h.class = POSTED then
    return has_credit(PH, 1) & has_credit(PD, h.dcred);
  end;
  return has_credit(NPH, 1);
end;

procedure consume(t: ctype_t; need: credit_t);
begin
  if need > 0 & !unlimited[t] then
    assert avail[t] >= need "credit overdrawn at the gate";
    avail[t] := avail[t] - need;
  end;
end;

procedure refund(t: ctype_t; need: credit_t);
begin
  if need > 0 & !unlimited[t] then
    assert avail[t] + need <= limit[t] "refund above the limit";
    avail[t] := avail[t] + need;
  end;
end;

procedure partner_take(t: ctype_t; need: credit_t);
begin
  if need > 0 & advertised[t] != 0 then
    assert held[t] + need <= advertised[t] "partner receives beyond its credit";
    held[t] := held[t] + need;
  end;
end;

-- counting helpers

function slots_in(f: func_t; st: slot_state_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[f][s].state = st then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_intake(f: func_t): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to INTAKE_DEPTH-1 do
    if i < intake_count then
      if intake[i].kind = HEADER then
        if intake[i].header.func = f then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  return intake_count = 0 & egress_count = 0
       & forall f: func_t do
           slots_in(f, FREE) = NUM_SLOTS & in_free[f] = 0 & slot_credits[f] = NUM_SLOTS
         end;
end;

-- FIFO helpers

procedure push_intake(p: packet_t);
begin
  intake[intake_count] := p;
  intake_count := intake_count + 1;
end;

procedure pop_intake();
var i: 0..INTAKE_DEPTH;
begin
  i := 1;
  while i < INTAKE_DEPTH do
    intake[i-1] := intake[i];
    i := i + 1;
  end;
  undefine intake[INTAKE_DEPTH-1];
  intake_count := intake_count - 1;
end;

procedure pop_egress();
begin
  for i := 0 to EGRESS_DEPTH-2 do
    egress[i] := egress[i+1];
  end;
  undefine egress[EGRESS_DEPTH-1];
  egress_count := egress_count - 1;
end;

-- reset of every party

procedure reset_all();
begin
  undefine intake;
  intake_count := 0;
  undefine slots;
  undefine egress;
  egress_count := 0;
  undefine sent;
  for f: func_t do
    for s: slot_t do
      slots[f][s].state := FREE;
    end;
    head[f] := 0;
    count[f] := 0;
    in_free[f] := 0;
    pend[f] := false;
    slot_credits[f] := NUM_SLOTS;
    next_seq[f] := 0;
    expect_seq[f] := 0;
  end;
  for t: ctype_t do
    configured[t] := false;
    unlimited[t] := false;
    limit[t] := 0;
    avail[t] := 0;
    held[t] := 0;
  end;
  config_step := 0;
end;

-- start after the initialization walk

ruleset link: 0..2 do
startstate "link up"
begin
  phase := INIT_WALK;
  drain := false;
  reset_all();
  advertised[PH] := (link = 1) ? 0 : PH_SMALL;
  advertised[PD] := (link = 2) ? 0 : PD_SMALL;
  advertised[NPH] := NPH_LIMIT;
end;
end;

-- queue engines and configuration

ruleset f: func_t; c: class_t; d: dcred_t do
rule "engine sends header"
  phase = RUN & !drain & slot_credits[f] > 0 & intake_count < INTAKE_DEPTH
  & ((c = POSTED & d > 0) | (c = NONPOSTED & d = 0))
==>
var p: packet_t;
begin
  undefine p;
  p.kind := HEADER;
  p.header.func := f;
  p.header.seq := next_seq[f];
  p.header.class := c;
  p.header.dcred := d;
  assert isundefined(sent[f][next_seq[f]].class) "sequence number reused while outstanding";
  sent[f][next_seq[f]].class := c;
  sent[f][next_seq[f]].dcred := d;
  next_seq[f] := (next_seq[f] + 1) % SEQ_MOD;
  slot_credits[f] := slot_credits[f] - 1;
  push_intake(p);
end;
end;

rule "configuration writes a limit"
  phase = RUN & config_step < 4 & intake_count < INTAKE_DEPTH
==>
var p: packet_t;
begin
  undefine p;
  p.kind := LIMIT;
  switch config_step
  case 0: p.ctype := PH;
  case 1: p.ctype := PD;
  case 2: p.ctype := NPH;
  else p.ctype := PD;
  end;
  p.limit := advertised[p.ctype];
  config_step := config_step + 1;
  push_intake(p);
end;

ruleset f: func_t do
rule "configuration writes a weight"
  phase = RUN & !drain & intake_count < INTAKE_DEPTH
==>
var p: packet_t;
begin
  undefine p;
  p.kind := WEIGHT;
  p.wfunc := f;
  push_intake(p);
end;
end;

ruleset f: func_t do
rule "engine takes in_free"
  in_free[f] > 0
==>
begin
  in_free[f] := in_free[f] - 1;
  -- while rst_n is low the engine holds its credits at the full count
  if phase != RESET_FIRST then
    assert slot_credits[f] < NUM_SLOTS "in_free beyond the slot credits";
    slot_credits[f] := slot_credits[f] + 1;
  end;
end;
end;

-- arbiter

rule "intake takes a header"
  phase = RUN & intake_count > 0 & intake[0].kind = HEADER
==>
var h: header_t;
    s: slot_t;
begin
  h := intake[0].header;
  s := (head[h.func] + count[h.func]) % NUM_SLOTS;
  assert slots[h.func][s].state = FREE "header written into an owned slot";
  slots[h.func][s].state := QUEUED;
  slots[h.func][s].header := h;

  -- an idle function's new head is tagged at once
  if count[h.func] = 0 then
    assert !pend[h.func] "weight pending on an idle function";
  end;
  count[h.func] := count[h.func] + 1;
  pop_intake();
end;

rule "intake takes a limit write"
  phase = RUN & intake_count > 0 & intake[0].kind = LIMIT
==>
var t: ctype_t;
    v: credit_t;
begin
  t := intake[0].ctype;
  v := intake[0].limit;
  if v = 0 then
    unlimited[t] := true;
    avail[t] := 0;
  elsif !configured[t] then
    avail[t] := v;
  else
    -- a later write moves the count by the change, so credits out stay counted
    assert avail[t] + v >= limit[t] "limit lowered below the credits out";
    avail[t] := avail[t] + v - limit[t];
  end;
  configured[t] := true;
  limit[t] := v;
  pop_intake();
end;

rule "intake takes a weight write"
  phase = RUN & intake_count > 0 & intake[0].kind = WEIGHT
==>
var f: func_t;
begin
  f := intake[0].wfunc;
  -- a busy function keeps one pending weight, which a later write replaces
  if count[f] > 0 then
    pend[f] := true;
  end;
  pop_intake();
end;

ruleset f: func_t do
rule "arbiter grants"
  phase = RUN & count[f] > 0 & egress_count < EGRESS_DEPTH
  & eligible(slots[f][head[f]].header)
==>
var h: header_t;
begin
  assert slots[f][head[f]].state = QUEUED "granted head not queued";
  h := slots[f][head[f]].header;
  consume(header_type(h.class), 1);
  if h.class = POSTED then
    consume(PD, h.dcred);
  end;
  slots[f][head[f]].state := LEAVING;
  egress[egress_count].header := h;
  egress[egress_count].slot := head[f];
  egress_count := egress_count + 1;
  head[f] := (head[f] + 1) % NUM_SLOTS;
  count[f] := count[f] - 1;

  -- the next head, or the emptied function's state, takes the pending weight
  pend[f] := false;
end;
end;

procedure release_slot(e: egress_entry_t);
var f: func_t;
begin
  f := e.header.func;
  assert slots[f][e.slot].state = LEAVING "slot freed twice";
  assert slots[f][e.slot].header = e.header "slot holds another header";
  slots[f][e.slot].state := FREE;
  undefine slots[f][e.slot].header;
  in_free[f] := in_free[f] + 1;
end;

procedure partner_check(h: header_t);
begin
  assert h.seq = expect_seq[h.func] "header out of order, lost or duplicated";
  assert !isundefined(sent[h.func][h.seq].class) "header never sent";
  assert sent[h.func][h.seq].class = h.class & sent[h.func][h.seq].dcred = h.dcred
    "header content changed";
  undefine sent[h.func][h.seq];
  expect_seq[h.func] := (expect_seq[h.func] + 1) % SEQ_MOD;
end;

rule "egress sends a header"
  (phase = RUN | phase = RESET_FIRST) & egress_count > 0
==>
var h: header_t;
begin
  h := egress[0].header;
  -- the link is in flow-control initialization and drops it
  if phase = RUN then
    partner_take(header_type(h.class), 1);
    if h.class = POSTED then
      partner_take(PD, h.dcred);
    end;
    partner_check(h);
  end;
  release_slot(egress[0]);
  pop_egress();
end;

rule "egress drops an uncorrectable header"
  phase = RUN & egress_count > 0
==>
var h: header_t;
begin
  h := egress[0].header;
  refund(header_type(h.class), 1);
  if h.class = POSTED then
    refund(PD, h.dcred);
  end;
  -- eg_err_drop names the function, so the partner's record skips this header
  partner_check(h);
  release_slot(egress[0]);
  pop_egress();
end;

-- link partner

ruleset t: ctype_t do
rule "partner returns a credit"
  phase = RUN & held[t] > 0
==>
begin
  held[t] := held[t] - 1;
  assert configured[t] & !unlimited[t] "credit returned for a type never consumed";
  assert avail[t] < limit[t] "more credit returned than consumed";
  avail[t] := avail[t] + 1;
end;
end;

-- reset and drain

rule "rst_n asserted"
  !drain & (phase = RUN | phase = INIT_WALK)
==>
begin
  phase := RESET_FIRST;
  for f: func_t do
    slot_credits[f] := NUM_SLOTS;
  end;
end;

rule "reset reaches the arbiter"
  phase = RESET_FIRST
==>
begin
  reset_all();
  phase := RESET_HELD;
end;

rule "rst_n deasserted"
  phase = RESET_HELD
==>
begin
  phase := INIT_WALK;
end;

rule "initialization walk ends"
  phase = INIT_WALK
==>
begin
  phase := RUN;
end;

rule "engines stop sending"
  !drain & phase = RUN
==>
begin
  drain := true;
end;

-- properties

invariant "slot credits conserved"
  phase = RESET_FIRST
  | forall f: func_t do
      slot_credits[f] + in_intake(f) + NUM_SLOTS - slots_in(f, FREE) + in_free[f] = NUM_SLOTS
    end;

invariant "queue count matches queued slots"
  forall f: func_t do
    count[f] = slots_in(f, QUEUED)
  end;

invariant "gate credits within limits"
  forall t: ctype_t do
    unlimited[t] | avail[t] <= limit[t]
  end;

invariant "partner never over its advertisement"
  forall t: ctype_t do
    advertised[t] = 0 | held[t] <= advertised[t]
  end;

liveness "every queued header leaves once the engines stop"
  drain & quiescent();
