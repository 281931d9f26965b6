-- Alkaid-WFQ grant pipeline, one rule firing per clock cycle
--
-- Left out: tag values and virtual time (each tree node picks freely among
-- its eligible inputs, so the model shows safety and freedom from deadlock
-- but neither the service order nor a bound on waiting), the stale-tag
-- rewrite, function-state repair, header credits and the non-posted and
-- completion classes (a poisoned head is the second class), egress after the
-- header store read, and in_free.
-- Scaled: 2 functions, one per stage-1 node, 2 slots and 2 banks, a write
-- buffer of 2 entries, a PD limit of 2, and a hold after 3 cycles instead of
-- 32. The buffer writes any one of its entries, not the lowest of a bank that
-- the plan names, into a bank that is not read, or none; W0 writes its own
-- bank when that is neither read nor the buffer's. The tree is stage 1, stage
-- 2 and the root. The intake tag path writes the leaf 2 cycles after the
-- enqueue instead of 5. The grant loop keeps the plan's cycles (dequeue G+1,
-- store reads G+2, W_grant G+5) and writes the leaf at G+6 instead of G+7. A
-- header's slot stands for its identity.
-- The environment runs in one of three modes, chosen at the start, because
-- all features at once exceed five minutes. In the credit mode function 0
-- sends posted writes of 1 or 2 data credits and function 1 writes of 1
-- credit, the partner returns credits, and function 1's next-header reads
-- from a bank may be uncorrectable; there are no weight writes. In the weight
-- mode both send writes of 1 credit, function 0 gets weight writes, credits
-- are unlimited and no read fails. In the store mode only function 0 sends,
-- credits are unlimited, and reads of other functions (not modelled) may keep
-- both banks busy in any cycle, so that writes wait in the buffer and a
-- slot's granted and next reads find them there.
-- Deadlock is checked by a rule that, from every reachable state, stops the
-- intake and returns one credit a cycle, and then requires a header to be
-- dequeued, or the pipeline to empty, within PROGRESS_CYCLES cycles.

const
  NUM_FUNCS: 2;
  NUM_NODES: 2;
  NUM_SLOTS: 2;
  NUM_BANKS: 2;
  BUFFER_DEPTH: 2;
  LOOP_STAGES: 6;
  READ_STAGE: 2;
  WGRANT_STAGE: 5;
  STALL_CYCLES: 5;
  HOLD_CYCLES: 3;
  PD_LIMIT: 2;
  WEIGHT_WAIT_MAX: 4;
  PROGRESS_CYCLES: 16;
  POISON_FUNC: 1;
  NUM_ACTIONS: 5;

type
  func_t: 0..NUM_FUNCS-1;
  node_t: 0..NUM_NODES-1;
  slot_t: 0..NUM_SLOTS-1;
  count_t: 0..NUM_SLOTS;
  bank_t: 0..NUM_BANKS-1;
  stage_t: 1..LOOP_STAGES;
  credit_t: 0..2;
  action_t: 0..NUM_ACTIONS-1;
  mode_t: enum { CREDIT_MODE, WEIGHT_MODE, STORE_MODE };

  -- posted with 1 or 2 data credits, poisoned (class 3)
  kind_t: enum { SMALL, LARGE, POISON };
  recip_t: enum { RECIP_A, RECIP_B };
  head_state_t: enum { NO_HEAD, TAGGING, IN_LEAF, GRANTED };

  -- tree candidate, standing for the header in its slot
  cand_t: record
    valid: boolean;
    func: func_t;
    slot: slot_t;
    kind: kind_t;
  end;

  leaf_t: record
    valid: boolean;
    slot: slot_t;
    kind: kind_t;
  end;

  -- one grant on its way round the loop; fields are dropped once used
  grant_t: record
    valid: boolean;
    func: func_t;
    slot: slot_t;
    recip_g: recip_t;
    generation: boolean;
    has_next: boolean;
    next_kind: kind_t;
    recip_n: recip_t;
  end;

  tag_t: record
    valid: boolean;
    func: func_t;
    slot: slot_t;
    kind: kind_t;
    recip: recip_t;
  end;

  -- fresh: pushed in the last cycle, so not yet written from the buffer;
  -- taken: read as a granted slot in the last cycle, so dropped in this one
  write_t: record
    valid: boolean;
    func: func_t;
    slot: slot_t;
    current: boolean;
    fresh: boolean;
    taken: boolean;
  end;

  buffer_t: array [0..BUFFER_DEPTH-1] of write_t;

  state_word_t: record
    recip: recip_t;
    generation: boolean;
  end;

  weight_t: record
    valid: boolean;
    func: func_t;
    recip: recip_t;
    generation: boolean;
  end;

