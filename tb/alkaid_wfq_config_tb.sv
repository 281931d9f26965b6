// Testbench of alkaid_wfq for large heads under a limited header type
module alkaid_wfq_config_tb;
  import wfq_tb_pkg::*;

  `include "wfq_tb_harness.svh"
  `include "wfq_tb_faults.svh"

  // A large head at its leaf with the earliest tag must leave within this many cycles. A
  // blocked run starts within 2 cycles (the blocked flags pass two registers) and the hold 34
  // cycles into it. Grants already in the tree leave by 6 cycles later, and the partner's
  // return of their credits reaches the credit gate 35 cycles after that eg_valid (33 cycles,
  // the port register and the top's input register). The hold ends at the latest 2 cycles
  // later, and the head then takes one cycle of status and 5 of tree to the grant register
  // and 6 more to eg_valid: 2 + 34 + 6 + 35 + 2 + 6 + 6 = 91. The rest covers the tag mirror,
  // which learns of grants only on egress.
  localparam int LARGE_BOUND = 120;
  localparam int RETURN_DELAY = 33;
  localparam int LARGE_FUNC = 62;
  localparam int LARGE_LEAD = 300;
  // cycles for the small heads to pass the tag of a large head of weight 1
  localparam int REACH_LIMIT = 20000;
  // an intake head is tagged from V by this many cycles after its handshake
  localparam int TAG_SETTLE = 12;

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

  // write of 1,024 DW, 256 data credits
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

  // Seven functions keep the class backlogged with writes of 1 to 16 DW (1 to 8 when
  // non-posted), and every credit comes back 33 cycles after its eg_valid. A head of 256 data
  // credits for the function at the given weight must leave within LARGE_BOUND of the cycle
  // from which it is at its leaf with the earliest tag.
  task automatic large_head(string label, int cls, int header_limit, int weight, int cap);
    int taken_at;
    int earliest_at;
    int left_at;
    int seen;
    int small_seen;
    int small_left;

    begin_run();
    for (int kind = 0; kind < 6; kind++)
      partner_policy(kind, MODE_RANDOM, RETURN_DELAY, RETURN_DELAY);
    mirror_reset();
    mirror_on = 1;
    if (cls == CLS_P)
      set_limits(header_limit, 259, 0, 0, 0, 0);
    else
      set_limits(0, 0, header_limit, 259, 0, 0);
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
      if (left_at - earliest_at > LARGE_BOUND)
        fail($sformatf("%s: head of 256 data credits left %0d cycles after its tag became the earliest, bound %0d",
                       label, left_at - earliest_at, LARGE_BOUND));
    end else if (earliest_at >= 0) begin
      $display("FIGURE %s_wait %0d", label, cycle - earliest_at);
      fail($sformatf("%s: head of 256 data credits of function %0d not granted %0d cycles after its tag became the earliest (cycle %0d), bound %0d; %0d small headers of its class left meanwhile",
                     label, LARGE_FUNC, cycle - earliest_at, earliest_at, LARGE_BOUND, small_left));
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
    case (variant)
      "ph12": large_head("large_ph12", CLS_P, 12, 255, cap);
      "ph7": large_head("large_ph7", CLS_P, 7, 1, cap);
      default: large_head("large_np7", CLS_NP, 7, 1, cap);
    endcase
  endtask

  initial begin
    bench_start();
    mirror_on = 0;
    max_cycles = 30000;
    case (test_name)
      "large_ph12": run_large("ph12");
      "large_ph7": run_large("ph7");
      "large_np7": run_large("np7");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    report_stranded();
    finish_run();
  end

endmodule
