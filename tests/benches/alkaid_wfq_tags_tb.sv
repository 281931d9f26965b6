// Testbench of alkaid_wfq for exact tags from pending weights and from last finish tags
module alkaid_wfq_tags_tb;
  import wfq_tb_pkg::*;

  `include "wfq_tb_harness.svh"
  `include "wfq_tb_faults.svh"

  localparam int START_ROUNDS = 2;
  localparam int START_SEARCHES = 200;

  int trials;

  // an idle function of weight 1 outside taken, with no weight write on its way
  function automatic int idle_unit(int taken [$]);
    int func;
    func = urange(0, num_funcs - 1);
    for (int step = 0; step < num_funcs; step++) begin
      func = (func + 1) % num_funcs;
      if (!(func inside {taken}) && !ref_busy(func) && ref_recip[func] == RECIP_ONE
          && !ref_pend_valid[func] && cycle >= weight_calm[func])
        return func;
    end
    return -1;
  endfunction

  function automatic logic [31:0] start_of(int func);
    return ref_expired[func] ? ref_vtime : tag_later(ref_vtime, ref_last[func]);
  endfunction

  // ---------------------------------------------------------------------------
  // Pending weights

  // The function has two headers queued and is given a heavy weight, which waits as its
  // pending weight. A weight write of another function follows before the grant. The next
  // head must take the pending reciprocal, and a rival of weight 1 is placed between the
  // tags that the pending reciprocal and the other function's reciprocal would give.
  task automatic pending_trial(string label, int func, int other);
    int rival;
    int weight;
    int first_cost;
    int next_cost;
    int rival_cost;
    logic [31:0] first_tag;
    logic [31:0] kept_tag;
    logic [31:0] replaced_tag;
    logic [31:0] rival_start;

    weight = urange(64, 255);
    first_cost = urange(1, 4);
    next_cost = urange(2, 8);
    ref_send(func, header_of_cost(first_cost));
    ref_send(func, header_of_cost(next_cost));
    ref_set_weight(func, weight);
    if (!ref_pend_valid[func]) begin
      fail($sformatf("%s: bench: weight of busy function %0d not pending", label, func));
      return;
    end
    ref_set_weight(other, 1);

    rival = idle_unit({func, other});
    if (rival < 0) begin
      fail($sformatf("%s: bench: no idle function of weight 1 beside %0d", label, func));
      return;
    end
    first_tag = ref_leaf_tag[func];
    kept_tag = first_tag + 32'(next_cost * ref_pend[func]);
    replaced_tag = first_tag + 32'(next_cost * RECIP_ONE);
    rival_start = start_of(rival);
    rival_cost = int'((kept_tag - rival_start) / RECIP_ONE) + 1;
    if (!tag_earlier(rival_start, kept_tag) || rival_cost > 257
        || !tag_earlier(rival_start + 32'(rival_cost * RECIP_ONE), replaced_tag)) begin
      fail($sformatf("%s: bench: no rival cost between tags %08x and %08x from %08x", label,
                     kept_tag, replaced_tag, rival_start));
      return;
    end
    ref_send(rival, header_of_cost(rival_cost));
    ref_drain(label);
    if (ref_recip[func] != weight_recip(weight))
      fail($sformatf("%s: bench: function %0d left with reciprocal %0d, not %0d", label, func,
                     ref_recip[func], weight_recip(weight)));
    trials++;
  endtask

  // Every function in turn; the other function's write puts the previous one back to weight 1
  task automatic run_pending();
    int order [$];
    int other;
    begin_run();
    one_at_a_time(urange(0, num_funcs - 1));
    for (int func = 0; func < num_funcs; func++)
      order.push_back(func);
    order.shuffle();
    other = (order[0] + 1 + urange(0, num_funcs - 2)) % num_funcs;
    foreach (order[i]) begin
      pending_trial("pending", order[i], other);
      other = order[i];
    end
    note($sformatf("%0d pending weights checked, %0d grants against reference tags", trials,
                   ref_grants));
    if (trials != num_funcs)
      fail($sformatf("bench: %0d of %0d functions tried", trials, num_funcs));
    end_one_at_a_time();
  endtask

  // ---------------------------------------------------------------------------
  // Start tags from the last finish tag

  // Right after a reset, function a is granted one head from V = 0, so that its last finish
  // tag ends in the given two bits. Its next head starts from that tag and meets the head of
  // an idle function b, tagged from V, at the given distance. Both are new heads of the
  // intake tag path, so a wrong low bit of the start shows in their order.
  task automatic start_trial(string label, int low, int distance);
    int first;
    int func_a;
    int func_b;
    int weight_a;
    int weight_b;
    int first_cost;
    int next_cost;
    int cost_b;
    int solutions;
    longint target;
    logic [31:0] last_a;

    apply_reset(2);
    wait_ready();
    first = urange(0, num_funcs - 1);
    one_at_a_time(first);
    func_a = (first + urange(1, num_funcs - 1)) % num_funcs;
    func_b = (func_a + urange(1, num_funcs - 1)) % num_funcs;
    while (func_b == first)
      func_b = (func_b + 1) % num_funcs;

    solutions = 0;
    for (int search = 0; search < START_SEARCHES && solutions == 0; search++) begin
      weight_a = urange(1, 255);
      first_cost = urange(1, 257);
      if ((first_cost * weight_recip(weight_a)) % 4 != low)
        continue;
      for (int cost = 1; cost <= 257; cost++) begin
        target = longint'(first_cost + cost) * weight_recip(weight_a) + distance;
        for (int weight = 1; weight < 256; weight++) begin
          if (target % weight_recip(weight) != 0 || target / weight_recip(weight) > 257)
            continue;
          solutions++;
          if (urange(1, solutions) == 1) begin
            next_cost = cost;
            weight_b = weight;
            cost_b = int'(target / weight_recip(weight));
          end
        end
      end
    end
    if (solutions == 0) begin
      fail($sformatf("%s: bench: no tags %0d apart with low bits %0d", label, distance, low));
      return;
    end

    ref_set_weight(func_a, weight_a);
    ref_set_weight(func_b, weight_b);
    ref_send(func_a, header_of_cost(first_cost));
    ref_drain(label);
    last_a = ref_last[func_a];
    ref_send(func_b, header_of_cost(cost_b));
    ref_send(func_a, header_of_cost(next_cost));
    if (int'(last_a[1:0]) != low || start_of(func_b) != ref_vtime
        || ref_leaf_tag[func_b] - ref_leaf_tag[func_a] != 32'(distance))
      fail($sformatf("%s: bench: heads of %0d (%08x from %08x) and %0d (%08x) not as planned",
                     label, func_a, ref_leaf_tag[func_a], last_a, func_b,
                     ref_leaf_tag[func_b]));
    ref_drain(label);
    end_one_at_a_time();
    wait_drained();
    trials++;
  endtask

  task automatic run_starts();
    begin_run();
    for (int round = 0; round < START_ROUNDS; round++)
      for (int low = 0; low < 4; low++)
        for (int distance = -2; distance <= 2; distance++)
          start_trial($sformatf("start low %0d distance %0d", low, distance), low, distance);
    note($sformatf("%0d start tags checked", trials));
  endtask

  initial begin
    bench_start();
    trials = 0;
    case (test_name)
      "pending": run_pending();
      "starts": run_starts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    report_stranded();
    finish_run();
  end

endmodule
