// Unit bench of wfq_sorter + wfq_credit_gate.
//
// The bench keeps an independent cycle model of the sorter plan (leaves, stage 1
// with the one-cycle-late grant mask and the likely grant of the cycle hidden,
// stage 2 masking the current, previous and likely next grant and keeping the
// best three, stage 3 taking the first two of each node's three that are
// neither the current nor the likely next grant, root with both masks, at most
// one head of a class with one header credit in every register, grant select
// with the exact credit check, credit gate as limit - outstanding, large-head
// hold once a head was granted while another was short in that cycle or up to
// two cycles later) and compares, every cycle: the grant record, expired_out,
// the credit counts, the exact check values, the registered status, data_short
// and the hold. The model picks candidates by a linear scan (strictly earlier
// tag replaces, so ties go to the lower tree position), not by the RTL's
// pairwise ranks.
// Independent properties: a head is granted at most once and only while it is
// in the tree; no grant without credit (counts before the grant's consumption);
// returns never exceed what the partner holds; no grant of a class in the cycle
// after it was held.
//
// +test=random   random writes, credits, refunds, limit rewrites, inhibit, V
//                jumps (stale rewrite, expiry), class 3 heads, a mid-run reset
// +test=scarce   few header credits coming back slowly
// +test=stale    V runs ahead of heads of a class without credit; checks that
//                rewrites and expiries happen
// +test=rate     +set=first|random|grouped|all|rate24|heavy4|group4|scarceph,
//                +nb=N backlogged functions (rate24: the specification's rate24
//                flows, 8..15 heavy; grouped: whole stage-1 groups), unlimited
//                credits, refill 7 cycles after each grant; prints FIGURE
//                grant_rate_N; the rate must be 1.0 (+minrate=PERMILLE,
//                +maxrate=PERMILLE).
//                heavy4: 0..3 at weight 255 beside 4..23 at weight 1, cost 2;
//                each of 0..3 must be granted every 14.5 cycles on average at
//                most (the tag loop allows 13) and never wait more than 22.
//                group4: the four functions of one stage-1 group, equal tag
//                steps, so that a new head never displaces the group's winner;
//                the group must be granted exactly once every 5 cycles.
//                scarceph: 8 posted and 16 completion functions over 12
//                stage-1 groups, PH limit 4 and one PH credit back every 10
//                cycles, other types unlimited; the posted class must take at
//                least 0.09 of the cycles and at most its credits.
// +test=large    posted data credits scarce: 23 backlogged 4-credit posted
//                writers at weight 1, 4 non-posted readers at weight 255, and
//                from cycle +lgat=N (300) function 9 with 32-credit writes at
//                weight 255, its first head given the earliest posted tag. PD
//                limit +dlimit=N (32), 4 credits back every +rgap=N (4) cycles,
//                other types unlimited. The first large head must be granted
//                within 52 + rgap * ceil(dlimit / 4) cycles of its leaf write,
//                later ones within 24 times that. Hold checks: held by 36
//                cycles after a run of blocked cycles starts, no posted grant
//                from 40 cycles after until the hold ends, hold off in the
//                cycle after the last outstanding credit comes back.
// +seed=N +cycles=N
`timescale 1ns/1ps
module sorter_tb;
  import wfq_pkg::*;

  // the level's function count when given, as the top takes it
`ifdef WFQ_NUM_FUNCS
  parameter int NF = `WFQ_NUM_FUNCS;
`else
  parameter int NF = 128;