var
  mode: mode_t;

  -- queue controller
  head: array [func_t] of slot_t;
  count: array [func_t] of count_t;
  busy: array [func_t] of boolean;

  -- header store: W0, the write buffer in push order, and whether a slot's
  -- bank word is the header now in the slot
  w0: write_t;
  buffer: buffer_t;
  buffer_count: 0..BUFFER_DEPTH;
  landed: array [func_t] of array [slot_t] of boolean;

  -- intake tag path: copy I read, then copy I data and leaf write
  tag1: tag_t;
  tag2: tag_t;

  -- sorter
  leaf: array [func_t] of leaf_t;
  stage1: array [node_t] of cand_t;
  stage2: array [0..1] of cand_t;
  grant: cand_t;
  prev_valid: boolean;
  prev_func: func_t;

  -- grant loop, stage k holding the grant of cycle G in cycle G+k
  loop: array [stage_t] of grant_t;

  -- function state copies and weights
  copy_i: array [func_t] of state_word_t;
  copy_g: array [func_t] of recip_t;
  pend_valid: array [func_t] of boolean;
  pend_recip: array [func_t] of recip_t;
  weight_req: weight_t;
  rmw1: weight_t;
  rmw2: weight_t;

  -- credit gate, registered eligibility and the posted hold
  avail: credit_t;
  status: array [kind_t] of boolean;
  hold: boolean;
  blocked_cycles: 0..HOLD_CYCLES;

  -- ghosts
  truth: array [func_t] of array [slot_t] of kind_t;
  head_state: array [func_t] of head_state_t;
  head_recip: array [func_t] of recip_t;
  generation: array [func_t] of boolean;
  last_weight: array [func_t] of recip_t;
  weight_wait: 0..WEIGHT_WAIT_MAX;

-- decoding

function bank_of(f: func_t; s: slot_t): bank_t;
begin
  return (s + f) % NUM_BANKS;
end;

function node_of(f: func_t): node_t;
begin
  return f % NUM_NODES;
end;

function dcred(k: kind_t): credit_t;
begin
  switch k
  case SMALL: return 1;
  case LARGE: return 2;
  else return 0;
  end;
end;

function posted(k: kind_t): boolean;
begin
  return k = SMALL | k = LARGE;
end;

function fits(k: kind_t; c: credit_t): boolean;
begin
  return mode != CREDIT_MODE | c >= dcred(k);
end;

-- actions: 0 idle, 1 and 2 small and large writes of function 0, 3 a small
-- write of function 1, 4 a weight write for function 0
function action_func(a: 1..3): func_t;
begin
  return (a <= 2) ? 0 : 1;
end;

function action_kind(a: 1..3): kind_t;
begin
  return (a = 2) ? LARGE : SMALL;
end;

function action_allowed(a: action_t): boolean;
begin
  switch mode
  case CREDIT_MODE: return a <= 3;
  case WEIGHT_MODE: return a != 2 & (a != 4 | !weight_req.valid);
  else return a <= 1;
  end;
end;

-- pipeline queries

function loop_holds(f: func_t; first: stage_t; last: stage_t): boolean;
begin
  for k: stage_t do
    if k >= first & k <= last & loop[k].valid then
      if loop[k].func = f then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a grant of f whose W_grant is not yet formed
function grant_in_flight(f: func_t): boolean;
begin
  return (grant.valid & grant.func = f) | loop_holds(f, 1, WGRANT_STAGE - 1);
end;

-- a weight write for an idle function blocks intake-path starts from the
-- cycle it waits for copy I until its write lands
function weight_block(): boolean;
begin
  if rmw1.valid | rmw2.valid then
    return true;
  end;
  if weight_req.valid then
    return !(busy[weight_req.func] | grant_in_flight(weight_req.func));
  end;
  return false;
end;

-- room for an enqueue whose header reaches W0 in the next cycle: the buffer
-- and W0 less the writes and the drop of this cycle
function space_ok(leaving: 0..BUFFER_DEPTH+1): boolean;
var n: 0..BUFFER_DEPTH+1;
begin
  n := buffer_count;
  if w0.valid then
    n := n + 1;
  end;
  return n < BUFFER_DEPTH + leaving;
end;

function queued(): 0..NUM_FUNCS * NUM_SLOTS;
var n: 0..NUM_FUNCS * NUM_SLOTS;
begin
  n := 0;
  for f: func_t do
    n := n + count[f];
  end;
  return n;
end;

function idle(): boolean;
begin
  return !grant.valid & !tag1.valid & !tag2.valid & !weight_req.valid & !rmw1.valid & !rmw2.valid
       & (forall k: stage_t do !loop[k].valid end)
       & (forall f: func_t do count[f] = 0 & !busy[f] end);
