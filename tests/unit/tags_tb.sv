// Unit bench of the tag units against a reference of tags, virtual time, weights and state words
module tags_tb;

  import wfq_pkg::*;

  // the level's function count when given, as the top takes it
`ifdef WFQ_NUM_FUNCS
  localparam int FUNCS = `WFQ_NUM_FUNCS;
`else
  localparam int FUNCS = NUM_FUNCS_MAX;
`endif
  localparam int HISTORY = 200000;
  localparam int RING = 16;
  localparam int TRAFFIC_START = 100;
  localparam int BURST_PERIOD = 400;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // tag unit ports
  logic                      init_done;
  logic                      intake_read_en;
  logic [FUNC_W-1:0]         intake_read_func;
  logic                      grant_repair_read_en;
  logic [FUNC_W-1:0]         grant_repair_read_func;
  logic [TAG_W-1:0]          copy_i_tag;
  logic [RECIP_W-1:0]        copy_i_recip;
  logic                      copy_i_corr;
  logic                      copy_i_uncorr;
  logic                      grant_read_en;
  logic [FUNC_W-1:0]         grant_read_func;
  logic                      intake_repair_read_en;
  logic [FUNC_W-1:0]         intake_repair_read_func;
  logic [TAG_W-1:0]          copy_g_tag;
  logic [RECIP_W-1:0]        copy_g_recip;
  logic                      copy_g_corr;
  logic                      copy_g_uncorr;
  logic                      grant_write_valid;
  logic [FUNC_W-1:0]         grant_write_func;
  logic [TAG_W-1:0]          grant_write_tag;
  logic [RECIP_W-1:0]        grant_write_recip;
  logic                      repair_write_valid;
  logic [FUNC_W-1:0]         repair_write_func;
  logic [TAG_W-1:0]          repair_write_tag;
  logic [RECIP_W-1:0]        repair_write_recip;
  logic                      repair_write_ack;
  logic                      pend_query_valid;
  logic [FUNC_W-1:0]         pend_query_func;
  logic                      pend_hit;
  logic [RECIP_W-1:0]        pend_recip;
  logic                      wt_ack;
  logic [4:0]                stall_func_valid;
  logic [4:0][FUNC_W-1:0]    stall_func;
  logic [TAG_W-1:0]          vtime;
  logic                      intake_start_block;
  logic                      grant_start_block;
  logic                      intake_grant_inhibit;
  logic                      start_block;
  logic                      grant_inhibit;
  logic                      intake_corr;
  logic                      intake_lost;
  logic [FUNC_W-1:0]         intake_lost_func;
  logic                      grant_corr;
  logic                      grant_lost;
  logic [FUNC_W-1:0]         grant_lost_func;
  logic                      st_corr;
  logic                      st_lost;
  logic [FUNC_W-1:0]         st_lost_func;
  logic                      wa_valid;
  logic [FUNC_W-1:0]         wa_func;
  logic [TAG_W-1:0]          wa_tag;
  logic [1:0]                wa_class;
  logic [DCRED_W-1:0]        wa_dcred;
  logic                      wb_valid;
  logic [FUNC_W-1:0]         wb_func;
  logic [TAG_W-1:0]          wb_tag;
  logic [1:0]                wb_class;
  logic [DCRED_W-1:0]        wb_dcred;
  logic                      deq_valid;
  logic [FUNC_W-1:0]         deq_func;
  logic                      eg_in_valid;
  logic [FUNC_W-1:0]         eg_in_func;
  logic [1:0]                eg_in_class;
  logic [DCRED_W-1:0]        eg_in_dcred;

  // neighbour outputs, driven by the bench models
  logic                      start_valid = 1'b0;
  logic [FUNC_W-1:0]         start_func = '0;
  logic [1:0]                start_cls = '0;
  logic [DCRED_W-1:0]        start_dcred = '0;
  logic [FUNCS-1:0]          expired = '0;
  logic                      gr_valid = 1'b0;
  logic [FUNC_W-1:0]         gr_func = '0;
  logic [TAG_W-1:0]          gr_tag = '0;
  logic [1:0]                gr_class = '0;
  logic [DCRED_W-1:0]        gr_dcred = '0;
  logic                      deq_empty = 1'b0;
  logic                      deq_next = 1'b0;
  logic [63:0]               nx_code = '0;
  logic [FUNCS-1:0]          busy_vec = '0;
  logic                      wt_req = 1'b0;
  logic [FUNC_W-1:0]         wt_func = '0;
  logic [RECIP_W-1:0]        wt_recip = '0;

  wfq_func_state #(
    .NUM_FUNCS (FUNCS)
  ) u_func_state (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (1'b0),
    .init_done               (init_done),
    .intake_read_en          (intake_read_en),
    .intake_read_func        (intake_read_func),
    .grant_repair_read_en    (grant_repair_read_en),
    .grant_repair_read_func  (grant_repair_read_func),
    .copy_i_tag              (copy_i_tag),
    .copy_i_recip            (copy_i_recip),
    .copy_i_corr             (copy_i_corr),
    .copy_i_uncorr           (copy_i_uncorr),
    .grant_read_en           (grant_read_en),
    .grant_read_func         (grant_read_func),
    .intake_repair_read_en   (intake_repair_read_en),
    .intake_repair_read_func (intake_repair_read_func),
    .copy_g_tag              (copy_g_tag),
    .copy_g_recip            (copy_g_recip),
    .copy_g_corr             (copy_g_corr),
    .copy_g_uncorr           (copy_g_uncorr),
    .grant_write_valid       (grant_write_valid),
    .grant_write_func        (grant_write_func),
    .grant_write_tag         (grant_write_tag),
    .grant_write_recip       (grant_write_recip),
    .repair_write_valid      (repair_write_valid),
    .repair_write_func       (repair_write_func),
    .repair_write_tag        (repair_write_tag),
    .repair_write_recip      (repair_write_recip),
    .repair_write_ack        (repair_write_ack),
    .pend_query_valid        (pend_query_valid),
    .pend_query_func         (pend_query_func),
    .pend_hit                (pend_hit),
    .pend_recip              (pend_recip),
    .wt_req                  (wt_req),
    .wt_func                 (wt_func),
    .wt_recip                (wt_recip),
    .wt_ack                  (wt_ack),
    .busy_vec                (busy_vec),
    .gr_valid                (gr_valid),
    .gr_func                 (gr_func),
    .stall_func_valid        (stall_func_valid),
    .stall_func              (stall_func),
    .vtime                   (vtime),
    .intake_start_block      (intake_start_block),
    .grant_start_block       (grant_start_block),
    .intake_grant_inhibit    (intake_grant_inhibit),
    .start_block             (start_block),
    .grant_inhibit           (grant_inhibit),
    .intake_corr             (intake_corr),
    .intake_lost             (intake_lost),
    .intake_lost_func        (intake_lost_func),
    .grant_corr              (grant_corr),
    .grant_lost              (grant_lost),
    .grant_lost_func         (grant_lost_func),
    .st_corr                 (st_corr),
    .st_lost                 (st_lost),
    .st_lost_func            (st_lost_func)
  );

  wfq_tag_intake #(
    .NUM_FUNCS (FUNCS)
  ) u_tag_intake (
    .clk                (clk),
    .rst                (rst),
    .start_valid        (start_valid),
    .start_func         (start_func),
    .start_cls          (start_cls),
    .start_dcred        (start_dcred),
    .expired            (expired),
    .vtime              (vtime),
    .read_en            (intake_read_en),
    .read_func          (intake_read_func),
    .copy_i_tag         (copy_i_tag),
    .copy_i_recip       (copy_i_recip),
    .copy_i_corr        (copy_i_corr),
    .copy_i_uncorr      (copy_i_uncorr),
    .repair_read_en     (intake_repair_read_en),
    .repair_read_func   (intake_repair_read_func),
    .copy_g_tag         (copy_g_tag),
    .copy_g_recip       (copy_g_recip),
    .copy_g_uncorr      (copy_g_uncorr),
    .repair_write_valid (repair_write_valid),
    .repair_write_func  (repair_write_func),
    .repair_write_tag   (repair_write_tag),
    .repair_write_recip (repair_write_recip),
    .repair_write_ack   (repair_write_ack),
    .start_block        (intake_start_block),
    .grant_inhibit      (intake_grant_inhibit),
    .wa_valid           (wa_valid),
    .wa_func            (wa_func),
    .wa_tag             (wa_tag),
    .wa_class           (wa_class),
    .wa_dcred           (wa_dcred),
    .st_corr            (intake_corr),
    .st_lost            (intake_lost),
    .st_lost_func       (intake_lost_func)
  );

  wfq_grant_loop u_grant_loop (
    .clk               (clk),
    .rst               (rst),
    .gr_valid          (gr_valid),
    .gr_func           (gr_func),
    .gr_tag            (gr_tag),
    .gr_class          (gr_class),
    .gr_dcred          (gr_dcred),
    .read_en           (grant_read_en),
    .read_func         (grant_read_func),
    .copy_g_recip      (copy_g_recip),
    .copy_g_corr       (copy_g_corr),
    .copy_g_uncorr     (copy_g_uncorr),
    .repair_read_en    (grant_repair_read_en),
    .repair_read_func  (grant_repair_read_func),
    .copy_i_recip      (copy_i_recip),
    .copy_i_uncorr     (copy_i_uncorr),
    .start_block       (grant_start_block),
    .deq_valid         (deq_valid),
    .deq_func          (deq_func),
    .deq_empty         (deq_empty),
    .deq_next          (deq_next),
    .nx_code           (nx_code),
    .pend_query_valid  (pend_query_valid),
    .pend_query_func   (pend_query_func),
    .pend_hit          (pend_hit),
    .pend_recip        (pend_recip),
    .grant_write_valid (grant_write_valid),
    .grant_write_func  (grant_write_func),
    .grant_write_tag   (grant_write_tag),
    .grant_write_recip (grant_write_recip),
    .wb_valid          (wb_valid),
    .wb_func           (wb_func),
    .wb_tag            (wb_tag),
    .wb_class          (wb_class),
    .wb_dcred          (wb_dcred),
    .stall_func_valid  (stall_func_valid),
    .stall_func        (stall_func),
    .vtime             (vtime),
    .eg_in_valid       (eg_in_valid),
    .eg_in_func        (eg_in_func),
    .eg_in_class       (eg_in_class),
    .eg_in_dcred       (eg_in_dcred),
    .st_corr           (grant_corr),
    .st_lost           (grant_lost),
    .st_lost_func      (grant_lost_func)
  );

  // reference code, written from the codeword definition
  function automatic logic [63:0] ref_encode(input logic [56:0] data);
    logic [63:0] word;
    int          index;
    logic [5:0]  check;
    word = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[index];
        index++;
      end
    end
    check = '0;
    for (int position = 1; position < 64; position++) begin
      if (word[position]) begin
        check = check ^ 6'(position);
      end
    end
    for (int k = 0; k < 6; k++) begin
      word[1 << k] = check[k];
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  // status 0 is clean, 1 corrected and 2 uncorrectable
  function automatic logic [56:0] ref_decode(input logic [63:0] word, output int status);
    logic [5:0]  syndrome;
    logic [56:0] data;
    int          index;
    syndrome = '0;
    for (int position = 1; position < 64; position++) begin
      if (word[position]) begin
        syndrome = syndrome ^ 6'(position);
      end
    end
    status = 0;
    if (^word) begin
      word[syndrome] = !word[syndrome];
      status = 1;
    end else if (syndrome != 0) begin
      status = 2;
    end
    index = 0;
    data = '0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = word[position];
        index++;
      end
    end
    return data;
  endfunction

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff[31];
  endfunction

  function automatic logic [31:0] later(input logic [31:0] a, input logic [31:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  // state memories, copy 0 is I and copy 1 is G
  function automatic logic [63:0] state_word(input int copy, input int func);
    logic [5:0] row;
    row = 6'(func % 64);
    case ({copy == 1, func >= 64})
      2'b00: return u_func_state.u_copy_i0.u_regfile.mem[row];
      2'b01: return u_func_state.u_copy_i1.u_regfile.mem[row];
      2'b10: return u_func_state.u_copy_g0.u_regfile.mem[row];
      default: return u_func_state.u_copy_g1.u_regfile.mem[row];
    endcase
  endfunction

  // Errors are written at the clock edge with a nonblocking assignment, so they land after the
  // reads of that edge, exactly as a write of the macro would.
  task automatic flip_word(input int copy, input int func, input logic [63:0] mask);
    logic [5:0] row;
    row = 6'(func % 64);
    case ({copy == 1, func >= 64})
      2'b00: u_func_state.u_copy_i0.u_regfile.mem[row] <= u_func_state.u_copy_i0.u_regfile.mem[row] ^ mask;
      2'b01: u_func_state.u_copy_i1.u_regfile.mem[row] <= u_func_state.u_copy_i1.u_regfile.mem[row] ^ mask;
      2'b10: u_func_state.u_copy_g0.u_regfile.mem[row] <= u_func_state.u_copy_g0.u_regfile.mem[row] ^ mask;
      default: u_func_state.u_copy_g1.u_regfile.mem[row] <= u_func_state.u_copy_g1.u_regfile.mem[row] ^ mask;
    endcase
  endtask

  // random numbers
  int unsigned rng = 32'h2545f491;

  function automatic int unsigned random_next();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic chance(input int percent_times_ten);
    return random_below(1000) < percent_times_ten;
  endfunction

  // bench records
  typedef struct {
    logic [1:0]  cls;
    logic [8:0]  dcred;
    logic [63:0] cw0;
  } header_t;

  typedef struct {
    logic        valid;
    int          func;
    logic [31:0] tag;
    logic [1:0]  cls;
    logic [8:0]  dcred;
    logic [15:0] recip_granted;
    logic        copy_g_bad;
    logic        lost;
    logic        empty;
    logic        next;
    header_t     next_header;
    logic [1:0]  next_cls;
    logic [8:0]  next_dcred;
    logic [15:0] recip_next;
    logic [31:0] next_tag;
  } grant_t;

  typedef struct {
    logic        valid;
    int          start_cycle;
    logic [1:0]  cls;
    logic [8:0]  dcred;
    logic [15:0] recip;
    logic [31:0] last;
    logic        last_from_vtime;
    int          last_low;
    int          last_high;
    logic        expired;
    logic        repair;
    logic        lost;
  } start_t;

  header_t     fifo [FUNCS][$];
  logic        busy [FUNCS];
  logic        leaf_valid [FUNCS];
  logic [31:0] leaf_tag [FUNCS];
  logic [1:0]  leaf_cls [FUNCS];
  logic [8:0]  leaf_dcred [FUNCS];
  int          leaf_cycle [FUNCS];
  logic        expired_ref [FUNCS];
  start_t      starts [FUNCS];
  grant_t      grants [RING];

  logic [31:0] vtime_ref;
  logic [31:0] vtime_next;
  logic [31:0] vtime_history [HISTORY];
  logic [15:0] weight_ref [FUNCS];
  logic        pend_ref [FUNCS];
  logic [15:0] head_recip [FUNCS];
  logic [31:0] last_ref [FUNCS];
  logic        last_from_vtime [FUNCS];
  int          last_low [FUNCS];
  int          last_high [FUNCS];
  logic [63:0] error_i [FUNCS];
  logic [63:0] error_g [FUNCS];
  int          last_grant [FUNCS];
  int          last_empty [FUNCS];
  int          last_weight [FUNCS];

  // configuration model
  int          weight_first;
  logic        weight_in_flight;
  int          forced [$];

  // counts
  int          cycle = 0;
  int          failures = 0;
  int          checks = 0;
  int          intake_corr_expected = 0;
  int          intake_corr_seen = 0;
  int          grant_corr_expected = 0;
  int          grant_corr_seen = 0;
  int          config_corr_expected = 0;
  int          config_corr_seen = 0;
  int          intake_lost_expected [$];
  int          intake_lost_seen [$];
  int          grant_lost_expected [$];
  int          grant_lost_seen [$];
  int          lost_expected [$];
  int          lost_seen [$];
  logic        unit_corr_last = 1'b0;
  int          unit_corr_cycles [$];
  int          other_corr_cycles [$];
  int          walk_start = -1;
  int          traffic_cycles = 40000;
  int          drain_start = -1;
  int          finished = 0;
  int          burst_kind = 0;

  // coverage of the cases the reference must see
  int          seen_start;
  int          seen_next;
  int          seen_max_start;
  int          seen_max_next;
  int          seen_max_granted;
  int          seen_pend;
  int          seen_pend_replaced;
  int          seen_pend_applied;
  int          seen_write_idle;
  int          seen_offset [8];
  int          seen_refill [16];
  int          seen_expired;
  int          seen_i_single;
  int          seen_i_rebuilt;
  int          seen_i_lost;
  int          seen_g_single;
  int          seen_g_rebuilt;
  int          seen_g_lost;
  int          seen_write_i_bad;
  int          seen_write_lost;
  int          seen_write_g_bad;
  int          seen_lost_together;
  int          seen_read_shared;
  int          seen_poison;
  int          seen_queue_two;
  int          seen_cycles_wrap;

  task automatic fail(input string text);
    failures++;
    if (failures < 30) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic expect_equal(input string name, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted) begin
      fail($sformatf("%s is %0h, expected %0h", name, seen, wanted));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      rng = rng ^ (32'(seed) * 32'h9e3779b9);
      if (rng == 0) begin
        rng = 1;
      end
    end
    if ($value$plusargs("cycles=%d", traffic_cycles)) begin
    end
    for (int f = 0; f < FUNCS; f++) begin
      busy[f] = 1'b0;
      leaf_valid[f] = 1'b0;
      expired_ref[f] = 1'b0;
      starts[f].valid = 1'b0;
      weight_ref[f] = RECIP_ONE;
      pend_ref[f] = 1'b0;
      head_recip[f] = RECIP_ONE;
      last_ref[f] = '0;
      last_from_vtime[f] = 1'b0;
      error_i[f] = '0;
      error_g[f] = '0;
      last_grant[f] = -100;
      last_empty[f] = -100;
      last_weight[f] = -100;
    end
    for (int k = 0; k < RING; k++) begin
      grants[k].valid = 1'b0;
    end
    vtime_ref = '0;
  end

  // garbage in every state word before the walk
  initial begin
    for (int f = 0; f < FUNCS; f++) begin
      flip_word(0, f, {random_next(), random_next()});
      flip_word(1, f, {random_next(), random_next()});
    end
  end

  function automatic logic reset_at(input int at);
    return at < 4 || (at >= 24 && at < 27);
  endfunction

  function automatic header_t new_header();
    header_t     header;
    logic        has_data;
    logic [9:0]  length;
    logic [31:0] dw0;
    int          pick;
    header.cls = 2'(random_below(3));
    has_data = chance(500);
    pick = random_below(100);
    if (pick < 15) begin
      length = 10'd0;
    end else if (pick < 25) begin
      length = 10'd1023;
    end else if (pick < 50) begin
      length = 10'(1 + random_below(8));
    end else begin
      length = 10'(random_next());
    end
    if (has_data) begin
      header.dcred = 9'(((length == 10'd0 ? 1024 : int'(length)) + 3) / 4);
    end else begin
      header.dcred = '0;
    end
    dw0 = random_next();
    dw0[30] = has_data;
    dw0[9:0] = length;
    header.cw0 = ref_encode({header.cls, dw0, 16'(random_next()), 7'(random_next())});
    return header;
  endfunction

  // finish tag of a start, for any virtual time in the window and any candidate last tag
  function automatic logic start_matches(input start_t record, input int low, input int high,
                                         input logic [31:0] tag);
    logic [15:0] recip;
    logic [31:0] step;
    logic [31:0] last;
    logic [31:0] start;
    int          last_first;
    int          last_final;
    recip = record.lost ? RECIP_ONE : record.recip;
    step = 32'(({1'b0, record.dcred} + 10'd1) * recip);
    last_first = record.last_from_vtime ? record.last_low : 0;
    last_final = record.last_from_vtime ? record.last_high : 0;
    for (int at = low; at <= high; at++) begin
      for (int candidate = last_first; candidate <= last_final; candidate++) begin
        last = record.last_from_vtime ? vtime_history[candidate] : record.last;
        if (record.expired || record.lost) begin
          start = vtime_history[at];
        end else begin
          start = later(vtime_history[at], last);
        end
        if (start + step == tag) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // No read or write of the function's words at this edge or soon after. State writes land a
  // cycle after their request.
  function automatic logic quiet(input int func, input int at);
    if (at - last_grant[func] <= 8 || at - last_weight[func] <= 2) begin
      return 1'b0;
    end
    if (wt_req && wt_func == 7'(func)) begin
      return 1'b0;
    end
    if (!busy[func]) begin
      return !starts[func].valid;
    end
    return leaf_valid[func] && leaf_cycle[func] < at;
  endfunction

  // one or two new error bits, never more than two in a word
  task automatic inject(input int copy, input int func, input int bits);
    logic [63:0] mask;
    logic [63:0] present;
    int          position;
    present = copy == 0 ? error_i[func] : error_g[func];
    if ($countones(present) + bits > 2) begin
      return;
    end
    mask = '0;
    while ($countones(mask) < bits) begin
      position = random_below(64);
      if (!present[position]) begin
        mask[position] = 1'b1;
      end
    end
    flip_word(copy, func, mask);
    if (copy == 0) begin
      error_i[func] = present ^ mask;
    end else begin
      error_g[func] = present ^ mask;
    end
  endtask

  function automatic logic stalled(input int func);
    for (int k = 0; k < 5; k++) begin
      if (stall_func_valid[k] && stall_func[k] == 7'(func)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Half the time, the function whose last finish tag is furthest ahead of virtual time, so
  // that a wrong last tag changes its next start tag.
  function automatic int idle_quiet_function(input int at, input logic ahead_first = 1'b0);
    int          func;
    logic [31:0] ahead;
    logic [31:0] best;
    func = -1;
    best = '0;
    if (ahead_first || chance(500)) begin
      for (int f = 0; f < FUNCS; f++) begin
        ahead = last_ref[f] - vtime_ref;
        if (!busy[f] && quiet(f, at) && !stalled(f) && !ahead[31] && ahead >= best) begin
          func = f;
          best = ahead;
        end
      end
      if (func >= 0) begin
        return func;
      end
    end
    for (int tries = 0; tries < 40; tries++) begin
      func = random_below(FUNCS);
      if (!busy[func] && quiet(func, at) && !stalled(func)) begin
        return func;
      end
    end
    return -1;
  endfunction

  // prefer a head not tagged at weight 1, so that a wrong fallback to weight 1 shows
  function automatic int busy_quiet_function(input int at);
    int func;
    for (int tries = 0; tries < 60; tries++) begin
      func = random_below(FUNCS);
      if (busy[func] && quiet(func, at) && (head_recip[func] != RECIP_ONE || tries >= 40)) begin
        return func;
      end
    end
    return -1;
  endfunction

  int forced_weight = -1;
  int forced_weight_later = -1;
  int forced_weight_at = 0;
  int forced_grant = -1;
  int forced_grant_cycle = -1;
  int forced_after = 0;
  int repeat_weight = -1;
  int forced_age = 0;

  always @(posedge clk) begin
    int          now;
    logic        traffic;
    logic        draining;
    grant_t      record;
    start_t      started;
    int          func;
    int          count_i;
    int          count_g;
    logic [31:0] granted_start;
    logic [31:0] expected_tag;
    logic [63:0] mask;
    int          offset;
    int          enqueue_rate;
    int          grant_rate;

    now = cycle;
    vtime_history[now] = vtime_ref;
    vtime_next = vtime_ref;
    traffic = now >= TRAFFIC_START && now < TRAFFIC_START + traffic_cycles;
    draining = now >= TRAFFIC_START + traffic_cycles;
    rst <= reset_at(now + 1);
    if (!reset_at(now) && reset_at(now - 1)) begin
      walk_start = now;
    end

    // walk after reset
    if (now >= 1) begin
      expect_equal("init_done", init_done, walk_start >= 0 && now >= walk_start + 65);
    end
    if (walk_start >= 0 && now == walk_start + 65) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int f = 0; f < FUNCS; f++) begin
          expect_equal("word after the walk", state_word(copy, f), ref_encode({9'd0, RECIP_ONE, 32'd0}));
        end
      end
    end

    if (now >= TRAFFIC_START) begin
      // outputs of this cycle
      expect_equal("vtime", vtime, vtime_ref);
      for (int k = 0; k < 5; k++) begin
        record = grants[(now - 1 - k) % RING];
        expect_equal("stall valid", stall_func_valid[k], record.valid);
        if (record.valid) begin
          expect_equal("stall function", stall_func[k], record.func);
        end
      end
      record = grants[(now - 1) % RING];
      expect_equal("dequeue valid", deq_valid, record.valid);
      if (record.valid) begin
        expect_equal("dequeue function", deq_func, record.func);
      end
      record = grants[(now - 4) % RING];
      expect_equal("egress valid", eg_in_valid, record.valid);
      if (record.valid) begin
        expect_equal("egress function", eg_in_func, record.func);
        expect_equal("egress class", eg_in_class, record.cls);
        expect_equal("egress credits", eg_in_dcred, record.dcred);
      end
      // reports, one a unit and cycle, merged into one pulse a cycle
      if (intake_corr) begin
        intake_corr_seen++;
      end
      if (grant_corr) begin
        grant_corr_seen++;
      end
      if (intake_lost) begin
        intake_lost_seen.push_back(int'(intake_lost_func));
      end
      if (grant_lost) begin
        grant_lost_seen.push_back(int'(grant_lost_func));
      end
      if (unit_corr_last && !st_corr) begin
        fail("a corrected word of a tag unit was not reported");
      end
      if (st_corr && !unit_corr_last) begin
        other_corr_cycles.push_back(now);
      end
      unit_corr_last = intake_corr || grant_corr;
      if (unit_corr_last) begin
        unit_corr_cycles.push_back(now);
      end
      if (st_lost) begin
        lost_seen.push_back(int'(st_lost_func));
      end
      if (u_tag_intake.queue_count >= 2) begin
        seen_queue_two++;
      end

      // leaf port A
      if (wa_valid) begin
        func = int'(wa_func);
        started = starts[func];
        if (!started.valid) begin
          fail($sformatf("leaf A write of function %0d without a start", func));
        end else begin
          expect_equal("leaf A class", wa_class, started.cls);
          expect_equal("leaf A credits", wa_dcred, started.dcred);
          checks++;
          if (!started.repair) begin
            expect_equal("leaf A cycle", now, started.start_cycle + 5);
            if (!start_matches(started, started.start_cycle + 2, started.start_cycle + 2, wa_tag)) begin
              fail($sformatf("leaf A tag %0h of function %0d is wrong", wa_tag, func));
            end
          end else if (!start_matches(started, started.start_cycle + 2, now, wa_tag)) begin
            fail($sformatf("leaf A tag %0h of repaired function %0d is wrong", wa_tag, func));
          end
          if (leaf_valid[func]) begin
            fail("leaf A write over a valid leaf");
          end
          leaf_valid[func] = 1'b1;
          leaf_tag[func] = wa_tag;
          leaf_cls[func] = wa_class;
          leaf_dcred[func] = wa_dcred;
          leaf_cycle[func] = now;
          head_recip[func] = started.lost ? RECIP_ONE : started.recip;
          if (started.repair) begin
            error_i[func] = '0;
            error_g[func] = '0;
          end
          starts[func].valid = 1'b0;
          expired_ref[func] = 1'b0;
          expired[func] <= 1'b0;
          seen_start++;
          if (started.dcred == 9'd256 && head_recip[func] == RECIP_ONE) begin
            seen_max_start++;
          end
          if (started.expired) begin
            seen_expired++;
          end
        end
      end

      // leaf port B
      record = grants[(now - 7) % RING];
      expect_equal("leaf B valid", wb_valid, record.valid && record.next);
      if (record.valid && record.next && wb_valid) begin
        func = record.func;
        expect_equal("leaf B function", wb_func, func);
        expect_equal("leaf B tag", wb_tag, record.next_tag);
        expect_equal("leaf B class", wb_class, record.next_cls);
        expect_equal("leaf B credits", wb_dcred, record.next_dcred);
        if (leaf_valid[func] || (wa_valid && int'(wa_func) == func)) begin
          fail("leaf B write over a valid leaf");
        end
        leaf_valid[func] = 1'b1;
        leaf_tag[func] = wb_tag;
        leaf_cls[func] = wb_class;
        leaf_dcred[func] = wb_dcred;
        leaf_cycle[func] = now;
        seen_next++;
        if (record.next_dcred == 9'd256 && record.recip_next == RECIP_ONE) begin
          seen_max_next++;
        end
      end

      // granted start tag, virtual time and next finish tag at G+6
      record = grants[(now - 6) % RING];
      if (record.valid) begin
        granted_start = record.tag - 32'(({1'b0, record.dcred} + 10'd1) * record.recip_granted);
        vtime_next = later(vtime_ref, granted_start);
        if (record.next) begin
          grants[(now - 6) % RING].next_tag = later(vtime_ref, record.tag)
            + 32'(({1'b0, record.next_dcred} + 10'd1) * record.recip_next);
        end
        if (record.dcred == 9'd256 && record.recip_granted == RECIP_ONE) begin
          seen_max_granted++;
        end
      end

      // pending weight lookup and state write at G+4
      record = grants[(now - 4) % RING];
      if (record.valid) begin
        func = record.func;
        if (pend_ref[func]) begin
          grants[(now - 4) % RING].recip_next = weight_ref[func];
          seen_pend_applied++;
        end else begin
          grants[(now - 4) % RING].recip_next = record.recip_granted;
        end
        weight_ref[func] = grants[(now - 4) % RING].recip_next;
        if (record.next) begin
          head_recip[func] = weight_ref[func];
        end
        if (record.empty || pend_ref[func] || record.copy_g_bad) begin
          error_i[func] = '0;
          error_g[func] = '0;
          last_ref[func] = record.tag;
          last_from_vtime[func] = 1'b0;
        end
        pend_ref[func] = 1'b0;
      end

      // next header for G+4
      record = grants[(now - 3) % RING];
      if (record.valid && record.next) begin
        mask = '0;
        offset = random_below(100);
        if (offset < 3) begin
          mask[random_below(32)] = 1'b1;
          mask[32 + random_below(32)] = 1'b1;
        end else if (offset < 6) begin
          mask[random_below(64)] = 1'b1;
        end
        nx_code <= record.next_header.cw0 ^ mask;
        if ($countones(mask) == 2) begin
          grants[(now - 3) % RING].next_cls = CLS_CFG;
          grants[(now - 3) % RING].next_dcred = '0;
          seen_poison++;
        end else begin
          grants[(now - 3) % RING].next_cls = record.next_header.cls;
          grants[(now - 3) % RING].next_dcred = record.next_header.dcred;
        end
      end else begin
        nx_code <= {random_next(), random_next()};
      end

      // weight acknowledge
      if (wt_req && now == weight_first + 1) begin
        func = int'(wt_func);
        weight_in_flight = busy[func];
        for (int k = 0; k < 4; k++) begin
          record = grants[(now - k) % RING];
          if (record.valid && record.func == func) begin
            weight_in_flight = 1'b1;
          end
        end
      end
      if (wt_req && now > weight_first + 200) begin
        fail("weight never acknowledged");
      end
      if (wt_ack) begin
        func = int'(wt_func);
        if (!wt_req) begin
          fail("weight acknowledge without a request");
        end else begin
          if (weight_in_flight) begin
            expect_equal("pending weight cycle", now, weight_first + 1);
            seen_pend++;
            if (pend_ref[func] && busy[func]) begin
              seen_pend_replaced++;
            end
            if (chance(300)) begin
              repeat_weight = func;
            end
          end else begin
            if (now < weight_first + 6) begin
              fail("idle weight written too early");
            end
            seen_write_idle++;
            count_i = $countones(error_i[func]);
            count_g = $countones(error_g[func]);
            if (count_i <= 1 && count_g == 2) begin
              seen_write_g_bad++;
            end
            if (count_i == 2) begin
              seen_write_i_bad++;
              if (count_g == 2) begin
                lost_expected.push_back(func);
                last_from_vtime[func] = 1'b1;
                last_low[func] = weight_first + 5;
                last_high[func] = now - 1;
                seen_write_lost++;
              end
            end
            error_i[func] = '0;
            error_g[func] = '0;
            match_config_corr(weight_first + 5, now, count_i == 1 || (count_i == 2 && count_g <= 1));
          end
          offset = weight_first + 1 - last_grant[func];
          if (offset >= 0 && offset < 8) begin
            seen_offset[offset]++;
          end
          weight_ref[func] = wt_recip;
          pend_ref[func] = 1'b1;
          last_weight[func] = now;
        end
        wt_req <= 1'b0;
      end
    end

    // errors in the state copies
    if (traffic) begin
      if (now % BURST_PERIOD == 0) begin
        case (burst_kind % 6)
          0: begin
            // Bad copy-I words in a row fill the repair queue, and the fourth start must wait.
            for (int k = 0; k < 4; k++) begin
              func = idle_quiet_function(now);
              foreach (forced[j]) begin
                if (forced[j] == func) begin
                  func = -1;
                end
              end
              if (func >= 0) begin
                inject(0, func, 2);
                if (k == 1) begin
                  inject(1, func, 2);
                end
                if (k == 2) begin
                  expired_ref[func] = 1'b1;
                  expired[func] <= 1'b1;
                end
                forced.push_back(func);
              end
            end
            forced_age = 0;
          end
          1: begin
            // idle weight write over a bad copy I, both copies bad, or a bad copy G
            func = idle_quiet_function(now);
            if (func >= 0 && forced_weight < 0) begin
              if (burst_kind % 18 != 13) begin
                inject(0, func, 2);
              end
              if (burst_kind % 18 != 1) begin
                inject(1, func, 2);
              end
              forced_weight = func;
            end
          end
          2: begin
            func = busy_quiet_function(now);
            if (func >= 0) begin
              inject(1, func, 2);
              if (burst_kind % 12 == 8) begin
                inject(0, func, 2);
              end
            end
          end
          3: begin
            func = idle_quiet_function(now);
            if (func >= 0) begin
              inject(0, func, 1);
              inject(1, func, 1);
            end
            func = busy_quiet_function(now);
            if (func >= 0) begin
              inject(1, func, 1);
            end
          end
          4: begin
            // An idle weight write over a corrected copy I, or one whose read of copy G must
            // wait for a repair read in the same cycle
            func = idle_quiet_function(now, burst_kind % 12 == 10);
            if (func >= 0 && forced_weight < 0 && forced_weight_later < 0) begin
              if (burst_kind % 12 == 10 && forced.size() == 0) begin
                forced_weight_later = func;
                func = idle_quiet_function(now);
                if (func >= 0 && func != forced_weight_later) begin
                  inject(0, forced_weight_later, 2);
                  inject(0, func, 2);
                  forced.push_back(func);
                  forced_age = 0;
                  forced_after = now;
                end else begin
                  forced_weight_later = -1;
                end
              end else begin
                inject(0, func, 1);
                forced_weight = func;
              end
            end
          end
          default: begin
            // A start and a grant that both lose their word, timed to report in one cycle
            func = busy_quiet_function(now);
            if (func >= 0) begin
              inject(1, func, 2);
              inject(0, func, 2);
              if (forced.size() == 0) begin
                forced_grant = func;
                forced_grant_cycle = -1;
                func = idle_quiet_function(now);
                if (func >= 0) begin
                  inject(0, func, 2);
                  inject(1, func, 2);
                  forced.push_back(func);
                  forced_age = 0;
                  forced_after = now;
                end
              end
            end
          end
        endcase
        burst_kind++;
      end else if (chance(8)) begin
        func = random_below(FUNCS);
        if (quiet(func, now)) begin
          inject(random_below(2), func, 1 + random_below(2));
        end
      end
    end

    // enqueue, and a start for an idle function
    start_valid <= 1'b0;
    enqueue_rate = 700;
    if (traffic && (now / 1500) % 2 == 1) begin
      enqueue_rate = 300;
    end
    if (traffic) begin
      func = -1;
      if (forced.size() > 0) begin
        func = forced[0];
        forced_age++;
        if (busy[func] || forced_age > 30) begin
          void'(forced.pop_front());
          func = -1;
        end else if (now < forced_after) begin
          func = -1;
        end
      end else if (chance(enqueue_rate)) begin
        func = random_below(FUNCS);
        if (chance(400)) begin
          for (int k = 0; k < FUNCS; k++) begin
            if (busy[(func + k) % FUNCS] && fifo[(func + k) % FUNCS].size() < 8) begin
              func = (func + k) % FUNCS;
              break;
            end
          end
        end else if (chance(250)) begin
          for (int f = 0; f < FUNCS; f++) begin
            if (!busy[f] && now - last_empty[f] >= 4 && now - last_empty[f] <= 7) begin
              func = f;
            end
          end
        end
      end
      if (func >= 0 && fifo[func].size() < 8) begin
        if (busy[func]) begin
          fifo[func].push_back(new_header());
        end else if (!start_block && !stalled(func)) begin
          if (forced.size() > 0 && forced[0] == func) begin
            void'(forced.pop_front());
          end
          fifo[func].push_back(new_header());
          count_i = $countones(error_i[func]);
          count_g = $countones(error_g[func]);
          started.valid = 1'b1;
          started.start_cycle = now + 1;
          started.cls = fifo[func][0].cls;
          started.dcred = fifo[func][0].dcred;
          started.recip = weight_ref[func];
          started.last = last_ref[func];
          started.last_from_vtime = last_from_vtime[func];
          started.last_low = last_low[func];
          started.last_high = last_high[func];
          started.expired = expired_ref[func];
          started.repair = count_i >= 2;
          started.lost = count_i >= 2 && count_g >= 2;
          starts[func] = started;
          pend_ref[func] = 1'b0;
          last_from_vtime[func] = 1'b0;
          if (count_i == 1) begin
            intake_corr_expected++;
            seen_i_single++;
          end else if (started.repair && !started.lost) begin
            intake_corr_expected++;
            seen_i_rebuilt++;
          end else if (started.lost) begin
            intake_lost_expected.push_back(func);
            lost_expected.push_back(func);
            seen_i_lost++;
          end
          offset = now + 1 - last_empty[func];
          if (offset < 7) begin
            fail($sformatf("function %0d restarted %0d cycles after its last grant", func, offset));
          end else if (offset < 16) begin
            seen_refill[offset]++;
          end
          if (forced_grant >= 0 && started.lost) begin
            forced_grant_cycle = now + 3;
          end
          if (forced_weight_later >= 0 && started.repair) begin
            forced_weight = forced_weight_later;
            forced_weight_later = -1;
            forced_weight_at = now;
          end
          busy[func] = 1'b1;
          busy_vec[func] <= 1'b1;
          start_valid <= 1'b1;
          start_func <= 7'(func);
          start_cls <= started.cls;
          start_dcred <= started.dcred;
        end
      end
    end

    // dequeue of the grant of the last cycle
    record = grants[(now - 1) % RING];
    deq_empty <= 1'b0;
    deq_next <= 1'b0;
    if (now >= TRAFFIC_START && record.valid) begin
      func = record.func;
      if (fifo[func].size() == 0) begin
        fail("grant of a function with no header");
      end else begin
        void'(fifo[func].pop_front());
      end
      if (fifo[func].size() > 0) begin
        grants[(now - 1) % RING].next = 1'b1;
        grants[(now - 1) % RING].next_header = fifo[func][0];
        deq_next <= 1'b1;
      end else begin
        grants[(now - 1) % RING].empty = 1'b1;
        busy[func] = 1'b0;
        busy_vec[func] <= 1'b0;
        last_empty[func] = now - 1;
        deq_empty <= 1'b1;
      end
    end

    // grant for the next cycle
    grants[(now + 1) % RING].valid = 1'b0;
    gr_valid <= 1'b0;
    grant_rate = draining ? 1000 : 600;
    if ((traffic || draining) && !grant_inhibit && (chance(grant_rate) || forced_grant_cycle == now + 1)) begin
      func = -1;
      if (forced_grant >= 0 && forced_grant_cycle == now + 1) begin
        if (leaf_valid[forced_grant]) begin
          func = forced_grant;
          seen_lost_together++;
        end
        forced_grant = -1;
        forced_grant_cycle = -1;
      end else if (forced_grant >= 0 && forced_grant_cycle < 0 && forced.size() == 0) begin
        forced_grant = -1;
      end else if (wt_req && weight_first + 1 == now + 1 && leaf_valid[wt_func] && leaf_cycle[wt_func] < now
                   && chance(500)) begin
        func = int'(wt_func);
      end else if (forced_weight >= 0 && !wt_req) begin
        // a grant that empties its function, whose state write meets the coming weight write
        for (int f = 0; f < FUNCS; f++) begin
          if (leaf_valid[f] && leaf_cycle[f] < now && fifo[f].size() == 1 && f != forced_grant) begin
            func = f;
          end
        end
      end else if (chance(500)) begin
        for (int f = 0; f < FUNCS; f++) begin
          if (leaf_valid[f] && leaf_cycle[f] < now && f != forced_grant
              && (func < 0 || earlier(leaf_tag[f], leaf_tag[func]))) begin
            func = f;
          end
        end
      end else begin
        offset = random_below(FUNCS);
        for (int k = 0; k < FUNCS; k++) begin
          if (func < 0 && leaf_valid[(offset + k) % FUNCS] && leaf_cycle[(offset + k) % FUNCS] < now
              && (offset + k) % FUNCS != forced_grant) begin
            func = (offset + k) % FUNCS;
          end
        end
      end
      if (func >= 0) begin
        count_i = $countones(error_i[func]);
        count_g = $countones(error_g[func]);
        record.valid = 1'b1;
        record.func = func;
        record.tag = leaf_tag[func];
        record.cls = leaf_cls[func];
        record.dcred = leaf_dcred[func];
        record.copy_g_bad = count_g >= 2;
        record.lost = count_g >= 2 && count_i >= 2;
        record.recip_granted = record.lost ? RECIP_ONE : head_recip[func];
        record.empty = 1'b0;
        record.next = 1'b0;
        if (leaf_cls[func] != CLS_CFG) begin
          expect_equal("granted credits", leaf_dcred[func], fifo[func][0].dcred);
        end
        if (count_g == 1) begin
          grant_corr_expected++;
          seen_g_single++;
        end else if (record.copy_g_bad && !record.lost) begin
          grant_corr_expected++;
          seen_g_rebuilt++;
        end else if (record.lost) begin
          grant_lost_expected.push_back(func);
          lost_expected.push_back(func);
          seen_g_lost++;
        end
        grants[(now + 1) % RING] = record;
        leaf_valid[func] = 1'b0;
        last_grant[func] = now + 1;
        gr_valid <= 1'b1;
        gr_func <= 7'(func);
        gr_tag <= leaf_tag[func];
        gr_class <= leaf_cls[func];
        gr_dcred <= leaf_dcred[func];
      end
    end

    // expired marks of idle functions, for stale tags and now and then at random
    if (traffic) begin
      for (int f = 0; f < FUNCS; f++) begin
        if (!busy[f] && !expired_ref[f]) begin
          offset = int'(3'(vtime_ref[31:29] - last_ref[f][31:29]));
          if ((!last_from_vtime[f] && (offset == 2 || offset == 3)) || random_below(20000) == 0
              || (now - last_empty[f] > 8 && now - last_empty[f] < 30 && random_below(300) == 0)) begin
            expired_ref[f] = 1'b1;
            expired[f] <= 1'b1;
          end
        end
      end
    end

    // configuration writes of weights
    if (traffic && !wt_req) begin
      func = -1;
      // After a weight write over bad words the function restarts as early as it can, to check
      // the last finish tag kept, and to race the start against a delayed state write.
      if (forced_weight >= 0 && now >= forced_weight_at) begin
        func = forced_weight;
        forced_weight = -1;
        if (now == forced_weight_at) begin
          seen_read_shared++;
        end
        if (forced.size() == 0) begin
          forced.push_back(func);
          forced_age = 0;
          forced_after = now + 2;
        end
      end else if (repeat_weight >= 0) begin
        func = repeat_weight;
        repeat_weight = -1;
      end else if (chance(now < TRAFFIC_START + 3000 ? 300 : 30)) begin
        func = random_below(FUNCS);
        offset = random_below(8);
        record = grants[(now + 1 - offset) % RING];
        if (offset < 7 && record.valid) begin
          func = record.func;
        end
      end
      if (func >= 0) begin
        offset = chance(100) ? 1 : 1 + random_below(255);
        wt_req <= 1'b1;
        wt_func <= 7'(func);
        wt_recip <= 16'(65280 / offset);
        weight_first = now + 1;
      end
    end

    // end of the run
    if (draining && drain_start < 0) begin
      drain_start = now;
    end
    if (draining && now > drain_start + 40 && !wt_req) begin
      logic quiet_all;
      quiet_all = 1'b1;
      for (int f = 0; f < FUNCS; f++) begin
        if (busy[f] || starts[f].valid || fifo[f].size() != 0 || now - last_grant[f] < 10) begin
          quiet_all = 1'b0;
        end
      end
      if (quiet_all && now - drain_start > 60) begin
        final_checks();
        finished = 1;
      end
    end
    if (now > TRAFFIC_START + traffic_cycles + 4000 && finished == 0) begin
      fail("the run did not drain");
      final_checks();
      finished = 1;
    end

    vtime_ref = vtime_next;
    cycle = cycle + 1;
    if (finished != 0) begin
      $finish;
    end
  end

  // The read of a weight write is decoded between four cycles after the check and the cycle
  // before the acknowledge, and its report follows a cycle later. It shares its pulse with a
  // tag unit's report in the same cycle.
  task automatic match_config_corr(input int low, input int high, input logic wanted);
    int   found;
    logic shared;
    found = 0;
    shared = 1'b0;
    for (int k = other_corr_cycles.size() - 1; k >= 0; k--) begin
      if (other_corr_cycles[k] >= low + 1 && other_corr_cycles[k] <= high + 1) begin
        found++;
        other_corr_cycles.delete(k);
      end
    end
    foreach (unit_corr_cycles[k]) begin
      if (unit_corr_cycles[k] >= low && unit_corr_cycles[k] <= high) begin
        shared = 1'b1;
      end
    end
    if (found > 1 || (found == 1 && !wanted) || (found == 0 && wanted && !shared)) begin
      fail($sformatf("weight write report: %0d pulses, %0d expected", found, wanted));
    end
    if (wanted) begin
      config_corr_expected++;
      config_corr_seen += found;
    end
  endtask

  task automatic compare_lists(input string name, input int seen [$], input int wanted [$]);
    seen.sort();
    wanted.sort();
    expect_equal({name, " reports"}, seen.size(), wanted.size());
    if (seen.size() == wanted.size()) begin
      foreach (seen[k]) begin
        expect_equal({name, " function"}, seen[k], wanted[k]);
      end
    end
  endtask

  task automatic final_checks();
    int          status_i;
    int          status_g;
    logic [56:0] data_i;
    logic [56:0] data_g;
    logic [56:0] data;
    logic        found;

    // state words of idle functions
    for (int f = 0; f < FUNCS; f++) begin
      data_i = ref_decode(state_word(0, f), status_i);
      data_g = ref_decode(state_word(1, f), status_g);
      expect_equal("copy I status", status_i, $countones(error_i[f]));
      expect_equal("copy G status", status_g, $countones(error_g[f]));
      if (status_i < 2 && status_g < 2) begin
        expect_equal("copies agree", data_i, data_g);
      end
      data = status_i < 2 ? data_i : data_g;
      if (status_i < 2 || status_g < 2) begin
        expect_equal("stored reciprocal", data[47:32], weight_ref[f]);
        expect_equal("stored spare bits", data[56:48], 0);
        if (last_from_vtime[f]) begin
          found = 1'b0;
          for (int at = last_low[f]; at <= last_high[f]; at++) begin
            if (vtime_history[at] == data[31:0]) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("last tag of function %0d not virtual time", f));
          end
        end else begin
          expect_equal($sformatf("stored last tag of function %0d", f), data[31:0], last_ref[f]);
        end
      end
    end

    // reports
    expect_equal("intake corrected reports", intake_corr_seen, intake_corr_expected);
    expect_equal("grant corrected reports", grant_corr_seen, grant_corr_expected);
    compare_lists("intake lost", intake_lost_seen, intake_lost_expected);
    compare_lists("grant lost", grant_lost_seen, grant_lost_expected);
    compare_lists("lost", lost_seen, lost_expected);
    expect_equal("unexplained corrected reports", other_corr_cycles.size(), 0);
    expect_equal("start block at rest", start_block, 0);
    expect_equal("grant inhibit at rest", grant_inhibit, 0);

    $display("%0d functions, cycles %0d, checks %0d, starts %0d, next heads %0d", FUNCS, cycle, checks, seen_start,
             seen_next);
    $display("cost 257 at weight 1: start %0d, next %0d, granted %0d", seen_max_start, seen_max_next,
             seen_max_granted);
    $display("weights: pending %0d (replaced %0d, applied %0d), idle writes %0d", seen_pend,
             seen_pend_replaced, seen_pend_applied, seen_write_idle);
    $display("weight after a grant, by cycles: %0d %0d %0d %0d %0d %0d %0d %0d", seen_offset[0],
             seen_offset[1], seen_offset[2], seen_offset[3], seen_offset[4], seen_offset[5],
             seen_offset[6], seen_offset[7]);
    $display("refill after emptying, by cycles 7-12: %0d %0d %0d %0d %0d %0d", seen_refill[7],
             seen_refill[8], seen_refill[9], seen_refill[10], seen_refill[11], seen_refill[12]);
    $display("copy I at start: single %0d, rebuilt %0d, lost %0d; repair queue of two or more %0d",
             seen_i_single, seen_i_rebuilt, seen_i_lost, seen_queue_two);
    $display("copy G at grant: single %0d, rebuilt %0d, lost %0d", seen_g_single, seen_g_rebuilt,
             seen_g_lost);
    $display("idle weight writes: copy I bad %0d, copy G bad %0d, both lost %0d", seen_write_i_bad,
             seen_write_g_bad, seen_write_lost);
    $display("poisoned next heads %0d, expired starts %0d, lost at start and grant together %0d",
             seen_poison, seen_expired, seen_lost_together);
    $display("weight writes that wait for a repair read of copy G %0d", seen_read_shared);
    $display("corrected reports: intake %0d, grant %0d, weight writes %0d of %0d; lost reports %0d",
             intake_corr_seen, grant_corr_seen, config_corr_seen, config_corr_expected, lost_seen.size());

    // every case above must have occurred
    if (seen_start == 0 || seen_next == 0 || seen_max_start == 0 || seen_max_next == 0 || seen_max_granted == 0
        || seen_pend == 0 || seen_pend_replaced == 0 || seen_pend_applied == 0 || seen_write_idle == 0
        || seen_offset[0] == 0 || seen_offset[1] == 0 || seen_offset[2] == 0 || seen_offset[3] == 0
        || seen_offset[4] == 0 || seen_offset[5] == 0 || seen_refill[7] == 0
        || seen_i_single == 0 || seen_i_rebuilt == 0 || seen_i_lost == 0 || seen_queue_two == 0
        || seen_g_single == 0 || seen_g_rebuilt == 0 || seen_g_lost == 0
        || seen_write_i_bad == 0 || seen_write_g_bad == 0 || seen_write_lost == 0
        || seen_lost_together == 0 || seen_read_shared == 0 || seen_poison == 0 || seen_expired == 0) begin
      fail("a required case did not occur");
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
  endtask

endmodule
