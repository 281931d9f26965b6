// Testbench of alkaid_wfq for large heads under a limited header type and for grant cycles
// around weight and limit writes
module alkaid_wfq_config_tb;
  import wfq_tb_pkg::*;

  `include "wfq_tb_harness.svh"
  `include "wfq_tb_faults.svh"

  // A large head at its leaf with the earliest tag must leave within a bound set by the
  // partner's delay D from eg_valid to the return of the credits. A blocked run starts within
  // 2 cycles (the blocked flags pass two registers) and the hold 34 cycles into it. Grants
  // already in the tree leave by 6 cycles later, and the partner's return of their credits
  // reaches the credit gate D + 2 cycles after that eg_valid (the port register and the top's
  // input register). The hold ends at the latest 2 cycles later, and the head then takes one
  // cycle of status and 5 of tree to the grant register and 6 more to eg_valid:
  // 2 + 34 + 6 + (D + 2) + 2 + 6 + 6 = 58 + D. A run starts only while the class has a header
  // credit, so with two or three header credits it may first wait 6 + D + 2 cycles for a
  // return. The last 29 cycles cover the tag mirror, which learns of grants only on egress.
  localparam int MIRROR_SLACK = 29;
  localparam int RETURN_DELAY = 33;
  localparam int LARGE_BOUND = 58 + RETURN_DELAY + MIRROR_SLACK;
  localparam int TIGHT_DELAY_MIN = 5;
  localparam int TIGHT_DELAY_MAX = 38;
  localparam int LARGE_FUNC = 62;
  localparam int LARGE_LEAD = 300;
  // cycles for the small heads to pass the tag of a large head of weight 1
  localparam int REACH_LIMIT = 20000;
  // an intake head is tagged from V by this many cycles after its handshake
  localparam int TAG_SETTLE = 12;
  localparam int WINDOW = 2400;
  localparam int WRITE_SPACING = 60;
  localparam int WRITES = 40;
  localparam int LONE_GAP = 13;
  // a weight write is checked against the heads in flight this many cycles after its handshake
  localparam int WEIGHT_CHECK = 20;

  int small_funcs [7] = '{13, 39, 91, 22, 48, 94, 87};

  // ---------------------------------------------------------------------------
  // Tag mirror: finish tags by the rules of the plan, from handshakes and grants on egress.
  // It sees each grant 6 cycles late, so V and the heads of the grant loop are never ahead
  // of the design's. An intake head is tagged from V a few cycles after the design tags it,
  // so that a large head is never found the earliest too soon.

  bit mirror_on;
  longint mirror_vtime;
  longint mirror_last [128];
  longint mirror_head [128];
  longint mirror_recip [128];
  bit mirror_valid [128];
  int mirror_due [128];
  int mirror_costs [128][$];

  function automatic void mirror_reset();
    mirror_vtime = 0;
    for (int func = 0; func < 128; func++) begin
      mirror_last[func] = 0;
      mirror_head[func] = 0;
      mirror_recip[func] = RECIP_ONE;
      mirror_valid[func] = 0;
      mirror_due[func] = -1;
      mirror_costs[func].delete();
    end
  endfunction

  function automatic longint later_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  always @(posedge clk) begin
    int func;
    longint start;
    if (started && !done && mirror_on && rst_n) begin
      for (int other = 0; other < 128; other++)
        if (mirror_due[other] >= 0 && cycle >= mirror_due[other]) begin
          mirror_head[other] = later_of(mirror_vtime, mirror_last[other])
                               + longint'(mirror_costs[other][0]) * mirror_recip[other];
          mirror_due[other] = -1;
        end
      if (eg_valid && eg_func < 8'd128 && mirror_costs[eg_func].size() > 0) begin
        func = int'(eg_func);
        start = mirror_head[func] - longint'(mirror_costs[func].pop_front()) * mirror_recip[func];
        mirror_vtime = later_of(mirror_vtime, start);
        mirror_last[func] = mirror_head[func];
        if (mirror_costs[func].size() > 0)
          mirror_head[func] = later_of(mirror_vtime, mirror_last[func])
                              + longint'(mirror_costs[func][0]) * mirror_recip[func];
        else
          mirror_valid[func] = 0;
      end
      if (in_valid && in_ready && in_class != 2'(CLS_CFG) && in_func < 8'(num_funcs)) begin
        func = int'(in_func);
        mirror_costs[func].push_back(1 + data_credits(in_hdr));
        if (!mirror_valid[func]) begin
          mirror_valid[func] = 1;
          mirror_due[func] = cycle + TAG_SETTLE;
        end
      end
    end
  end

  // the head of func is tagged and every other head ends later
  function automatic bit mirror_earliest(int func);
    if (!mirror_valid[func] || mirror_due[func] >= 0)
      return 0;
    for (int other = 0; other < 128; other++)
      if (other != func && mirror_valid[other]
          && (mirror_due[other] >= 0 || mirror_head[other] <= mirror_head[func]))
        return 0;
    return 1;
  endfunction

  function automatic longint mirror_other_min(int func);
    longint least;
    least = -1;
    for (int other = 0; other < 128; other++)
      if (other != func && mirror_valid[other] && mirror_due[other] < 0
          && (least < 0 || mirror_head[other] < least))
        least = mirror_head[other];
    return least;
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers

  // count functions spread evenly over the tree positions, at most two to a stage-1 node
  function automatic void spread_set(int count, output int funcs [$]);
    int quarter;
    int pos;
    quarter = num_funcs / 4;
    funcs.delete();
    for (int k = 0; k < count; k++) begin
      pos = k * num_funcs / count;
      funcs.push_back(4 * (pos % quarter) + pos / quarter);
    end
  endfunction

  function automatic bit queues_full(int funcs [$]);
    foreach (funcs[i])
      if (credit[funcs[i]] != 0)
        return 0;
    return 1;
  endfunction

  task automatic fill(string label, int funcs [$]);
    int waited;
    waited = 0;
    while (!queues_full(funcs) && waited < 3 * SLOTS * funcs.size()) begin
      wait_cycles(1);
      waited++;
    end
    if (!queues_full(funcs))
      fail($sformatf("%s: bench: queues did not fill before the limits were written", label));
  endtask

  // the next function outside taken, from after
  function automatic int next_idle(int after, int taken [$]);
    int func;
    func = after;
    for (int step = 0; step < num_funcs; step++) begin
      func = (func + 1) % num_funcs;
      if (!(func inside {taken}) && expected[func].size() == 0)
        return func;
    end
    return -1;
  endfunction

  function automatic item_t config_item(logic [31:0] address, logic [31:0] data);
    item_t item;
    item.hdr = config_header(address, data);
    item.func = 8'(urange(0, 255));
    item.cls = 2'(CLS_CFG);
    item.force_send = 0;
    item.directed = 1;
    item.gap = 0;
    item.timed = 0;
    return item;
  endfunction

  // 1,024 DW of data, 256 data credits
  function automatic logic [127:0] large_header(int cls);
    logic [127:0] hdr;
    hdr = make_header(cls, 4);
    if (cls == CLS_P)
      hdr[124:120] = 5'b00000;
    hdr[105:96] = 10'd0;
    return hdr;
  endfunction

  // ---------------------------------------------------------------------------
  // Large head under a limited header type refilled in bursts

  // Seven functions keep the class backlogged with 1 to 16 DW of data (1 to 8 when
  // non-posted), and every credit comes back delay_min to delay_max cycles after its eg_valid.
  // A head of 256 data credits for the function at the given weight must leave within the
  // bound from the cycle from which it is at its leaf with the earliest tag.
  task automatic large_head(string label, int cls, int header_limit, int data_limit, int weight,
                            int delay_min, int delay_max, int bound, int cap);
    int taken_at;
    int earliest_at;
    int left_at;
    int seen;
    int small_seen;
    int small_left;

    for (int kind = 0; kind < 6; kind++)
      partner_policy(kind, MODE_RANDOM, delay_min, delay_max);
    mirror_reset();
    mirror_on = 1;
    case (cls)
      CLS_P: set_limits(header_limit, data_limit, 0, 0, 0, 0);
      CLS_NP: set_limits(0, 0, header_limit, data_limit, 0, 0);
      default: set_limits(0, 0, 0, 0, header_limit, data_limit);
    endcase
    set_weight(LARGE_FUNC, weight);
    wait_sent();
    mirror_recip[LARGE_FUNC] = longint'(recip_table[weight]);
    foreach (small_funcs[i])
      gen_function(small_funcs[i], cls, 1, 16);
    wait_cycles(LARGE_LEAD);

    seen = egress_count[LARGE_FUNC];
    small_seen = class_egress[cls];
    send(large_header(cls), LARGE_FUNC, cls);
    wait_sent();
    taken_at = expected[LARGE_FUNC][0].accepted;
    earliest_at = -1;
    left_at = -1;
    while (left_at < 0 && (earliest_at < 0 ? cycle - taken_at < REACH_LIMIT
                                            : cycle - earliest_at < cap)) begin
      wait_cycles(1);
      if (earliest_at < 0 && cycle >= taken_at + 8 && mirror_earliest(LARGE_FUNC)) begin
        earliest_at = cycle;
        note($sformatf("%s: head of function %0d (tag %0d) earliest from cycle %0d, V %0d",
                       label, LARGE_FUNC, mirror_head[LARGE_FUNC], cycle, mirror_vtime));
      end
      if (egress_count[LARGE_FUNC] != seen) begin
        left_at = egress_at[LARGE_FUNC];
        note($sformatf("%s: head of function %0d left with tag %0d, the earliest other head at %0d",
                       label, LARGE_FUNC, mirror_head[LARGE_FUNC], mirror_other_min(LARGE_FUNC)));
      end
    end
    small_left = class_egress[cls] - small_seen - ((left_at >= 0) ? 1 : 0);

    if (left_at >= 0 && earliest_at < 0) begin
      note($sformatf("%s: head left at cycle %0d, %0d cycles after its handshake, before the mirror found its tag the earliest",
                     label, left_at, left_at - taken_at));
      $display("FIGURE %s_wait %0d", label, 0);
    end else if (left_at >= 0) begin
      note($sformatf("%s: head taken at cycle %0d left at %0d, %0d cycles after its tag became the earliest, %0d small headers meanwhile",
                     label, taken_at, left_at, left_at - earliest_at, small_left));
      $display("FIGURE %s_wait %0d", label, left_at - earliest_at);
      if (left_at - earliest_at > bound)
        fail($sformatf("%s: head of 256 data credits left %0d cycles after its tag became the earliest, bound %0d",
                       label, left_at - earliest_at, bound));
    end else if (earliest_at >= 0) begin
      $display("FIGURE %s_wait %0d", label, cycle - earliest_at);
      fail($sformatf("%s: head of 256 data credits of function %0d not granted %0d cycles after its tag became the earliest (cycle %0d), bound %0d; %0d small headers of its class left meanwhile",
                     label, LARGE_FUNC, cycle - earliest_at, earliest_at, bound, small_left));
    end else begin
      fail($sformatf("%s: bench: head of function %0d neither granted nor the earliest %0d cycles after its handshake",
                     label, LARGE_FUNC, cycle - taken_at));
    end

    gen_stop();
    mirror_on = 0;
    if (left_at >= 0) begin
      wait_drained();
    end else begin
      // the head that never left is flushed, so that the run ends here
      apply_reset(2);
      wait_ready();
    end
  endtask

  // +large_cap sets how long a run waits after the tag became the earliest
  task automatic run_large(string variant);
    int cap;
    if (!$value$plusargs("large_cap=%d", cap))
      cap = 3000;
    max_cycles = 2 * LARGE_LEAD + REACH_LIMIT + cap + 6000;
    begin_run();
    case (variant)
      "ph12": large_head("large_ph12", CLS_P, 12, 259, 255, RETURN_DELAY, RETURN_DELAY,
                         LARGE_BOUND, cap);
      "ph7": large_head("large_ph7", CLS_P, 7, 259, 1, RETURN_DELAY, RETURN_DELAY, LARGE_BOUND,
                        cap);
      "cpl12": large_head("large_cpl12", CLS_CPL, 12, 259, 255, RETURN_DELAY, RETURN_DELAY,
                          LARGE_BOUND, cap);
      default: large_head("large_np7", CLS_NP, 7, 259, 1, RETURN_DELAY, RETURN_DELAY,
                          LARGE_BOUND, cap);
    endcase
  endtask

  // Data limit 256, the largest head's own need, with two and then three header credits. The
  // partner keeps one delay from 5 to 38 cycles for a run, so a header's credits come back
  // together, and a return lets the large head fit for a cycle or two while small heads
  // already in the tree take the credits again.
  task automatic run_large_tight(int cls);
    int cap;
    int delay;
    int bound;
    string name;
    string label;
    if (!$value$plusargs("large_cap=%d", cap))
      cap = 3000;
    max_cycles = 2 * (2 * LARGE_LEAD + REACH_LIMIT + cap + 6000);
    name = class_name(cls);
    name = name.tolower();
    begin_run();
    for (int header_limit = 2; header_limit <= 3; header_limit++) begin
      // the tag mirror starts from V = 0
      if (header_limit > 2) begin
        apply_reset(2);
        wait_ready();
      end
      delay = urange(TIGHT_DELAY_MIN, TIGHT_DELAY_MAX);
      bound = 58 + delay + (6 + delay + 2) + MIRROR_SLACK;
      label = $sformatf("large_%sd256_%sh%0d", name, name, header_limit);
      note($sformatf("%s: credits returned %0d cycles after eg_valid, bound %0d", label, delay,
                     bound));
      large_head(label, cls, header_limit, 256, 255, delay, delay, bound, cap);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Weight writes of idle functions

  // Thirty functions spread over the tree, backlogged with posted headers without data and
  // every limit 0, take one grant a cycle. A weight write of an idle function every 60 cycles
  // must not change that.
  task automatic weight_window(string label, int funcs [$], bit writes, output int count);
    int start;
    int func;
    int taken;
    int config_seen;
    start = cycle;
    start_window();
    func = urange(0, num_funcs - 1);
    taken = 0;
    config_seen = config_at;
    while (cycle - start < WINDOW) begin
      if (writes && (cycle - start) % WRITE_SPACING == 10) begin
        func = next_idle(func, funcs);
        directed.push_back(config_item(32'(func), 32'(urange(0, 255))));
      end
      wait_cycles(1);
      if (config_at != config_seen) begin
        config_seen = config_at;
        taken++;
      end
    end
    void'(stop_window());
    count = window_total;
    if (writes && taken != WRITES)
      fail($sformatf("%s: bench: %0d weight writes taken in the window, not %0d", label, taken,
                     WRITES));
  endtask

  task automatic weight_idle();
    int funcs [$];
    int base;
    int count;
    begin_run();
    spread_set(30, funcs);
    foreach (funcs[i])
      gen_function(funcs[i], CLS_P, 0, 0);
    fill("weight_idle", funcs);
    set_limits(0, 0, 0, 0, 0, 0);
    wait_cycles(300);
    weight_window("weight_idle", funcs, 0, base);
    note($sformatf("weight_idle: %0d headers in %0d cycles without writes", base, WINDOW));
    if (base != WINDOW)
      fail($sformatf("weight_idle: bench: %0d headers in %0d cycles without writes, the set does not take one grant a cycle",
                     base, WINDOW));
    weight_window("weight_idle", funcs, 1, count);
    $display("FIGURE weight_idle_headers %0d", count);
    note($sformatf("weight_idle: %0d headers in %0d cycles with %0d weight writes of idle functions",
                   count, WINDOW, WRITES));
    if (count != WINDOW)
      fail($sformatf("weight_idle: %0d headers in %0d cycles with a weight write of an idle function every %0d cycles, expected %0d",
                     count, WINDOW, WRITE_SPACING, WINDOW));
    gen_stop();
    wait_drained();
  endtask

  // Gaps between the headers of a lone function, counted in clock edges, with the last
  // configuration handshake before each
  int lone_func = -1;
  int lone_tick = 0;
  int lone_last;
  int lone_config;
  int lone_worst;
  string lone_bad;

  always @(posedge clk) begin
    lone_tick++;
    if (started && !done && lone_func >= 0 && rst_n) begin
      if (in_valid && in_ready && in_class == 2'(CLS_CFG))
        lone_config = lone_tick;
      if (eg_valid && int'(eg_func) == lone_func) begin
        if (lone_last >= 0) begin
          if (lone_tick - lone_last > lone_worst)
            lone_worst = lone_tick - lone_last;
          if (lone_tick - lone_last != LONE_GAP)
            lone_bad = {lone_bad, $sformatf(" %0d (at cycle %0d, %0d cycles after a weight write)",
                                            lone_tick - lone_last, cycle, lone_tick - lone_config)};
        end
        lone_last = lone_tick;
      end
    end
  end

  // A lone backlogged function leaves a header every 13 cycles. Weight writes of idle
  // functions are taken at every offset of that interval, twice over, and every gap must
  // stay 13.
  task automatic weight_lone();
    int lone;
    int seen;
    int left;
    int offset;
    int func;
    bit phase [LONE_GAP];
    begin_run();
    set_limits(0, 0, 0, 0, 0, 0);
    lone = urange(0, num_funcs - 1);
    gen_function(lone, CLS_P, 0, 0);
    while (egress_count[lone] < 4)
      wait_cycles(1);
    foreach (phase[i])
      phase[i] = 0;
    lone_last = -1;
    lone_config = -1;
    lone_worst = 0;
    lone_bad = "";
    lone_func = lone;
    wait_cycles(4 * LONE_GAP);

    func = lone;
    for (int trial = 0; trial < 2 * LONE_GAP; trial++) begin
      seen = egress_count[lone];
      while (egress_count[lone] == seen)
        wait_cycles(1);
      left = egress_at[lone];
      wait_cycles(trial);
      func = next_idle(func, '{lone});
      directed.push_back(config_item(32'(func), 32'(urange(2, 255))));
      wait_sent();
      offset = (config_at - left) % LONE_GAP;
      phase[offset] = 1;
      wait_cycles(4 * LONE_GAP);
    end
    lone_func = -1;
    foreach (phase[i])
      if (!phase[i])
        fail($sformatf("weight_lone: bench: no weight write taken %0d cycles after an egress", i));
    $display("FIGURE weight_lone_gap %0d", lone_worst);
    if (lone_worst == 0)
      fail("weight_lone: bench: no gap measured");
    else if (lone_bad.len() > 0)
      fail($sformatf("weight_lone: function %0d alone, gaps other than %0d between its headers:%s",
                     lone, LONE_GAP, lone_bad));
    else
      note($sformatf("weight_lone: function %0d alone, every gap %0d", lone, LONE_GAP));
    gen_stop();
    wait_drained();
  endtask

  // PH limit 1 and its credit used. Seven posted heads wait from V = 0, the earliest of cost
  // 1 (tag 65,280) and the others of costs 2 to 51. One PH credit is returned so that the grant
  // would fall in cycle G, while an idle function's weight write is checked from G-10 to G+2.
  // The credit must go to the earliest head every time. Whether a late grant misses it
  // depends on where the heads sit in the tree, so the sweep is made twice.
  localparam int CREDIT_ROUNDS = 2;
  int credit_wrong = 0;
  string credit_wrong_at = "";

  task automatic weight_credit_trial(int reach);
    string label;
    int heads [$];
    int taken [$];
    int func;
    int earliest;
    int writer;
    int timer;
    int start;
    int release_at;
    int push_at;
    int seen;
    int weight;
    bit pushed;
    item_t item;

    label = $sformatf("weight_credit at G%s%0d", (reach < 0) ? "" : "+", reach);
    apply_reset(2);
    wait_ready();
    one_at_a_time(urange(0, num_funcs - 1));
    taken.delete();
    taken.push_back(last_egress_func);
    // a second fresh function times the returned credit and leaves V at 0
    timer = next_idle(urange(0, num_funcs - 1), taken);
    taken.push_back(timer);
    ref_send(timer, header_of_cost(1));
    ref_drain(label);

    heads.delete();
    while (heads.size() < 7) begin
      func = urange(0, num_funcs - 1);
      if (!(func inside {taken}) && !(func inside {heads}))
        heads.push_back(func);
    end
    foreach (heads[i])
      taken.push_back(heads[i]);
    writer = next_idle(urange(0, num_funcs - 1), taken);
    earliest = heads[0];
    ref_send(earliest, header_of_cost(1));
    for (int i = 1; i < 7; i++)
      ref_send(heads[i], header_of_cost(urange(2, 51)));
    calm();
    wait_cycles(70);
    if (ref_best() != earliest || ref_leaf_tag[earliest] != 32'(RECIP_ONE))
      fail($sformatf("%s: bench: earliest head is %0d (tag %0d), not %0d", label, ref_best(),
                     ref_leaf_tag[ref_best()], earliest));

    weight = urange(2, 255);
    item = config_item(32'(writer), 32'(weight));
    start = cycle;
    release_at = start + 30;
    push_at = release_at + release_delay - GRANT_TO_EGRESS + reach - WEIGHT_CHECK - 2;
    if (push_at <= cycle)
      fail($sformatf("%s: bench: weight write planned too early", label));
    pushed = 0;
    seen = egress_total;
    while (cycle <= release_at || !pushed) begin
      if (cycle == push_at) begin
        directed.push_back(item);
        pushed = 1;
      end
      if (cycle == release_at)
        partner_grant[CR_PH] = 1;
      wait_cycles(1);
    end
    wait_sent();
    ref_weight(writer, weight);
    weight_taken(writer);
    ref_expect(label, earliest, start, seen);
    note($sformatf("%s: weight of idle function %0d checked %0d cycles from the grant, which went to %0d (earliest %0d)",
                   label, writer,
                   config_at + WEIGHT_CHECK - (egress_at[last_egress_func] - GRANT_TO_EGRESS),
                   last_egress_func, earliest));
    if (last_egress_func != earliest) begin
      credit_wrong++;
      credit_wrong_at = {credit_wrong_at, $sformatf(" G%s%0d", (reach < 0) ? "" : "+", reach)};
    end
    ref_drain(label);
    end_one_at_a_time();
    wait_drained();
  endtask

  task automatic weight_credit();
    begin_run();
    for (int round = 0; round < CREDIT_ROUNDS; round++)
      for (int reach = -10; reach <= 2; reach++)
        weight_credit_trial(reach);
    $display("FIGURE weight_credit_wrong %0d", credit_wrong);
    if (credit_wrong > 0)
      fail($sformatf("weight_credit: %0d of %0d credits went past the earliest head, with the weight write checked at%s",
                     credit_wrong, 13 * CREDIT_ROUNDS, credit_wrong_at));
  endtask

  // ---------------------------------------------------------------------------
  // Limit rewrites of a limited type

  // Thirty functions backlogged with posted writes of 8 DW, PH limit 200 and PD limit 2,000,
  // far above the credits in flight. Forty PH limit writes (200 and 201 in turn) 60 cycles
  // apart, then forty PD limit writes (2,000 and 2,001), must each leave one grant a cycle.
  task automatic limit_window(string label, int kind, int low, output int count);
    int start;
    int taken;
    int config_seen;
    int value;
    start = cycle;
    start_window();
    taken = 0;
    value = low;
    config_seen = config_at;
    while (cycle - start < WINDOW) begin
      if (kind >= 0 && (cycle - start) % WRITE_SPACING == 10) begin
        directed.push_back(config_item(ADDR_LIMIT + 32'(kind), 32'(value)));
        value = (value == low) ? low + 1 : low;
      end
      wait_cycles(1);
      if (config_at != config_seen) begin
        config_seen = config_at;
        taken++;
      end
    end
    void'(stop_window());
    count = window_total;
    if (kind >= 0 && taken != WRITES)
      fail($sformatf("%s: bench: %0d limit writes taken in the window, not %0d", label, taken,
                     WRITES));
  endtask

  task automatic limit_rewrite();
    int funcs [$];
    int count;
    begin_run();
    spread_set(30, funcs);
    foreach (funcs[i])
      gen_function(funcs[i], CLS_P, 8, 8);
    fill("limit_rewrite", funcs);
    set_limits(0, 0, 0, 0, 0, 0);
    config_write(ADDR_LIMIT + CR_PH, 200);
    config_write(ADDR_LIMIT + CR_PD, 2000);
    wait_sent();
    wait_cycles(300);
    limit_window("limit_rewrite", -1, 0, count);
    note($sformatf("limit_rewrite: %0d headers in %0d cycles without writes", count, WINDOW));
    if (count != WINDOW)
      fail($sformatf("limit_rewrite: bench: %0d headers in %0d cycles without writes, the set does not take one grant a cycle",
                     count, WINDOW));
    limit_window("limit_rewrite PH", CR_PH, 200, count);
    $display("FIGURE limit_rewrite_ph_headers %0d", count);
    note($sformatf("limit_rewrite: %0d headers in %0d cycles with %0d PH limit writes", count,
                   WINDOW, WRITES));
    if (count != WINDOW)
      fail($sformatf("limit_rewrite: %0d headers in %0d cycles with a PH limit write (200 or 201) every %0d cycles, expected %0d",
                     count, WINDOW, WRITE_SPACING, WINDOW));
    limit_window("limit_rewrite PD", CR_PD, 2000, count);
    $display("FIGURE limit_rewrite_pd_headers %0d", count);
    note($sformatf("limit_rewrite: %0d headers in %0d cycles with %0d PD limit writes", count,
                   WINDOW, WRITES));
    if (count != WINDOW)
      fail($sformatf("limit_rewrite: %0d headers in %0d cycles with a PD limit write (2,000 or 2,001) every %0d cycles, expected %0d",
                     count, WINDOW, WRITE_SPACING, WINDOW));
    gen_stop();
    wait_drained();
  endtask

  initial begin
    bench_start();
    mirror_on = 0;
    max_cycles = 30000;
    case (test_name)
      "large_ph12": run_large("ph12");
      "large_ph7": run_large("ph7");
      "large_np7": run_large("np7");
      "large_cpl12": run_large("cpl12");
      "large_pd256": run_large_tight(CLS_P);
      "large_npd256": run_large_tight(CLS_NP);
      "large_cpld256": run_large_tight(CLS_CPL);
      "weight_idle": weight_idle();
      "weight_lone": weight_lone();
      "weight_credit": weight_credit();
      "limit_rewrite": limit_rewrite();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    report_stranded();
    finish_run();
  end

endmodule
