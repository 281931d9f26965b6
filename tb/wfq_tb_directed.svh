// Directed cases of the alkaid_wfq testbench, each built on fixed functions and cycles

  // A weight write is checked against the heads and grants in flight this many cycles after
  // its handshake
  localparam int WEIGHT_CHECK_DELAY = 20;

  // Reset, then one grant at a time against reference tags
  task automatic directed_start(int first_func);
    wait_settled();
    apply_reset(2);
    wait_ready();
    one_at_a_time(first_func);
  endtask

  task automatic directed_end();
    end_one_at_a_time();
    wait_settled();
  endtask

  function automatic item_t directed_item(logic [127:0] hdr, int func, int cls);
    item_t item;
    item.hdr = hdr;
    item.func = 8'(func);
    item.cls = 2'(cls);
    item.force_send = 0;
    item.directed = 1;
    item.gap = 0;
    item.timed = 0;
    return item;
  endfunction

  // The bystander must come between a new head of func that starts from V and one that starts
  // from the right tag, so that a wrong start changes the order
  function automatic void check_between(string label, int func, int bystander, int cost);
    logic [31:0] from_v;
    from_v = ref_vtime + 32'(cost * ref_recip[func]);
    if (!tag_earlier(from_v, ref_leaf_tag[bystander])
        || !tag_earlier(ref_leaf_tag[bystander], ref_leaf_tag[func]))
      fail($sformatf("%s: bench: head of %0d (%08x) not between %08x and the head of %0d (%08x)",
                     label, bystander, ref_leaf_tag[bystander], from_v, func,
                     ref_leaf_tag[func]));
  endfunction

  // ---------------------------------------------------------------------------
  // Start tags from the last finish tag

  // Right after a reset V is 0. Function 20 at weight 14 (reciprocal 4662) is granted one head
  // of cost 1, so that its last finish tag ends in binary 10. Its next head ends at 9324, one
  // below the new head of function 41 at weight 7 (9325), which starts from V.
  task automatic start_low_bits();
    string label;
    label = "start low bits";
    directed_start(3);
    ref_set_weight(20, 14);
    ref_set_weight(41, 7);
    ref_send(20, header_of_cost(1));
    ref_drain(label);
    ref_send(41, header_of_cost(1));
    ref_send(20, header_of_cost(1));
    if (ref_last[20] != 32'd4662 || ref_leaf_tag[20] != 32'd9324 || ref_leaf_tag[41] != 32'd9325)
      fail($sformatf("%s: bench: tags %08x and %08x from last tag %08x", label, ref_leaf_tag[20],
                     ref_leaf_tag[41], ref_last[20]));
    ref_drain(label);
    directed_end();
  endtask

  // The second head of an idle function whose last finish tag is ahead of V starts from that
  // tag, as long as the sorter has not marked the function expired. The second header is
  // taken a fixed number of cycles after the first, and one cycle later in the second round,
  // so that the leaf's expiry flag is sampled in cycles of both parities.
  task automatic expiry_rounds(int func);
    string label;
    int first_at;
    int bystander;
    for (int round = 0; round < 2; round++) begin
      label = $sformatf("expiry of function %0d, round %0d", func, round);
      bystander = (func + 1 + round) % num_funcs;
      ref_send(func, header_of_cost(4));
      first_at = expected[func][0].accepted;
      ref_drain(label);
      ref_send(bystander, header_of_cost(3));
      if (cycle >= first_at + 80 + round)
        fail($sformatf("%s: bench: second header planned too early", label));
      while (cycle < first_at + 80 + round)
        wait_cycles(1);
      ref_send(func, header_of_cost(1));
      check_between(label, func, bystander, 1);
      ref_drain(label);
    end
  endtask

  task automatic expiry_flags();
    directed_start(0);
    expiry_rounds((num_funcs == 128) ? 118 : 86);
    directed_end();
  endtask

  // ---------------------------------------------------------------------------
  // Weight write checked while the emptying grant is in the grant loop

  // The only head of func (weight 1, cost 4) is granted by a returned credit, and a weight
  // write of 2 is checked 1, 2 or 3 cycles later, with the grant in the loop's first, second or
  // third stage. The weight must wait as a pending weight for that grant's state write, which
  // keeps the granted finish tag. The next head (cost 2) then ends after a bystander's head of
  // cost 3 from V, and before it if the last finish tag had been lost.
  task automatic weight_at_grant();
    string label;
    int func;
    int bystander;
    int start;
    int release_at;
    int push_at;
    int seen;
    int reached;
    item_t item;
    for (int stage = 1; stage <= 3; stage++) begin
      label = $sformatf("weight checked at grant stage %0d", stage);
      func = 10 + 16 * stage;
      bystander = func + 1;
      ref_send(func, header_of_cost(4));
      calm();
      start = cycle;
      release_at = start + 30;
      push_at = release_at + release_delay - 6 + stage - WEIGHT_CHECK_DELAY - 2;
      item = directed_item(config_header(32'(func), 32'd2), urange(0, 255), CLS_CFG);
      if (push_at <= cycle)
        fail($sformatf("%s: bench: weight write planned too early", label));
      while (cycle <= release_at || cycle <= push_at) begin
        if (cycle == push_at)
          directed.push_back(item);
        if (cycle == release_at) begin
          partner_grant[CR_PH] = 1;
          seen = egress_total;
        end
        wait_cycles(1);
      end
      wait_sent();
      ref_weight(func, 2);
      weight_taken(func);
      ref_expect(label, func, start, seen);
      reached = config_at + WEIGHT_CHECK_DELAY - (egress_at[func] - 6);
      if (reached != stage)
        fail($sformatf("%s: bench: weight write checked %0d cycles after the grant", label,
                       reached));
      ref_send(bystander, header_of_cost(3));
      ref_send(func, header_of_cost(2));
      check_between(label, func, bystander, 2);
      ref_drain(label);
    end
  endtask

  // Function 83 has two heads of cost 2 queued and is given weight 4, which waits as its pending
  // weight while a weight write of function 84 follows. The next head must take reciprocal
  // 16320, which puts it ahead of a bystander's head of cost 3 from V. With function 84's
  // reciprocal it would come after.
  task automatic pending_behind_write();
    string label;
    label = "pending weight behind another write";
    ref_send(83, header_of_cost(2));
    ref_send(83, header_of_cost(2));
    ref_set_weight(83, 4);
    if (!ref_pend_valid[83])
      fail($sformatf("%s: bench: weight of function 83 not pending", label));
    ref_set_weight(84, 1);
    ref_send(85, header_of_cost(3));
    if (!tag_earlier(ref_leaf_tag[83] + 32'(2 * weight_recip(4)), ref_leaf_tag[85])
        || !tag_earlier(ref_leaf_tag[85], ref_leaf_tag[83] + 32'(2 * weight_recip(1))))
      fail($sformatf("%s: bench: head of function 85 (%08x) not between the next heads that function 83 (%08x) may take",
                     label, ref_leaf_tag[85], ref_leaf_tag[83]));
    ref_drain(label);
  endtask

  task automatic weight_cases();
    directed_start(5);
    // one grant to time the returned credits
    ref_send(8, header_of_cost(1));
    ref_drain("weight cases");
    weight_at_grant();
    pending_behind_write();
    directed_end();
  endtask

  // ---------------------------------------------------------------------------
  // Enqueue and dequeue of one function in one cycle

  // Function 68 starts with four headers queued and is then granted every 13 cycles with
  // every credit open, while a new header is taken every 14 cycles. The handshakes thus move
  // through every cycle of the grant interval, and one lands in a grant cycle, so that its
  // enqueue is folded into the queue count in the same cycle as that grant's dequeue.
  task automatic enqueue_at_dequeue();
    localparam int FUNC = 68;
    localparam int SENDS = 14;
    int next_push;
    int pushes;
    int seen_egress;
    int seen_taken;
    int grants [$];
    int takes [$];
    bit met;
    wait_settled();
    apply_reset(2);
    wait_ready();
    for (int i = 0; i < 4; i++)
      send(make_header(CLS_P, 0), FUNC, CLS_P);
    wait_sent();
    set_limits(0, 0, 0, 0, 0, 0);
    seen_egress = egress_count[FUNC];
    seen_taken = accepted_count[FUNC];
    next_push = cycle + 1;
    pushes = 0;
    while (pushes < SENDS || (expected[FUNC].size() > 0 && cycle < next_push + 600)) begin
      if (pushes < SENDS && cycle == next_push) begin
        send(make_header(CLS_P, 0), FUNC, CLS_P);
        pushes++;
        next_push += LOOP_INTERVAL + 1;
      end
      wait_cycles(1);
      if (egress_count[FUNC] != seen_egress) begin
        seen_egress = egress_count[FUNC];
        grants.push_back(egress_at[FUNC] - 6);
      end
      if (accepted_count[FUNC] != seen_taken) begin
        seen_taken = accepted_count[FUNC];
        takes.push_back(cycle);
      end
    end
    wait_drained();
    met = 0;
    foreach (takes[i])
      if (takes[i] inside {grants})
        met = 1;
    if (!met)
      fail($sformatf("bench: no header of function %0d taken in the cycle of its grant", FUNC));
  endtask

  // ---------------------------------------------------------------------------
  // Completion data limit written before the header limit

  // CPLD is limited to 256 and then CPLH to 255. The value of the last limit write stays on the
  // credit gate's input, and 255 less 256 is all ones in 13 bits, so any bit of that difference
  // that reached the CPLD count without a CPLD write would let more completions leave. With
  // returns held, exactly four completions of 256 dwords (64 data credits) may leave.
  task automatic cpl_limits_in_turn();
    int earlier;
    wait_settled();
    partner_policy(CR_CPLH, MODE_HOLD);
    partner_policy(CR_CPLD, MODE_HOLD);
    config_write(ADDR_LIMIT + CR_CPLD, 256);
    config_write(ADDR_LIMIT + CR_CPLH, 255);
    wait_sent();
    earlier = class_egress[CLS_CPL];
    for (int i = 0; i < 6; i++)
      send(make_header(CLS_CPL, 256), 7 * i + 2, CLS_CPL);
    wait_sent();
    wait_cycles(300);
    if (class_egress[CLS_CPL] - earlier != 4)
      fail($sformatf("CPLD limit 256 before CPLH: %0d completions of 64 data credits left",
                     class_egress[CLS_CPL] - earlier));
    partner_release(CR_CPLH);
    partner_release(CR_CPLD);
    wait_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Functions in step on one header bank

  // Functions of one f mod 4 that start together at slot 0 with full queues read and refill one
  // bank in step. The write buffer and W0 hold exactly the refills of 24 such functions, so
  // in_ready stays high for them. More cannot fit, and in_ready must fall until the buffer has
  // room, while no header is lost, repeated or changed and a header still leaves every cycle.
  task automatic store_in_step(string label, int funcs [$], bit overflow);
    localparam int SETTLE = 20;
    localparam int WINDOW = 300;
    int start;
    int low;
    int first_low;
    int left;
    wait_settled();
    apply_reset(2);
    wait_ready();
    foreach (funcs[i])
      gen_function(funcs[i], CLS_P, 0, 0);
    fill_queues();
    set_limits(0, 0, 0, 0, 0, 0);
    start = cycle;
    low = 0;
    first_low = -1;
    left = 0;
    while (cycle - start < SETTLE + WINDOW) begin
      if (!in_ready) begin
        low++;
        if (first_low < 0)
          first_low = cycle - start;
      end
      if (cycle - start >= SETTLE && eg_valid)
        left++;
      wait_cycles(1);
    end
    gen_stop();
    wait_drained();
    note($sformatf("%s: %0d functions in step, in_ready low in %0d of %0d cycles from the limit writes (first after %0d), %0d headers left in %0d cycles",
                   label, funcs.size(), low, SETTLE + WINDOW, first_low, left, WINDOW));
    if (!overflow && low > 0)
      fail($sformatf("%s: in_ready fell %0d cycles after the limit writes with %0d functions in step",
                     label, first_low, funcs.size()));
    if (overflow && low == 0)
      fail($sformatf("%s: in_ready never fell with %0d functions in step, more than the write buffer holds",
                     label, funcs.size()));
    if (left < WINDOW)
      fail($sformatf("%s: %0d headers left in %0d cycles with %0d functions backlogged", label,
                     left, WINDOW, funcs.size()));
  endtask

  // 24 functions of one f mod 4, then functions that need more than the buffer: at 96 functions
  // all 48 of two adjacent f mod 4, at 128 all 32 of one
  task automatic store_cases();
    int fit [$];
    int over [$];
    for (int i = 0; i < 24; i++)
      fit.push_back(4 * i + 2);
    for (int func = 0; func < num_funcs; func++)
      if ((num_funcs == 128) ? (func % 4 == 1) : (func % 4 < 2))
        over.push_back(func);
    store_in_step("store fit", fit, 0);
    store_in_step("store overflow", over, 1);
  endtask