end;

-- store read with the bypass from W0, then the buffer, which holds a slot
-- once at most; ok tells whether the word read is the header now in the slot,
-- and at is the buffer entry read, BUFFER_DEPTH for W0 and none for the bank
procedure read_store(f: func_t; s: slot_t; var ok: boolean; var from_bank: boolean;
                     var at: 0..BUFFER_DEPTH+1);
var found: boolean;
begin
  found := false;
  from_bank := false;
  at := BUFFER_DEPTH + 1;
  if w0.valid then
    if w0.func = f & w0.slot = s then
      found := true;
      ok := w0.current;
      at := BUFFER_DEPTH;
    end;
  end;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < buffer_count then
      if buffer[i].func = f & buffer[i].slot = s then
        assert !found | at = BUFFER_DEPTH "a slot held twice in the write buffer";
        if !found then
          found := true;
          ok := buffer[i].current;
          at := i;
        end;
      end;
    end;
  end;
  if !found then
    from_bank := true;
    ok := landed[f][s];
  end;
end;

-- writes still buffered for a slot no longer hold the header in it
procedure forget_writes(f: func_t; s: slot_t);
begin
  if w0.valid then
    if w0.func = f & w0.slot = s then
      w0.current := false;
    end;
  end;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < buffer_count then
      if buffer[i].func = f & buffer[i].slot = s then
        buffer[i].current := false;
      end;
    end;
  end;
  landed[f][s] := false;
end;

-- an entry leaves the buffer, and those behind it close up
procedure remove_entry(k: 0..BUFFER_DEPTH-1);
var i: 0..BUFFER_DEPTH;
begin
  i := k + 1;
  while i < buffer_count do
    buffer[i-1] := buffer[i];
    i := i + 1;
  end;
  undefine buffer[buffer_count-1];
  buffer_count := buffer_count - 1;
end;