`endif
  localparam int Q = NF / 4;
  localparam int N1 = NF / 4;
  localparam int N2 = NF / 16;

  typedef struct packed {
    logic        v;
    logic [31:0] tag;
    logic [1:0]  cls;
    logic [8:0]  dc;
    logic [6:0]  fn;
  } cand_t;

  // ------------------------------------------------------------------ DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  logic [31:0] vtime = '0;
  logic        wa_valid = 0, wb_valid = 0;
  logic [6:0]  wa_func = 0, wb_func = 0;
  logic [31:0] wa_tag = 0, wb_tag = 0;
  logic [1:0]  wa_class = 0, wb_class = 0;
  logic [8:0]  wa_dcred = 0, wb_dcred = 0;
  logic        grant_inhibit = 0;
  logic        lim_we = 0;
  logic [2:0]  lim_sel = 0;
  logic [11:0] lim_value = 0;
  logic        lim_we_next = 0;     // the next cycle's lim_*, as configuration shows it
  logic [2:0]  lim_sel_next = 0;
  logic [11:0] lim_value_next = 0;
  logic [7:0]  cr_ph = 0, cr_nph = 0, cr_cplh = 0;
  logic [11:0] cr_pd = 0, cr_npd = 0, cr_cpld = 0;
  logic        rf_valid = 0;
  logic [1:0]  rf_class = 0;
  logic [8:0]  rf_dcred = 0;

  logic [2:0]       ex_hdr_ok, ex_dunl, st_hdr_ok, st_dunl, st_hdr_one, hdr_one_next;
  logic [2:0][8:0]  ex_dsat, st_dsat;
  logic [2:0][8:0]  cnt_h;
  logic [2:0][12:0] cnt_d;
  logic             gr_valid;
  logic [6:0]       gr_func;
  logic [31:0]      gr_tag;
  logic [1:0]       gr_class;
  logic [8:0]       gr_dcred;
  logic [127:0]     expired_out;
  logic [2:0]       data_short;

  wfq_sorter #(.NUM_FUNCS(NF)) dut (
    .clk, .rst, .scan_en(1'b0), .vtime,
    .wa_valid, .wa_func, .wa_tag, .wa_class, .wa_dcred,
    .wb_valid, .wb_func, .wb_tag, .wb_class, .wb_dcred,
    .grant_inhibit,
    .st_hdr_ok, .st_dunl, .st_dsat, .st_hdr_one, .hdr_one_next, .ex_hdr_ok, .ex_dunl, .ex_dsat,
    .gr_valid, .gr_func, .gr_tag, .gr_class, .gr_dcred, .expired_out, .data_short
  );

  wfq_credit_gate gate (
    .clk, .rst, .lim_we, .lim_sel, .lim_value, .lim_we_next, .lim_sel_next, .lim_value_next,
    .cr_ph, .cr_pd, .cr_nph, .cr_npd, .cr_cplh, .cr_cpld,
    .gr_valid, .gr_class, .gr_dcred,
    .rf_valid, .rf_class, .rf_dcred, .data_short,
    .ex_hdr_ok, .ex_dunl, .ex_dsat, .st_hdr_ok, .st_dunl, .st_dsat, .st_hdr_one, .hdr_one_next,
    .cnt_h, .cnt_d
  );

  // --------------------------------------------------------------- random
  int unsigned seed = 1;
  function automatic int unsigned rnd();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction
  function automatic int urange(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction
  function automatic bit chance(int permille);
    return int'(rnd() % 1000) < permille;
  endfunction

  function automatic bit tb_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return d[31];
  endfunction
  function automatic logic [31:0] tmax(logic [31:0] a, logic [31:0] b);
    return tb_before(a, b) ? b : a;
  endfunction
  function automatic int fpos(int p);
    return (p % Q) * 4 + p / Q;
  endfunction

  // ---------------------------------------------------------------- model
  bit          m_lv[NF];
  logic [31:0] m_ltag[NF];
  logic [1:0]  m_lcls[NF];
  logic [8:0]  m_ldc[NF];
  bit          m_lexp[NF];
  bit          m_gpv;
  logic [6:0]  m_gpf;
  bit          m_lkv;          // likely grant of this cycle, hidden at stage 1
  logic [6:0]  m_lkf;
  cand_t       m_s1[N1];
  cand_t       m_s2[N2][3];
  cand_t       m_s3[2][2];
  cand_t       m_rt[2];
  cand_t       m_gr;
  bit          m_cfg[6];
  int          m_lim[6];
  int          m_lim_if[6];   // the limit as the interface counts it, from the cycle after lim_we
  int          m_out[6];      // consumed - returned - refunded (gate's view)
  bit          m_st_hok[3], m_st_dunl[3];
  int          m_st_dsat[3];
  bit          m_ex_hok[3], m_ex_dunl[3];
  int          m_ex_dsat[3];
  bit          m_ex_hraw[3];   // header check without the hold
  bit          m_ex_one[3], m_st_one[3];   // exactly one header credit, limited type
  bit          m_sh1[3], m_sh2[3];            // data_short after one and two registers
  bit          m_hdrq[3][3], m_limq[3][3];    // [delay][class], delay 0 = status cycle
  bit          m_hold[3];
  int          m_run[3], m_gap[3], m_held[3];
  bit          m_robbed[3];
  bit          m_con1[3], m_con2[3];          // grant of the class one and two cycles ago
  int          n_hold = 0;     // holds entered

  cand_t cbuf[8];
  int    cn;

  function automatic int wrap_s(int x, int bits);
    int m;
    m = x & ((1 << bits) - 1);
    if (m >= (1 << (bits - 1))) m = m - (1 << bits);
    return m;
  endfunction
  function automatic int mcnt_h(int c);
    return wrap_s(m_lim[2*c] - m_out[2*c], 9);
  endfunction
  function automatic int mcnt_d(int c);
    return wrap_s(m_lim[2*c+1] - m_out[2*c+1], 13);
  endfunction

  function automatic bit elig_st(logic [1:0] c, logic [8:0] d);
    if (c == 2'd3) return 1'b1;
    return m_st_hok[c] && (m_st_dunl[c] || int'(d) <= m_st_dsat[c]);
  endfunction
  function automatic bit elig_ex(logic [1:0] c, logic [8:0] d);
    if (c == 2'd3) return 1'b1;
    return m_ex_hok[c] && (m_ex_dunl[c] || int'(d) <= m_ex_dsat[c]);
  endfunction

  function automatic bit one_credit(logic [1:0] c);
    return c != 2'd3 && m_st_one[c];
  endfunction

  // best three of cbuf[0..cn-1] by scan; a later place never takes a head of the
  // class of an earlier one when that class has one header credit
  function automatic void best3(output cand_t o0, output cand_t o1, output cand_t o2);
    int b[3];
    cand_t o[3];
    for (int k = 0; k < 3; k++) begin
      b[k] = -1;
      for (int i = 0; i < cn; i++) begin
        bit free;
        free = cbuf[i].v;
        for (int e = 0; e < k; e++)
          if (b[e] >= 0 && (i == b[e] || (cbuf[i].cls == cbuf[b[e]].cls && one_credit(cbuf[i].cls)))) free = 0;
        if (free && (b[k] < 0 || tb_before(cbuf[i].tag, cbuf[b[k]].tag))) b[k] = i;
      end
      o[k] = (b[k] >= 0) ? cbuf[b[k]] : '0;
    end
    o0 = o[0];
    o1 = o[1];
    o2 = o[2];
  endfunction

  function automatic void best2(output cand_t o0, output cand_t o1);
    cand_t dummy;
    best3(o0, o1, dummy);
  endfunction

  function automatic void model_reset();
    for (int f = 0; f < NF; f++) begin
      m_lv[f] = 0;
      m_ltag[f] = '0;
      m_lexp[f] = 0;
    end
    m_gpv = 0;
    m_lkv = 0;
    for (int k = 0; k < N1; k++) m_s1[k] = '0;
    for (int j = 0; j < N2; j++) begin
      for (int s = 0; s < 3; s++) m_s2[j][s] = '0;
    end
    for (int m = 0; m < 2; m++) begin
      m_s3[m][0] = '0;
      m_s3[m][1] = '0;
    end
    m_rt[0] = '0;
    m_rt[1] = '0;
    m_gr = '0;
    for (int t = 0; t < 6; t++) begin
      m_cfg[t] = 0;
      m_lim[t] = 0;
      m_lim_if[t] = 0;
      m_out[t] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      m_st_hok[c] = 0;
      m_st_dunl[c] = 0;
      m_st_dsat[c] = 0;
      m_st_one[c] = 0;
      m_sh1[c] = 0;
      m_sh2[c] = 0;
      m_hold[c] = 0;
      m_run[c] = 0;
      m_gap[c] = 0;
      m_held[c] = 0;
      m_robbed[c] = 0;
      m_con1[c] = 0;
      m_con2[c] = 0;
      for (int k = 0; k < 3; k++) begin
        m_hdrq[k][c] = 0;
        m_limq[k][c] = 0;
      end
    end
  endfunction

  // exact check values from the current state and this cycle's inputs
  function automatic void calc_ex();
    for (int c = 0; c < 3; c++) begin
      bit con;
      int eh, ed;
      con = m_gr.v && m_gr.cls == 2'(c);
      eh = wrap_s(mcnt_h(c) - int'(con), 9);
      ed = wrap_s(mcnt_d(c) - (con ? int'(m_gr.dc) : 0), 13);
      m_ex_hraw[c] = m_cfg[2*c] && (m_lim[2*c] == 0 || eh > 0);
      m_ex_hok[c] = m_ex_hraw[c] && !m_hold[c];
      m_ex_one[c] = m_lim[2*c] != 0 && eh == 1;
      m_ex_dunl[c] = m_cfg[2*c+1] && m_lim[2*c+1] == 0;
      if (!m_cfg[2*c+1] || ed < 0) m_ex_dsat[c] = 0;
      else if (ed > 511) m_ex_dsat[c] = 511;
      else m_ex_dsat[c] = ed;
    end
  endfunction

  // one clock edge of the model; calc_ex() must have run for this cycle
  function automatic void model_step(int ret[6]);
    bit          n_lv[NF];
    logic [31:0] n_ltag[NF];
    logic [1:0]  n_lcls[NF];
    logic [8:0]  n_ldc[NF];
    bit          n_lexp[NF];
    cand_t       n_s1[N1];
    cand_t       n_s2[N2][3];
    cand_t       n_s3[2][2];
    cand_t       n_rt[2];
    cand_t       n_gr;
    bit          ok0, ok1;
    cand_t       pd;
    bit          n_sh1[3];
    bit          lim_now[3];
    if (rst) begin
      model_reset();
      return;
    end
    // leaves
    for (int f = 0; f < NF; f++) begin
      bit ha, hb, wr, gph, stale;
      logic [2:0] age;
      ha = wa_valid && wa_func == 7'(f);
      hb = wb_valid && wb_func == 7'(f);
      wr = ha || hb;
      gph = m_gpv && m_gpf == 7'(f);
      age = vtime[31:29] - m_ltag[f][31:29];
      stale = (age == 3'd2) || (age == 3'd3);
      n_lv[f] = wr || (m_lv[f] && !gph);
      n_lexp[f] = !wr && (m_lexp[f] || (!m_lv[f] && stale));
      n_ltag[f] = hb ? wb_tag : ha ? wa_tag : (m_lv[f] && stale && !gph) ? vtime : m_ltag[f];
      n_lcls[f] = hb ? wb_class : ha ? wa_class : m_lcls[f];
      n_ldc[f] = hb ? wb_dcred : ha ? wa_dcred : m_ldc[f];
    end
    // heads short of data credits by the status, before the hold
    for (int c = 0; c < 3; c++) begin
      n_sh1[c] = 0;
      lim_now[c] = m_lim[2*c+1] != 0;
    end
    for (int f = 0; f < NF; f++)
      if (m_lv[f] && !(m_gpv && m_gpf == 7'(f)) && m_lcls[f] != 2'd3 && int'(m_ldc[f]) > m_st_dsat[m_lcls[f]])
        n_sh1[m_lcls[f]] = 1;
    // stage 1: previous-grant mask, likely grant hidden
    for (int k = 0; k < N1; k++) begin
      cand_t dummy;
      cn = 4;
      for (int i = 0; i < 4; i++) begin
        int f;
        f = fpos(4 * k + i);
        cbuf[i].tag = m_ltag[f];
        cbuf[i].cls = m_lcls[f];
        cbuf[i].dc = m_ldc[f];
        cbuf[i].fn = 7'(f);
        cbuf[i].v = m_lv[f] && !(m_gpv && m_gpf == 7'(f)) && !(m_lkv && m_lkf == 7'(f))
                    && elig_st(m_lcls[f], m_ldc[f]);
      end
      best2(n_s1[k], dummy);
    end
    // likely next grant: first root candidate that is not the current grant and
    // whose class does not lose its only header credit to the current grant
    pd = '0;
    for (int k = 1; k >= 0; k--)
      if (m_rt[k].v && !(m_gr.v && m_rt[k].fn == m_gr.fn)
          && !(m_gr.v && m_gr.cls == m_rt[k].cls && one_credit(m_rt[k].cls))) pd = m_rt[k];
    // stage 2: current, previous and likely next grant
    for (int j = 0; j < N2; j++) begin
      cn = 4;
      for (int i = 0; i < 4; i++) begin
        cbuf[i] = m_s1[4*j+i];
        cbuf[i].v = cbuf[i].v && !(m_gr.v && cbuf[i].fn == m_gr.fn) && !(m_gpv && cbuf[i].fn == m_gpf)
                    && !(pd.v && cbuf[i].fn == pd.fn) && elig_st(cbuf[i].cls, cbuf[i].dc);
      end
      best3(n_s2[j][0], n_s2[j][1], n_s2[j][2]);
    end
    // stage 3: from each stage-2 node the first two of its three that are neither
    // the current nor the likely next grant, no masks of its own
    for (int m = 0; m < 2; m++) begin
      cn = 0;
      for (int q = 0; q < 4; q++) begin
        int taken;
        taken = 0;
        if (4 * m + q < N2) begin
          for (int s = 0; s < 3; s++) begin
            cand_t c;
            c = m_s2[4*m+q][s];
            if (taken < 2 && c.v && !(m_gr.v && c.fn == m_gr.fn) && !(pd.v && c.fn == pd.fn)) begin
              cbuf[cn + taken] = c;
              cbuf[cn + taken].v = elig_st(c.cls, c.dc);
              taken++;
            end
          end
        end
        for (int s = taken; s < 2; s++) cbuf[cn + s] = '0;
        cn += 2;
      end
      best2(n_s3[m][0], n_s3[m][1]);
    end
    // root: current grant and likely next grant
    cn = 4;
    for (int i = 0; i < 4; i++) begin
      cbuf[i] = m_s3[i/2][i%2];
      cbuf[i].v = cbuf[i].v && !(m_gr.v && cbuf[i].fn == m_gr.fn) && !(pd.v && cbuf[i].fn == pd.fn)
                  && elig_st(cbuf[i].cls, cbuf[i].dc);
    end
    best2(n_rt[0], n_rt[1]);
    // grant select
    ok0 = m_rt[0].v && !(m_gr.v && m_rt[0].fn == m_gr.fn) && elig_ex(m_rt[0].cls, m_rt[0].dc);
    ok1 = m_rt[1].v && !(m_gr.v && m_rt[1].fn == m_gr.fn) && elig_ex(m_rt[1].cls, m_rt[1].dc);
    n_gr = ok0 ? m_rt[0] : m_rt[1];
    n_gr.v = (ok0 || ok1) && !grant_inhibit;
    // credits
    for (int c = 0; c < 3; c++) begin
      if (m_gr.v && m_gr.cls == 2'(c)) begin
        m_out[2*c] += 1;
        m_out[2*c+1] += int'(m_gr.dc);
      end
      if (rf_valid && rf_class == 2'(c)) begin
        m_out[2*c] -= 1;
        m_out[2*c+1] -= int'(rf_dcred);
      end
      m_st_hok[c] = m_ex_hok[c];
      m_st_dunl[c] = m_ex_dunl[c];
      m_st_dsat[c] = m_ex_dsat[c];
      m_st_one[c] = m_ex_one[c];
    end
    for (int t = 0; t < 6; t++) m_out[t] -= ret[t];
    if (lim_we) begin
      m_cfg[lim_sel] = 1;
      m_lim[lim_sel] = (lim_sel[0] == 1'b0) ? int'(lim_value[7:0]) : int'(lim_value);
      m_lim_if[lim_sel] = m_lim[lim_sel];
    end
    // the gate applies a write that lowers a limited type's limit a cycle before it reaches
    // lim_*, so that the check in that cycle sees the smaller count
    if (lim_we_next) begin
      int v;
      v = (lim_sel_next[0] == 1'b0) ? int'(lim_value_next[7:0]) : int'(lim_value_next);
      if (v != 0 && v < m_lim[lim_sel_next]) m_lim[lim_sel_next] = v;
    end
    // hold: in the 32nd cycle of a run that starts in a blocked cycle and ends after
    // 8 cycles with no head short, header credit or not, or later, once a head of the
    // class has been granted past a short head; ends from the second held cycle when
    // every data credit is back (by the counts after this cycle), or from the fourth
    // when nothing is short
    for (int c = 0; c < 3; c++) begin
      bit blocked, waiting, back, con, taken;
      int cd;
      blocked = m_sh2[c] && m_limq[2][c] && m_hdrq[2][c];
      waiting = m_sh2[c] && m_limq[2][c];
      con = m_gr.v && m_gr.cls == 2'(c);
      // The short flag runs two cycles late, so a grant of this cycle or of the two
      // before counts as past a short head while the class is waiting.
      taken = waiting && (con || m_con1[c] || m_con2[c]);
      m_con2[c] = m_con1[c];
      m_con1[c] = con;
      cd = mcnt_d(c);
      back = cd >= 0 && cd >= m_lim[2*c+1];
      if (m_hold[c]) begin
        m_hold[c] = !(back && m_held[c] > 0) && (waiting || m_held[c] < 3);
        if (m_held[c] < 3) m_held[c]++;
        m_run[c] = 0;
        m_gap[c] = 0;
        m_robbed[c] = 0;
      end else if (m_run[c] == 0) begin
        m_run[c] = blocked;
        m_gap[c] = 0;
        m_held[c] = 0;
        m_robbed[c] = 0;
      end else if (!waiting && m_gap[c] == 7) begin
        m_run[c] = 0;
        m_gap[c] = 0;
      end else if (m_run[c] == 31 && (m_robbed[c] || taken)) begin
        m_hold[c] = 1;
        m_run[c] = 0;
        m_gap[c] = 0;
        n_hold++;
      end else begin
        if (m_run[c] < 31) m_run[c]++;
        m_gap[c] = waiting ? 0 : m_gap[c] + 1;
        m_robbed[c] = m_robbed[c] || taken;
      end
      for (int k = 2; k > 0; k--) begin
        m_hdrq[k][c] = m_hdrq[k-1][c];
        m_limq[k][c] = m_limq[k-1][c];
      end
      m_hdrq[0][c] = m_ex_hraw[c];
      m_limq[0][c] = lim_now[c];
      m_sh2[c] = m_sh1[c];
      m_sh1[c] = n_sh1[c];
    end
    // commit
    m_gpv = m_gr.v;
    m_gpf = m_gr.fn;
    m_lkv = pd.v;
    m_lkf = pd.fn;
    m_gr = n_gr;
    m_rt = n_rt;
    m_s3 = n_s3;
    m_s2 = n_s2;
    m_s1 = n_s1;
    m_lv = n_lv;
    m_ltag = n_ltag;
    m_lcls = n_lcls;
    m_ldc = n_ldc;
    m_lexp = n_lexp;
  endfunction

  // ---------------------------------------------------------------- bench
  string       test;
  int          cycles;
  int          errors = 0;
  int          cyc = 0;
  bit          checking = 0;

  // function heads
  localparam int IDLE = 0, TREE = 1, LOOP = 2;
  int          hstate[NF];
  logic [31:0] hstep[NF];      // cost * R of the head in the tree
  logic [31:0] hlast[NF];      // last finish tag of an idle function
  int          recip[NF];
  int          fcost[NF];      // fixed dcred per function (rate flows), -1 random
  int          fclass[NF];     // fixed class per function (large test), -1 random
  bit          inset[NF];      // backlogged set (rate test)

  // schedules, by cycle (mod 16)
  bit          sb_valid[16];
  logic [6:0]  sb_func[16];
  logic [31:0] sb_ftag[16];
  logic [31:0] sb_step[16];
  bit          sb_refill[16];
  bit          sv_valid[16];
  logic [31:0] sv_s[16];
  bit          sr_valid[16];
  logic [1:0]  sr_class[16];
  logic [8:0]  sr_dcred[16];

  int          pout[6];        // partner's outstanding (sent, not returned)
  int          ret[6];

  // knobs
  int p_wa = 300, p_refill = 850, p_inhib = 20, p_drop = 30, p_cls3 = 30, p_ret = 200, p_limw = 2;
  int p_vjump = 2;
  int cfg_at = 150;
  int reset_at = -1;
  bit all_unlimited = 0;
  int minrate = 1000;
  int maxrate = 1000;
  int hdr_lim_max = 24;
  int nb = 24;
  string set_kind;
  int dlimit = 32;
  int rgap = 4;
  localparam int LARGE = 9;    // function of the large head

  // statistics
  int n_grants = 0, n_grants_win = 0, win_cycles = 0, win_start = 0, win_end = 0;
  int n_posted_win = 0;
  int win_count[NF], win_last[NF], gap_sum[NF], gap_max[NF];   // grants of each function in the window
  int n_rewrite = 0, n_expire = 0, n_inhib = 0, n_refund = 0, n_limw = 0, n_cls3 = 0, n_two = 0;
  int n_blocked = 0;
  int n_bigjump = 0, n_hitstale = 0, n_age3 = 0;
  int jump_at = -1, last_jump = 0;
  logic [31:0] jump_to;

  // large test: the current large head and its checks
  int          lg_at = 300;      // cycle of the first large head
  int          lg_bound;         // wait bound of the first large head
  bit          lg_first = 0;     // the waiting head is the first
  int          lg_write = -1;    // cycle of its leaf write, -1 when none waits
  int          lg_blocked = -1;  // first cycle of its current run of blocked cycles
  int          lg_gap = 0;       // cycles in a row it was not blocked
  bit          lg_held = 0;      // the posted class was held during that run
  bit          lg_over = 0;      // and that hold has ended
  bit          lg_late = 0;      // already reported as late
  int          lg_release = -1;  // cycle in which the hold must be off
  int          hold_start = -1;  // first cycle of the current posted hold
  int          lg_wait_first = -1;
  int          lg_grants = 0, lg_wait_max = 0, lg_wait_sum = 0, lg_hold_cycles = 0, lg_np_in_hold = 0;
  bit          hold_prev[3];

  task automatic err(string msg);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cyc, msg);
  endtask

  function automatic logic [8:0] rand_dcred();
    int r;
    r = urange(0, 99);
    if (r < 40) return 9'd0;
    if (r < 85) return 9'(urange(1, 16));
    if (r < 97) return 9'(urange(17, 255));
    return 9'd256;
  endfunction

  function automatic logic [1:0] rand_class();
    if (chance(p_cls3)) return 2'd3;
    return 2'(urange(0, 2));
  endfunction

  // check registered outputs against the model, and the properties
  task automatic check_outputs();
    // nothing unknown after reset (four-state simulators)
    if ($isunknown({gr_valid, expired_out, cnt_h, cnt_d, st_hdr_ok, st_dunl, st_dsat, st_hdr_one}))
      err("unknown value on gr_valid, expired_out, counts or status");
    if (gr_valid === 1'b1 && $isunknown({gr_func, gr_tag, gr_class, gr_dcred}))
      err("unknown value in a valid grant record");
    // grant record
    if (gr_valid !== m_gr.v) begin
      err($sformatf("gr_valid %0b model %0b (model func %0d)", gr_valid, m_gr.v, m_gr.fn));
    end else if (gr_valid && (gr_func !== m_gr.fn || gr_tag !== m_gr.tag || gr_class !== m_gr.cls
                              || gr_dcred !== m_gr.dc)) begin
      err($sformatf("grant f%0d tag %h cls %0d dc %0d, model f%0d tag %h cls %0d dc %0d",
                    gr_func, gr_tag, gr_class, gr_dcred, m_gr.fn, m_gr.tag, m_gr.cls, m_gr.dc));
    end
    // hold and the short flags
    for (int c = 0; c < 3; c++) begin
      if (gate.hold[c] !== m_hold[c]) err($sformatf("hold[%0d] %0b model %0b", c, gate.hold[c], m_hold[c]));
      if (data_short[c] !== m_sh2[c]) err($sformatf("data_short[%0d] %0b model %0b", c, data_short[c], m_sh2[c]));
      if (gr_valid && gr_class == 2'(c) && hold_prev[c])
        err($sformatf("grant f%0d of class %0d in the cycle after the class was held", gr_func, c));
    end
    for (int f = 0; f < 128; f++) begin
      bit e;
      e = (f < NF) ? m_lexp[f] : 1'b0;
      if (expired_out[f] !== e) err($sformatf("expired_out[%0d] %0b model %0b", f, expired_out[f], e));
    end
    for (int c = 0; c < 3; c++) begin
      if (int'($signed(cnt_h[c])) != mcnt_h(c))
        err($sformatf("cnt_h[%0d] %0d model %0d", c, $signed(cnt_h[c]), mcnt_h(c)));
      if (int'($signed(cnt_d[c])) != mcnt_d(c))
        err($sformatf("cnt_d[%0d] %0d model %0d", c, $signed(cnt_d[c]), mcnt_d(c)));
      if (st_hdr_ok[c] !== m_st_hok[c] || st_dunl[c] !== m_st_dunl[c] || int'(st_dsat[c]) != m_st_dsat[c]
          || st_hdr_one[c] !== m_st_one[c])
        err($sformatf("status[%0d] %0b %0b %0d %0b model %0b %0b %0d %0b", c, st_hdr_ok[c], st_dunl[c], st_dsat[c],
                      st_hdr_one[c], m_st_hok[c], m_st_dunl[c], m_st_dsat[c], m_st_one[c]));
      // limited types: the count is exactly limit - outstanding, in range
      if (m_cfg[2*c] && m_lim[2*c] != 0 && (m_lim[2*c] - m_out[2*c] < -255 || m_lim[2*c] - m_out[2*c] > 255))
        err($sformatf("header count of class %0d out of range", c));
    end
    if (gr_valid) begin
      int f;
      n_grants++;
      f = int'(gr_func);
      if (cyc >= win_start && cyc < win_end) begin
        n_grants_win++;
        if (gr_class == 2'd0) n_posted_win++;
        if (f < NF) begin
          if (win_count[f] > 0) begin
            gap_sum[f] += cyc - win_last[f];
            if (cyc - win_last[f] > gap_max[f]) gap_max[f] = cyc - win_last[f];
          end
          win_count[f]++;
          win_last[f] = cyc;
        end
      end
      if (f >= NF) begin
        err($sformatf("grant of function %0d out of range", f));
      end else begin
        if (hstate[f] != TREE) err($sformatf("function %0d granted without a head in the tree (state %0d)", f, hstate[f]));
        hstate[f] = LOOP;
        // no grant without credit: counts before this grant's consumption, with the limits
        // as the interface counts them
        if (gr_class != 2'd3) begin
          int c;
          c = int'(gr_class);
          if (!m_cfg[2*c] || (m_lim_if[2*c] != 0 && m_lim_if[2*c] - m_out[2*c] < 1))
            err($sformatf("grant f%0d class %0d without header credit", f, c));
          if (gr_dcred != 0 && (!m_cfg[2*c+1] || (m_lim_if[2*c+1] != 0 && m_lim_if[2*c+1] - m_out[2*c+1] < int'(gr_dcred))))
            err($sformatf("grant f%0d class %0d dcred %0d without data credit", f, c, gr_dcred));
        end else begin
          n_cls3++;
        end
        // large test: waits, and no other posted grant while held
        if (test == "large" && gr_class == 2'd0 && lg_write >= 0) begin
          if (f == LARGE) begin
            if (lg_grants == 0) lg_wait_first = cyc - lg_write;
            lg_grants++;
            lg_wait_sum += cyc - lg_write;
            if (cyc - lg_write > lg_wait_max) lg_wait_max = cyc - lg_write;
            lg_write = -1;
          end else if (lg_blocked >= 0 && cyc >= lg_blocked + 40 && (lg_first || !lg_over)) begin
            err($sformatf("posted grant f%0d %0d cycles after the large head was first blocked", f, cyc - lg_blocked));
          end
        end
        if (test == "large" && gr_class == 2'd1 && gate.hold[0]) lg_np_in_hold++;
        // stale test: a V jump that makes this head stale in its invalidate cycle
        if (test == "stale" && jump_at < 0 && cyc - last_jump > 30 && chance(300) && jump_safe()) begin
          jump_at = cyc + 1;
          // one random call per statement: operand order is not fixed by the language
          jump_to = gr_tag + (chance(500) ? 32'h4000_0000 : 32'h6000_0000);
          jump_to = jump_to + 32'(urange(0, 1 << 20));
        end
        // grant loop: V update at G+5, refund at G+6, leaf write (or idle) at G+7
        sv_valid[(cyc + 5) % 16] = 1;
        sv_s[(cyc + 5) % 16] = gr_tag - hstep[f];
        sb_valid[(cyc + 7) % 16] = 1;
        sb_func[(cyc + 7) % 16] = gr_func;
        sb_ftag[(cyc + 7) % 16] = gr_tag;
        sb_refill[(cyc + 7) % 16] = (test == "rate" || test == "large") ? 1'b1 : chance(p_refill);
        if (gr_class != 2'd3 && chance(p_drop)) begin
          sr_valid[(cyc + 6) % 16] = 1;
          sr_class[(cyc + 6) % 16] = gr_class;
          sr_dcred[(cyc + 6) % 16] = gr_dcred;
        end else if (gr_class != 2'd3) begin
          pout[2*int'(gr_class)] += 1;
          pout[2*int'(gr_class)+1] += int'(gr_dcred);
        end
      end
    end
    if (gate.hold[0] && !hold_prev[0]) hold_start = cyc;
    for (int c = 0; c < 3; c++) hold_prev[c] = gate.hold[c];
  endtask

  // the tag, or one before the earliest posted head in the leaves or on port B
  function automatic logic [31:0] earliest_posted(logic [31:0] tag);
    for (int f = 0; f < NF; f++)
      if (m_lv[f] && m_lcls[f] == 2'd0 && !tb_before(tag, m_ltag[f])) tag = m_ltag[f] - 32'd1;
    if (wb_valid && wb_class == 2'd0 && !tb_before(tag, wb_tag)) tag = wb_tag - 32'd1;
    return tag;
  endfunction

  task automatic lg_new_head();
    if (test != "large") return;
    lg_first = lg_grants == 0;
    lg_write = cyc;
    lg_blocked = -1;
    lg_gap = 0;
    lg_late = 0;
  endtask

  // large test: blocked, held and late checks of the waiting large head, by the
  // model's status without the hold (which matches the gate's, checked above).
  // A run of blocked cycles ends after 8 cycles without, or when its hold ends
  // and a later head has to try again. The first head has the earliest posted
  // tag and must win as soon as the hold ends. A later head can find up to 23
  // earlier writers, each of which can cost it one more hold.
  task automatic check_large();
    bit blocked;
    int bound;
    if (gate.hold[0]) lg_hold_cycles++;
    // a hold lasts at least two cycles
    if (cyc == lg_release && gate.hold[0] && hold_start > cyc - 2) lg_release = hold_start + 2;
    if (cyc == lg_release && gate.hold[0] !== 1'b0)
      err("posted class still held in the cycle after every data credit came back");
    if (lg_write < 0) return;
    blocked = m_lv[LARGE] && m_hdrq[0][0] && m_limq[0][0] && int'(m_ldc[LARGE]) > m_st_dsat[0];
    lg_gap = blocked ? 0 : lg_gap + 1;
    if (lg_blocked >= 0 && !lg_held && lg_gap >= 8) lg_blocked = -1;
    if (lg_blocked >= 0 && lg_over && !lg_first) lg_blocked = -1;
    if (lg_blocked < 0 && blocked) begin
      lg_blocked = cyc;
      lg_held = 0;
      lg_over = 0;
    end
    if (lg_blocked >= 0 && gate.hold[0]) lg_held = 1;
    if (lg_held && !gate.hold[0]) lg_over = 1;
    if (lg_blocked >= 0 && cyc == lg_blocked + 36 && !lg_held)
      err($sformatf("posted class not held 36 cycles after the large head was first blocked (cycle %0d)", lg_blocked));
    bound = lg_first ? lg_bound : 24 * lg_bound;
    if (!lg_late && cyc - lg_write > bound) begin
      lg_late = 1;
      err($sformatf("large head of f%0d written in cycle %0d not granted within %0d cycles", LARGE, lg_write, bound));
    end
  endtask

  // print the pipeline when a backlogged run misses a grant (+debug)
  bit debug = 0;
  int dfrom = -1, dto = -2;
  task automatic dump_state();
    string l;
    $display("---- cycle %0d: gr=%0b f%0d gp=%0b f%0d", cyc, m_gr.v, m_gr.fn, m_gpv, m_gpf);
    $display("  rt: %0b f%0d %h | %0b f%0d %h", m_rt[0].v, m_rt[0].fn, m_rt[0].tag, m_rt[1].v, m_rt[1].fn, m_rt[1].tag);
    for (int m = 0; m < 2; m++)
      $display("  s3[%0d]: %0b f%0d %h | %0b f%0d %h", m, m_s3[m][0].v, m_s3[m][0].fn, m_s3[m][0].tag,
               m_s3[m][1].v, m_s3[m][1].fn, m_s3[m][1].tag);
    for (int j = 0; j < N2; j++)
      if (m_s2[j][0].v)
        $display("  s2[%0d]: %0b f%0d %h | %0b f%0d %h | %0b f%0d %h", j, m_s2[j][0].v, m_s2[j][0].fn, m_s2[j][0].tag,
                 m_s2[j][1].v, m_s2[j][1].fn, m_s2[j][1].tag, m_s2[j][2].v, m_s2[j][2].fn, m_s2[j][2].tag);
    l = "  s1:";
    for (int k = 0; k < N1; k++)
      if (m_s1[k].v) l = {l, $sformatf(" [%0d]f%0d", k, m_s1[k].fn)};
    $display("%s", l);
    l = "  leaves:";
    for (int f = 0; f < NF; f++)
      if (m_lv[f]) l = {l, $sformatf(" f%0d:%h", f, m_ltag[f])};
    $display("%s", l);
  endtask

  task automatic check_ex();
    if ($isunknown({ex_hdr_ok, ex_dunl, ex_dsat})) err("unknown value on the exact check");
    for (int c = 0; c < 3; c++) begin
      if (ex_hdr_ok[c] !== m_ex_hok[c] || ex_dunl[c] !== m_ex_dunl[c] || int'(ex_dsat[c]) != m_ex_dsat[c])
        err($sformatf("exact[%0d] %0b %0b %0d model %0b %0b %0d", c, ex_hdr_ok[c], ex_dunl[c], ex_dsat[c],
                      m_ex_hok[c], m_ex_dunl[c], m_ex_dsat[c]));
    end
  endtask

  task automatic bench_reset_state();
    for (int f = 0; f < NF; f++) begin
      hstate[f] = IDLE;
      hlast[f] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      sb_valid[i] = 0;
      sv_valid[i] = 0;
      sr_valid[i] = 0;
    end
    for (int t = 0; t < 6; t++) pout[t] = 0;
  endtask

  // configuration of the limits (cycle by cycle through cfg_step)
  int cfg_next = 6;   // next type to configure; 6 = done
  task automatic start_config();
    cfg_next = 0;
  endtask

  function automatic int rand_limit(int t);
    if (test == "large") return (t == 1) ? dlimit : 0;
    if (test == "rate" && set_kind == "scarceph") return (t == 0) ? 4 : 0;
    if (all_unlimited || chance(120)) return 0;
    if (t[0] == 1'b0) return urange(1, hdr_lim_max);
    return (chance(200)) ? urange(1, 4) : urange(8, (test == "scarce") ? 64 : 900);
  endfunction

  task automatic drive_inputs();
    logic [31:0] s, step;
    int f, slot;
    // defaults; the limit write chosen in the previous cycle reaches lim_*
    wa_valid = 0;
    wb_valid = 0;
    lim_we = lim_we_next;
    lim_sel = lim_sel_next;
    lim_value = lim_value_next;
    lim_we_next = 0;
    rf_valid = 0;
    grant_inhibit = 0;
    for (int t = 0; t < 6; t++) ret[t] = 0;
    slot = cyc % 16;

    if (reset_at >= 0 && cyc >= reset_at && cyc < reset_at + 3) begin
      rst = 1;
      bench_reset_state();
      if (cyc == reset_at + 2) begin
        cfg_next = 6;
        cfg_at = cyc + 40;
      end
    end else begin
      rst = 0;
    end

    // V: grant-loop update, and jumps
    if (sv_valid[slot]) begin
      vtime = tmax(vtime, sv_s[slot]);
      sv_valid[slot] = 0;
    end
    if (test != "rate" && chance(p_vjump)) vtime = vtime + 32'h1000_0000 + 32'(urange(0, 1 << 20));
    if (cyc == jump_at) begin
      if (tb_before(vtime, jump_to)) begin
        vtime = jump_to;
        n_bigjump++;
        last_jump = cyc;
      end
      jump_at = -1;
    end

    // limits
    if (cyc == cfg_at) start_config();
    if (cfg_next < 6) begin
      // the stale test leaves NPH unconfigured: class 1 heads never get credit
      if (!(test == "stale" && cfg_next == 2)) begin
        lim_we_next = 1;
        lim_sel_next = 3'(cfg_next);
        lim_value_next = 12'(rand_limit(cfg_next));
        n_limw++;
      end
      cfg_next++;
    end else if (m_cfg[0] && chance(p_limw)) begin
      // rewrite a limited type with another limit (never to or from unlimited)
      int t;
      t = urange(0, 5);
      if (m_cfg[t] && m_lim[t] != 0) begin
        lim_we_next = 1;
        lim_sel_next = 3'(t);
        lim_value_next = (t % 2 == 0) ? 12'(urange(1, hdr_lim_max)) : 12'(urange(1, 900));
        n_limw++;
      end
    end

    // returns from the partner (never more than it holds)
    for (int t = 0; t < 6; t++) begin
      if (pout[t] > 0 && chance(p_ret)) begin
        int cap;
        cap = (t % 2 == 0) ? 255 : 4095;
        ret[t] = urange(1, (pout[t] < cap) ? pout[t] : cap);
        if (test == "scarce" && t % 2 == 0) ret[t] = 1;
        if (test == "large" && t == 1) ret[t] = 0;
        pout[t] -= ret[t];
      end
    end
    // scarceph: one posted header credit every 10 cycles
    if (test == "rate" && set_kind == "scarceph" && cyc % 10 == 0 && pout[0] > 0) begin
      ret[0] = 1;
      pout[0] -= 1;
    end
    // large test: 4 posted data credits every rgap cycles
    if (test == "large" && cyc % rgap == 0 && pout[1] > 0) begin
      ret[1] = (pout[1] < 4) ? pout[1] : 4;
      pout[1] -= ret[1];
      if (pout[1] == 0) lg_release = cyc + 1;
    end
    cr_ph = 8'(ret[0]);
    cr_pd = 12'(ret[1]);
    cr_nph = 8'(ret[2]);
    cr_npd = 12'(ret[3]);
    cr_cplh = 8'(ret[4]);
    cr_cpld = 12'(ret[5]);

    // refund of a dropped header
    if (sr_valid[slot]) begin
      rf_valid = 1;
      rf_class = sr_class[slot];
      rf_dcred = sr_dcred[slot];
      sr_valid[slot] = 0;
      n_refund++;
    end else if (chance(50)) begin
      rf_class = 2'd3;   // a refund record of class 3 is ignored
      rf_dcred = 9'(urange(0, 256));
      rf_valid = (test == "random");
    end

    // port B: grant loop, 7 cycles after the grant
    if (sb_valid[slot]) begin
      f = int'(sb_func[slot]);
      sb_valid[slot] = 0;
      if (!rst && sb_refill[slot]) begin
        wb_valid = 1;
        wb_func = 7'(f);
        wb_class = (fclass[f] >= 0) ? 2'(fclass[f]) : (test == "rate") ? 2'(urange(0, 2)) : rand_class();
        wb_dcred = (fcost[f] >= 0) ? 9'(fcost[f]) : rand_dcred();
        step = 32'((1 + int'(wb_dcred)) * recip[f]);
        wb_tag = tmax(vtime, sb_ftag[slot]) + step;
        hstep[f] = step;
        hstate[f] = TREE;
        if (f == LARGE) lg_new_head();
      end else if (!rst) begin
        hstate[f] = IDLE;
        hlast[f] = sb_ftag[slot];
      end
    end

    // port A: intake path for an idle function
    if (!rst) begin
      if (test == "rate" || test == "large") begin
        for (int k = 0; k < NF; k++) begin
          f = (cyc * 7 + k) % NF;
          if (inset[f] && hstate[f] == IDLE) break;
          f = -1;
        end
      end else begin
        f = chance(p_wa) ? urange(0, NF - 1) : -1;
        if (f >= 0 && hstate[f] != IDLE) f = -1;
      end
      if (test == "large" && cyc == lg_at) f = LARGE;
      if (f >= 0) begin
        s = expired_out[f] ? vtime : tmax(vtime, hlast[f]);
        wa_valid = 1;
        wa_func = 7'(f);
        wa_class = (fclass[f] >= 0) ? 2'(fclass[f]) : (test == "rate") ? 2'(urange(0, 2)) : rand_class();
        wa_dcred = (fcost[f] >= 0) ? 9'(fcost[f]) : rand_dcred();
        step = 32'((1 + int'(wa_dcred)) * recip[f]);
        wa_tag = s + step;
        if (test == "large" && f == LARGE) wa_tag = earliest_posted(wa_tag);
        hstep[f] = step;
        hstate[f] = TREE;
        if (f == LARGE) lg_new_head();
        if (test == "stale" && chance(500)) wa_class = 2'd1;   // class 1 never gets credit there
      end
    end
    if (wa_valid && wb_valid) n_two++;

    if (!rst && chance(p_inhib)) begin
      grant_inhibit = 1;
      n_inhib++;
    end
  endtask

  // a big V jump keeps every compare within half the ring only if each leaf that
  // is neither expired nor of class 1 (never eligible in the stale test) is recent
  function automatic bit jump_safe();
    for (int f = 0; f < NF; f++) begin
      logic [2:0] age;
      age = vtime[31:29] - m_ltag[f][31:29];
      if (!(m_lv[f] ? m_lcls[f] == 2'd1 : m_lexp[f]) && age != 3'd0 && age != 3'd7) return 0;
    end
    return 1;
  endfunction

  // observe leaf events for the stale test (through the model)
  task automatic count_events();
    for (int f = 0; f < NF; f++) begin
      logic [2:0] age;
      age = vtime[31:29] - m_ltag[f][31:29];
      if ((age == 3'd2 || age == 3'd3) && !(wa_valid && wa_func == 7'(f)) && !(wb_valid && wb_func == 7'(f))) begin
        if (m_lv[f] && !(m_gpv && m_gpf == 7'(f))) n_rewrite++;
        if (!m_lv[f] && !m_lexp[f]) n_expire++;
        if (m_lv[f] && m_gpv && m_gpf == 7'(f)) n_hitstale++;
        if (age == 3'd3 && !m_lexp[f]) n_age3++;
      end
    end
  endtask

  initial begin
    int s;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if ($value$plusargs("seed=%d", s)) seed = 32'(s) * 32'd2654435761 + 32'd12345;
    if (seed == 0) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = (test == "rate" || test == "large") ? 5000 : 20000;
    if (!$value$plusargs("set=%s", set_kind)) set_kind = "first";
    void'($value$plusargs("nb=%d", nb));
    void'($value$plusargs("minrate=%d", minrate));
    void'($value$plusargs("maxrate=%d", maxrate));
    debug = $test$plusargs("debug");
    void'($value$plusargs("dfrom=%d", dfrom));
    void'($value$plusargs("dto=%d", dto));

    for (int f = 0; f < NF; f++) begin
      int w;
      w = (test == "rate") ? 16 : urange(1, 255);
      fcost[f] = -1;
      // rate24 flows of the specification's scenario: 24 adjacent functions, 8..15 heavy
      if (test == "rate" && set_kind == "rate24") begin
        w = (f >= 8 && f < 16) ? 255 : (f % 2 == 1) ? 16 : 8;
        fcost[f] = (f >= 8 && f < 16) ? 32 : 1;
      end
      if (test == "rate" && set_kind == "heavy4") begin
        w = (f < 4) ? 255 : 1;
        fcost[f] = 1;
      end
      fclass[f] = -1;
      if (test == "rate" && set_kind == "group4") begin
        fcost[f] = 0;
        fclass[f] = 2;
      end
      // scarceph: writes of 1 to 16 DW, every third spread function posted
      if (test == "rate" && set_kind == "scarceph") begin
        fcost[f] = 1 + f % 4;
        fclass[f] = ((f / 16) * 8 + f % 16) % 3 == 0 ? 0 : 2;
      end
      // large test: posted writers 0..23 (the large head at LARGE), non-posted reads 24..27
      if (test == "large") begin
        w = (f == LARGE || f >= 24) ? 255 : 1;
        fcost[f] = (f == LARGE) ? 32 : (f < 24) ? 4 : 0;
        fclass[f] = (f < 24) ? 0 : 1;
      end
      recip[f] = 65280 / w;
      inset[f] = (test == "large") && f < 28 && f != LARGE;
    end
    if (test == "random") reset_at = cycles / 2;
    if (test == "scarce") begin
      hdr_lim_max = 4;
      p_ret = 60;
      p_vjump = 0;
    end
    if (test == "stale") begin
      p_vjump = 3;
      all_unlimited = 1;
      p_limw = 0;
      p_cls3 = 0;
      p_drop = 0;
    end
    if (test == "large") begin
      void'($value$plusargs("dlimit=%d", dlimit));
      void'($value$plusargs("rgap=%d", rgap));
      void'($value$plusargs("lgat=%d", lg_at));
      lg_bound = 52 + rgap * ((dlimit + 3) / 4);
      p_inhib = 0;
      p_drop = 0;
      p_limw = 0;
      p_vjump = 0;
      p_cls3 = 0;
      cfg_at = 2;
    end
    if (test == "rate") begin
      all_unlimited = 1;
      p_inhib = 0;
      p_drop = 0;
      p_limw = 0;
      p_vjump = 0;
      p_cls3 = 0;
      cfg_at = 2;
      win_start = 600;
      win_end = cycles;
      // the backlogged set
      if (set_kind == "first" || set_kind == "rate24" || set_kind == "heavy4") begin
        for (int f = 0; f < nb; f++) inset[f] = 1;
      end else if (set_kind == "group4") begin
        for (int k = 0; k < 4; k++) inset[4 * k] = 1;
        nb = 4;
        minrate = 200;
        maxrate = 200;
      end else if (set_kind == "scarceph") begin
        // eight functions of each block of sixteen: 12 stage-1 groups, two each
        for (int k = 0; k < nb; k++) inset[(k / 8) * 16 + k % 8] = 1;
        p_ret = 0;
        minrate = 900;
      end else if (set_kind == "all") begin
        for (int f = 0; f < NF; f++) inset[f] = 1;
        nb = NF;
      end else if (set_kind == "grouped") begin
        // whole stage-1 groups: f, f+4, f+8, f+12 share a stage-1 node
        for (int k = 0; k < nb; k++) inset[(k / 16) * 16 + (k % 4) * 4 + (k % 16) / 4] = 1;
      end else begin
        int placed;
        placed = 0;
        while (placed < nb) begin
          int f;
          f = urange(0, NF - 1);
          if (!inset[f]) begin
            inset[f] = 1;
            placed++;
          end
        end
      end
    end
    bench_reset_state();
    model_reset();

    // reset
    rst = 1;
    repeat (3) @(negedge clk);
    checking = 1;
    for (cyc = 0; cyc < cycles; cyc++) begin
      @(negedge clk);
      check_outputs();
      if (test == "large") check_large();
      if (debug && test == "rate" && cyc >= win_start && !gr_valid) dump_state();
      if (cyc >= dfrom && cyc <= dto) dump_state();
      drive_inputs();
      #0.1;
      calc_ex();
      check_ex();
      if (test == "stale") count_events();
      model_step(ret);
      if (errors > 20) break;
    end
    if (test == "stale") begin
      int nlim;
      $display("stale: %0d rewrites, %0d expiries, %0d big jumps, %0d stale in the invalidate cycle, %0d first seen at age 3",
               n_rewrite, n_expire, n_bigjump, n_hitstale, n_age3);
      if (n_rewrite == 0 || n_expire == 0 || n_hitstale == 0 || n_age3 == 0)
        err("stale test missed one of: rewrite, expiry, stale at invalidate, age 3");
    end
    $display("%s NF=%0d: %0d cycles, %0d grants (%0d class 3), %0d inhibit, %0d refunds, %0d limit writes, %0d cycles with both write ports",
             test, NF, cycles, n_grants, n_cls3, n_inhib, n_refund, n_limw, n_two);
    if (test == "large") begin
      $display("large: PD limit %0d, 4 credits back every %0d cycles; f%0d first head granted after %0d cycles (bound %0d)",
               dlimit, rgap, LARGE, lg_wait_first, lg_bound);
      $display("large: f%0d granted %0d times, wait mean %0d max %0d (bound of later heads %0d)", LARGE, lg_grants,
               (lg_grants > 0) ? lg_wait_sum / lg_grants : 0, lg_wait_max, 24 * lg_bound);
      $display("large: posted class held %0d cycles, %0d non-posted grants meanwhile", lg_hold_cycles, lg_np_in_hold);
      if (lg_grants == 0) err("the large head was never granted");
    end
    $display("holds entered: %0d", n_hold);
    if (test == "rate") begin
      int pm;
      win_cycles = win_end - win_start;
      pm = (n_grants_win * 1000) / win_cycles;
      $display("FIGURE grant_rate_%0d %0d.%03d (set %s, %0d of %0d cycles granted)", nb, pm / 1000, pm % 1000,
               set_kind, n_grants_win, win_cycles);
      if (pm < minrate) err($sformatf("grant rate %0d/1000 below %0d/1000", pm, minrate));
      if (pm > maxrate) err($sformatf("grant rate %0d/1000 above %0d/1000", pm, maxrate));
      if (set_kind == "heavy4") begin
        // the tag loop grants a lone function every 13 cycles here
        for (int f = 0; f < 4; f++) begin
          int mean100;
          mean100 = (win_count[f] > 1) ? (100 * gap_sum[f]) / (win_count[f] - 1) : 0;
          $display("heavy f%0d: %0d grants, mean interval %0d.%02d, worst %0d", f, win_count[f], mean100 / 100,
                   mean100 % 100, gap_max[f]);
          if (win_count[f] < 2 || mean100 > 1450 || gap_max[f] > 22)
            err($sformatf("heavy f%0d served every %0d.%02d cycles, worst %0d", f, mean100 / 100, mean100 % 100,
                          gap_max[f]));
        end
      end
      if (set_kind == "scarceph") begin
        int pp;
        pp = (n_posted_win * 1000) / win_cycles;
        $display("FIGURE posted_rate %0d.%03d (%0d posted grants)", pp / 1000, pp % 1000, n_posted_win);
        if (pp < 90) err($sformatf("posted rate %0d/1000 below 90/1000", pp));
        if (n_posted_win > win_cycles / 10 + 4) err("more posted grants than PH credits returned and the limit");
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #10000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