procedure clear_cand(var c: cand_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_grant(var g: grant_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_tag(var t: tag_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_weight(var w: weight_t);
begin
  undefine w;
  w.valid := false;
end;

-- a settled weight of function 0 is renamed RECIP_A, since reciprocals only
-- matter by equality; this keeps the state space from doubling per write
procedure settle_weight();
var v: recip_t;
begin
  v := last_weight[0];
  if v = RECIP_B & !weight_req.valid & !rmw1.valid & !rmw2.valid & !pend_valid[0]
     & copy_i[0].recip = v & copy_g[0] = v
     & (isundefined(head_recip[0]) | head_recip[0] = v)
     & !(tag2.valid & tag2.func = 0 & tag2.recip != v)
     & (forall k: stage_t do
          !loop[k].valid | loop[k].func != 0
          | ((isundefined(loop[k].recip_g) | loop[k].recip_g = v)
             & (isundefined(loop[k].recip_n) | loop[k].recip_n = v))
        end) then
    last_weight[0] := RECIP_A;
    copy_i[0].recip := RECIP_A;
    copy_g[0] := RECIP_A;
    if !isundefined(head_recip[0]) then
      head_recip[0] := RECIP_A;
    end;
    if tag2.valid & tag2.func = 0 then
      tag2.recip := RECIP_A;
    end;
    for k: stage_t do
      if loop[k].valid & loop[k].func = 0 then
        if !isundefined(loop[k].recip_g) then
          loop[k].recip_g := RECIP_A;
        end;
        if !isundefined(loop[k].recip_n) then
          loop[k].recip_n := RECIP_A;
        end;
      end;
    end;
  end;
end;

-- the last-tag generation only matters until W_grant is written, so an idle
-- function whose copy I agrees starts again from false
procedure settle_generation();
begin
  for f: func_t do
    if !busy[f] & !grant_in_flight(f) & !loop_holds(f, WGRANT_STAGE, WGRANT_STAGE)
       & !(rmw1.valid & rmw1.func = f) & !(rmw2.valid & rmw2.func = f)
       & copy_i[f].generation = generation[f] then
      copy_i[f].generation := false;
      generation[f] := false;
    end;
  end;
end;

-- one clock cycle
procedure clock(action: action_t; weight: recip_t; ret: boolean; order: 0..1; poison: boolean;
                busy_banks: boolean; pick: 0..BUFFER_DEPTH-1);
var
  offer: boolean;
  offer_func: func_t;
  offer_kind: kind_t;

  enq: boolean;
  enq_slot: slot_t;
  start: boolean;

  deq: boolean;
  deq_func: func_t;
  count_after: count_t;
  has_next: boolean;

  reads: array [bank_t] of boolean;
  ok: boolean;
  from_bank: boolean;
  next_poisoned: boolean;
  eg_at: 0..BUFFER_DEPTH+1;
  nx_at: 0..BUFFER_DEPTH+1;
  entry_write: boolean;
  entry_bank: bank_t;
  w0_direct: boolean;
  leaving: 0..BUFFER_DEPTH+1;

  wgrant: boolean;
  wg: grant_t;
  recip_n: recip_t;

  wt_taken: boolean;
  rmw_start: boolean;
  rmw_read: state_word_t;
  rmw_write: boolean;

  s1_next: array [node_t] of cand_t;
  s2_in: array [0..1] of cand_t;
  picked: cand_t;
  c: cand_t;
  n_in: 0..2;

  blocked: boolean;
  all_back: boolean;
  consumed: credit_t;

  leaf_a: tag_t;
  leaf_b: grant_t;
  loop_next: array [stage_t] of grant_t;
  e: write_t;
  k: 0..BUFFER_DEPTH;
begin
  offer := action >= 1 & action <= 3;
  if offer then
    offer_func := action_func(action);
    offer_kind := action_kind(action);
  end;

  -- dequeue in G+1
  deq := loop[1].valid;
  if deq then
    deq_func := loop[1].func;
  end;

  -- store reads in G+2: egress slot and next slot, in two banks
  for b: bank_t do
    reads[b] := false;
  end;
  next_poisoned := false;
  eg_at := BUFFER_DEPTH + 1;
  if loop[READ_STAGE].valid then
    alias g: loop[READ_STAGE] do
      read_store(g.func, g.slot, ok, from_bank, eg_at);
      assert ok "egress read returns another header";
      assert !isundefined(truth[g.func][g.slot]) "egress slot already reused";
      reads[bank_of(g.func, g.slot)] := true;
      if g.has_next then
        read_store(g.func, (g.slot + 1) % NUM_SLOTS, ok, from_bank, nx_at);
        assert ok "next-header fetch returns another header";
        assert !reads[bank_of(g.func, (g.slot + 1) % NUM_SLOTS)] "two reads in one bank";
        reads[bank_of(g.func, (g.slot + 1) % NUM_SLOTS)] := true;
        -- only a bank word can carry an uncorrectable error
        next_poisoned := poison & from_bank;
      end;
    end;
  end;

  -- store writes: the picked entry, written at least one cycle before, into a
  -- bank that is not read, and W0 into its own bank when that is free and not
  -- the buffer's; reads of other functions can keep every bank busy
  entry_write := false;
  undefine entry_bank;
  if pick < buffer_count & !busy_banks then
    if !buffer[pick].fresh & !reads[bank_of(buffer[pick].func, buffer[pick].slot)] then
      entry_write := true;
      entry_bank := bank_of(buffer[pick].func, buffer[pick].slot);
    end;
  end;
  w0_direct := false;
  if w0.valid & !busy_banks then
    if !reads[bank_of(w0.func, w0.slot)] & !(entry_write & entry_bank = bank_of(w0.func, w0.slot)) then
      w0_direct := true;
    end;
  end;
  leaving := 0;
  if entry_write then
    leaving := leaving + 1;
  end;
  if w0_direct then
    leaving := leaving + 1;
  end;
  for j := 0 to BUFFER_DEPTH-1 do
    if j < buffer_count then
      if buffer[j].taken & !(entry_write & pick = j) then
        leaving := leaving + 1;
      end;
    end;
  end;

  -- enqueue: a full function or a full buffer stalls; an idle function's start
  -- waits out its own grants of the last STALL_CYCLES cycles and weight writes
  enq := false;
  start := false;
  if offer then
    enq_slot := (head[offer_func] + count[offer_func]) % NUM_SLOTS;
    if count[offer_func] < NUM_SLOTS & space_ok(leaving)
       & (busy[offer_func] | (!loop_holds(offer_func, 1, STALL_CYCLES) & !weight_block())) then
      enq := true;
      start := !busy[offer_func];
    end;
  end;

  -- W_grant in G+5: the next head takes the pending weight; an emptied
  -- function's state gets its last finish tag and the pending weight
  wgrant := false;
  if loop[WGRANT_STAGE].valid then
    wg := loop[WGRANT_STAGE];
    if pend_valid[wg.func] then
      recip_n := pend_recip[wg.func];
    else
      recip_n := wg.recip_g;
    end;
    if wg.has_next then
      assert recip_n = last_weight[wg.func] "next head tagged with an old weight";
    end;
    wgrant := !wg.has_next | pend_valid[wg.func];
  end;

  -- weight apply: pending entry while the function has a head, else a
  -- read-modify-write of copy I once its read port is free; a weight for a
  -- function whose W_grant is formed this cycle waits one cycle
  wt_taken := false;
  rmw_start := false;
  if weight_req.valid then
    if loop[WGRANT_STAGE].valid & loop[WGRANT_STAGE].func = weight_req.func then
      wt_taken := false;
    elsif busy[weight_req.func] | grant_in_flight(weight_req.func) then
      wt_taken := true;
    elsif !tag1.valid & !rmw1.valid & !rmw2.valid then
      wt_taken := true;
      rmw_start := true;
      rmw_read := copy_i[weight_req.func];
    end;
  end;
  rmw_write := rmw2.valid & !wgrant;

  -- stage 1 masks the previous grant
  for n: node_t do
    clear_cand(s1_next[n]);
  end;
  for f: func_t do
    if leaf[f].valid & !(prev_valid & prev_func = f)
       & status[leaf[f].kind] & !(hold & posted(leaf[f].kind)) then
      s1_next[node_of(f)].valid := true;
      s1_next[node_of(f)].func := f;
      s1_next[node_of(f)].slot := leaf[f].slot;
      s1_next[node_of(f)].kind := leaf[f].kind;
    end;
  end;

  -- stage 2 masks the current and the previous grant and keeps the best two
  n_in := 0;
  clear_cand(s2_in[0]);
  clear_cand(s2_in[1]);
  for n: node_t do
    c := stage1[n];
    if c.valid then
      if !(grant.valid & grant.func = c.func) & !(prev_valid & prev_func = c.func)
         & status[c.kind] & !(hold & posted(c.kind)) then
        s2_in[n_in] := c;
        n_in := n_in + 1;
      end;
    end;
  end;

  -- the root masks the current grant and takes the first of its two that
  -- passes the exact credit check
  clear_cand(picked);
  for j := 0 to 1 do
    c := stage2[j];
    if !picked.valid & c.valid then
      if !(grant.valid & grant.func = c.func) & fits(c.kind, avail) & !(hold & posted(c.kind)) then
        picked := c;
      end;
    end;
  end;
  consumed := 0;
  if picked.valid then
    alias f: picked.func do
      assert head_state[f] = IN_LEAF "head granted twice";
      assert count[f] > 0 & picked.slot = head[f] "granted candidate is not the head";
      assert picked.kind = POISON | picked.kind = truth[f][head[f]] "granted head has another header's class or cost";
      head_state[f] := GRANTED;
      if mode = CREDIT_MODE then
        consumed := dcred(picked.kind);
      end;
    end;
  end;

  -- posted hold: a head short of data credits for HOLD_CYCLES cycles stops
  -- the class until no head is short or all its credits are back
  blocked := false;
  for f: func_t do
    if leaf[f].valid & head_state[f] = IN_LEAF then
      if posted(leaf[f].kind) & !fits(leaf[f].kind, avail) then
        blocked := true;
      end;
    end;
  end;
  all_back := avail = PD_LIMIT;

  -- grant loop: copy G read in G, dequeue in G+1
  for k: stage_t do
    clear_grant(loop_next[k]);
  end;
  if grant.valid then
    alias f: grant.func do
      assert copy_g[f] = head_recip[f] "copy G differs from the reciprocal that tagged the head";
      generation[f] := !generation[f];
      loop_next[1].valid := true;
      loop_next[1].func := f;
      loop_next[1].slot := grant.slot;
      loop_next[1].recip_g := copy_g[f];
      loop_next[1].generation := generation[f];
      undefine head_recip[f];
    end;
  end;
  for k := 2 to LOOP_STAGES do
    loop_next[k] := loop[k-1];
  end;
  if deq then
    count_after := count[deq_func] - 1;
    if enq & offer_func = deq_func then
      count_after := count_after + 1;
    end;
    has_next := count_after > 0;
    loop_next[2].has_next := has_next;
    head_state[deq_func] := has_next ? TAGGING : NO_HEAD;
  end;
  if loop[READ_STAGE].valid then
    undefine loop_next[READ_STAGE+1].slot;
    if loop[READ_STAGE].has_next then
      if next_poisoned then
        loop_next[READ_STAGE+1].next_kind := POISON;
      else
        loop_next[READ_STAGE+1].next_kind := truth[loop[READ_STAGE].func][(loop[READ_STAGE].slot + 1) % NUM_SLOTS];
      end;
    end;
  end;
  if loop[WGRANT_STAGE].valid then
    undefine loop_next[WGRANT_STAGE+1].recip_g;
    undefine loop_next[WGRANT_STAGE+1].generation;
    loop_next[WGRANT_STAGE+1].recip_n := recip_n;
  end;
  leaf_b := loop[LOOP_STAGES];
  leaf_a := tag2;

  ----------------------------------------------------------------------------
  -- registers

  -- header store: the buffer's write and the drop of the entry that a granted
  -- read took in the last cycle, then W0 into its bank or the buffer; the
  -- entry that this cycle's granted read takes goes in the next cycle
  -- a write of a header no longer in its slot leaves a stale word
  if entry_write then
    e := buffer[pick];
    landed[e.func][e.slot] := e.current;
    buffer[pick].valid := false;
  end;
  if eg_at < BUFFER_DEPTH then
    buffer[eg_at].taken := true;
  end;
  k := 0;
  while k < buffer_count do
    if !buffer[k].valid | (buffer[k].taken & !(eg_at = k)) then
      remove_entry(k);
      if eg_at < BUFFER_DEPTH & eg_at > k then
        eg_at := eg_at - 1;
      end;
    else
      buffer[k].fresh := false;
      k := k + 1;
    end;
  end;
  if w0.valid then
    for j := 0 to BUFFER_DEPTH-1 do
      if j < buffer_count then
        assert !(buffer[j].func = w0.func & buffer[j].slot = w0.slot) "a slot written again while its old write waits";
      end;
    end;
    if w0_direct then
      landed[w0.func][w0.slot] := w0.current;
    else
      assert buffer_count < BUFFER_DEPTH "write buffer overflow";
      buffer[buffer_count] := w0;
      buffer[buffer_count].fresh := true;
      buffer[buffer_count].taken := eg_at = BUFFER_DEPTH;
      buffer_count := buffer_count + 1;
    end;
  end;
  undefine w0;
  w0.valid := false;
  if loop[READ_STAGE].valid then
    forget_writes(loop[READ_STAGE].func, loop[READ_STAGE].slot);
    undefine truth[loop[READ_STAGE].func][loop[READ_STAGE].slot];
  end;
  if enq then
    -- the slot's granted header is read in G+2 and W0 is searched then
    assert !(grant.valid & grant.func = offer_func & grant.slot = enq_slot)
         & !(loop[1].valid & loop[1].func = offer_func & loop[1].slot = enq_slot)
      "slot written before its granted header is read";
    forget_writes(offer_func, enq_slot);
    truth[offer_func][enq_slot] := offer_kind;
    w0.valid := true;
    w0.func := offer_func;
    w0.slot := enq_slot;
    w0.current := true;
    w0.fresh := false;
    w0.taken := false;
  end;

  -- queue controller
  if deq then
    head[deq_func] := (head[deq_func] + 1) % NUM_SLOTS;
    count[deq_func] := count[deq_func] - 1;
    if !has_next then
      busy[deq_func] := false;
    end;
  end;
  if enq then
    count[offer_func] := count[offer_func] + 1;
    if start then
      busy[offer_func] := true;
      head_state[offer_func] := TAGGING;
    end;
  end;

  -- intake tag path
  clear_tag(tag2);
  if tag1.valid then
    alias f: tag1.func do
      assert copy_i[f].generation = generation[f] "intake path read a stale last finish tag";
      assert copy_i[f].recip = last_weight[f] "head tagged with an old weight";
      tag2 := tag1;
      tag2.recip := copy_i[f].recip;
    end;
  end;
  clear_tag(tag1);
  if start then
    tag1.valid := true;
    tag1.func := offer_func;
    tag1.slot := enq_slot;
    tag1.kind := offer_kind;
  end;

  -- function state writes, W_grant first
  if wgrant then
    copy_i[wg.func].recip := recip_n;
    copy_i[wg.func].generation := wg.generation;
    copy_g[wg.func] := recip_n;
    pend_valid[wg.func] := false;
    undefine pend_recip[wg.func];
  end;
  if rmw_write then
    copy_i[rmw2.func].recip := rmw2.recip;
    copy_i[rmw2.func].generation := rmw2.generation;
    copy_g[rmw2.func] := rmw2.recip;
    clear_weight(rmw2);
  end;
  if rmw1.valid then
    assert !rmw2.valid "weight writes overlap";
    rmw2 := rmw1;
    clear_weight(rmw1);
  end;
  if wt_taken then
    last_weight[weight_req.func] := weight_req.recip;
    if rmw_start then
      rmw1 := weight_req;
      rmw1.generation := rmw_read.generation;
    else
      pend_valid[weight_req.func] := true;
      pend_recip[weight_req.func] := weight_req.recip;
    end;
    clear_weight(weight_req);
  end;
  if weight_req.valid then
    assert weight_wait < WEIGHT_WAIT_MAX "weight write waits too long";
    weight_wait := weight_wait + 1;
  else
    weight_wait := 0;
  end;
  if action = 4 then
    weight_req.valid := true;
    weight_req.func := 0;
    weight_req.recip := weight;
  end;

  -- leaves: the previous grant is invalidated, then the two write ports
  if prev_valid then
    undefine leaf[prev_func];
    leaf[prev_func].valid := false;
  end;
  if leaf_a.valid then
    alias f: leaf_a.func do
      assert !leaf[f].valid "intake path writes a valid leaf";
      leaf[f].valid := true;
      leaf[f].slot := leaf_a.slot;
      leaf[f].kind := leaf_a.kind;
      head_state[f] := IN_LEAF;
      head_recip[f] := leaf_a.recip;
    end;
  end;
  if leaf_b.valid & leaf_b.has_next then
    alias f: leaf_b.func do
      assert !leaf[f].valid "grant loop writes a valid leaf";
      assert leaf_b.next_kind = POISON | leaf_b.next_kind = truth[f][head[f]]
        "next head has another header's class or cost";
      leaf[f].valid := true;
      leaf[f].slot := head[f];
      leaf[f].kind := leaf_b.next_kind;
      head_state[f] := IN_LEAF;
      head_recip[f] := leaf_b.recip_n;
    end;
  end;

  -- tree registers
  stage1 := s1_next;
  if order = 1 & n_in = 2 then
    stage2[0] := s2_in[1];
    stage2[1] := s2_in[0];
  else
    stage2 := s2_in;
  end;
  prev_valid := grant.valid;
  if grant.valid then
    prev_func := grant.func;
  else
    undefine prev_func;
  end;
  grant := picked;
  loop := loop_next;

  -- credits, registered eligibility and the hold
  -- the stages see the counters of the cycle before
  for k: kind_t do
    status[k] := fits(k, avail);
  end;
  assert avail >= consumed "credit overdrawn";
  avail := avail - consumed;
  if ret then
    assert avail < PD_LIMIT "credit returned beyond the limit";
    avail := avail + 1;
  end;
  if hold then
    if !blocked | all_back then
      hold := false;
      blocked_cycles := 0;
    end;
  elsif blocked then
    if blocked_cycles + 1 = HOLD_CYCLES then
      hold := true;
    end;
    blocked_cycles := blocked_cycles + 1;
  else
    blocked_cycles := 0;
  end;

  settle_weight();
  settle_generation();
end;

ruleset m: mode_t do
startstate "after the initialization walk"
begin
  mode := m;
  undefine truth;
  undefine head_recip;
  for f: func_t do
    head[f] := 0;
    count[f] := 0;
    busy[f] := false;
    for s: slot_t do
      landed[f][s] := false;
    end;
    undefine leaf[f];
    leaf[f].valid := false;
    copy_i[f].recip := RECIP_A;
    copy_i[f].generation := false;
    copy_g[f] := RECIP_A;
    pend_valid[f] := false;
    undefine pend_recip[f];
    head_state[f] := NO_HEAD;
    generation[f] := false;
    last_weight[f] := RECIP_A;
  end;
  undefine w0;
  w0.valid := false;
  undefine buffer;
  buffer_count := 0;
  clear_tag(tag1);
  clear_tag(tag2);
  for n: node_t do
    clear_cand(stage1[n]);
  end;
  clear_cand(stage2[0]);
  clear_cand(stage2[1]);
  clear_cand(grant);
  prev_valid := false;
  undefine prev_func;
  for k: stage_t do
    clear_grant(loop[k]);
  end;
  clear_weight(weight_req);
  clear_weight(rmw1);
  clear_weight(rmw2);
  avail := PD_LIMIT;
  for k: kind_t do
    status[k] := true;
  end;
  hold := false;
  blocked_cycles := 0;
  weight_wait := 0;
end;
end;

ruleset action: action_t; weight: recip_t; ret: boolean; order: 0..1; poison: boolean;
        busy_banks: boolean; pick: 0..BUFFER_DEPTH-1 do
rule "clock"
  action_allowed(action)
  & (action = 4 | weight = RECIP_A)
  & (!ret | (mode = CREDIT_MODE & avail < PD_LIMIT))
  & (order = 0 | (stage1[0].valid & stage1[1].valid))
  & (!poison | (mode = CREDIT_MODE & loop[READ_STAGE].valid & loop[READ_STAGE].has_next
                 & loop[READ_STAGE].func = POISON_FUNC))
  & (!busy_banks | (mode = STORE_MODE & (buffer_count > 0 | w0.valid)))
  & (pick = 0 | pick < buffer_count)
==>
begin
  clock(action, weight, ret, order, poison, busy_banks, pick);
end;
end;

-- From every state the intake stops and the partner returns one credit a
-- cycle; a header must then be dequeued, or the pipeline empty, within
-- PROGRESS_CYCLES cycles. Each state on that way is reachable and checked in
-- turn, so every queued header leaves. The state is restored afterwards, so
-- this rule adds no states.
rule "intake stops and credits return"
  !idle()
==>
var
  s_head: array [func_t] of slot_t;
  s_count: array [func_t] of count_t;
  s_busy: array [func_t] of boolean;
  s_w0: write_t;
  s_buffer: buffer_t;
  s_buffer_count: 0..BUFFER_DEPTH;
  s_landed: array [func_t] of array [slot_t] of boolean;
  s_tag1: tag_t;
  s_tag2: tag_t;
  s_leaf: array [func_t] of leaf_t;
  s_stage1: array [node_t] of cand_t;
  s_stage2: array [0..1] of cand_t;
  s_grant: cand_t;
  s_prev_valid: boolean;
  s_prev_func: func_t;
  s_loop: array [stage_t] of grant_t;
  s_copy_i: array [func_t] of state_word_t;
  s_copy_g: array [func_t] of recip_t;
  s_pend_valid: array [func_t] of boolean;
  s_pend_recip: array [func_t] of recip_t;
  s_weight_req: weight_t;
  s_rmw1: weight_t;
  s_rmw2: weight_t;
  s_avail: credit_t;
  s_status: array [kind_t] of boolean;
  s_hold: boolean;
  s_blocked_cycles: 0..HOLD_CYCLES;
  s_truth: array [func_t] of array [slot_t] of kind_t;
  s_head_state: array [func_t] of head_state_t;
  s_head_recip: array [func_t] of recip_t;
  s_generation: array [func_t] of boolean;
  s_last_weight: array [func_t] of recip_t;
  s_weight_wait: 0..WEIGHT_WAIT_MAX;
  cycles: 0..PROGRESS_CYCLES;
  before: 0..NUM_FUNCS * NUM_SLOTS;
begin
  s_head := head; s_count := count; s_busy := busy;
  s_w0 := w0; s_buffer := buffer; s_buffer_count := buffer_count; s_landed := landed;
  s_tag1 := tag1; s_tag2 := tag2;
  s_leaf := leaf; s_stage1 := stage1; s_stage2 := stage2; s_grant := grant;
  s_prev_valid := prev_valid; s_loop := loop;
  undefine s_prev_func;
  if prev_valid then
    s_prev_func := prev_func;
  end;
  s_copy_i := copy_i; s_copy_g := copy_g; s_pend_valid := pend_valid; s_pend_recip := pend_recip;
  s_weight_req := weight_req; s_rmw1 := rmw1; s_rmw2 := rmw2;
  s_avail := avail; s_status := status; s_hold := hold; s_blocked_cycles := blocked_cycles;
  s_truth := truth; s_head_state := head_state; s_head_recip := head_recip;
  s_generation := generation; s_last_weight := last_weight;
  s_weight_wait := weight_wait;

  before := queued();
  cycles := 0;
  while !idle() & queued() = before & cycles < PROGRESS_CYCLES do
    clock(0, RECIP_A, mode = CREDIT_MODE & avail < PD_LIMIT, 0, false, false, 0);
    cycles := cycles + 1;
  end;
  assert idle() | queued() < before "no progress with the intake stopped and credits returning";

  head := s_head; count := s_count; busy := s_busy;
  w0 := s_w0; buffer := s_buffer; buffer_count := s_buffer_count; landed := s_landed;
  tag1 := s_tag1; tag2 := s_tag2;
  leaf := s_leaf; stage1 := s_stage1; stage2 := s_stage2; grant := s_grant;
  prev_valid := s_prev_valid; loop := s_loop;
  undefine prev_func;
  if prev_valid then
    prev_func := s_prev_func;
  end;
  copy_i := s_copy_i; copy_g := s_copy_g; pend_valid := s_pend_valid; pend_recip := s_pend_recip;
  weight_req := s_weight_req; rmw1 := s_rmw1; rmw2 := s_rmw2;
  avail := s_avail; status := s_status; hold := s_hold; blocked_cycles := s_blocked_cycles;
  truth := s_truth; head_state := s_head_state; head_recip := s_head_recip;
  generation := s_generation; last_weight := s_last_weight;
  weight_wait := s_weight_wait;
end;

-- properties

invariant "pending weight only while the function has a head or a W_grant to form"
  forall f: func_t do
    !pend_valid[f] | busy[f] | grant_in_flight(f) | loop_holds(f, WGRANT_STAGE, WGRANT_STAGE)
  end;

invariant "a busy function has its head somewhere"
  forall f: func_t do
    busy[f] = (head_state[f] != NO_HEAD)
  end;
