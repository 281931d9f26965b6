// Unit testbench of intake, configuration with the divider, and egress.
module edge_tb;
  import wfq_pkg::*;

  // the level's function count when given, as the top takes it
`ifdef WFQ_NUM_FUNCS
  parameter int NUM_FUNCS = `WFQ_NUM_FUNCS;
`else
  parameter int NUM_FUNCS = 96;
`endif
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n_raw = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // the top registers rst_n once
  always @(posedge clk) rst <= ~rst_n_raw;

  // intake ports
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic [127:0]         in_hdr = '0;
  logic [7:0]           in_func = '0;
  logic [1:0]           in_class = '0;
  logic                 init_done = 1'b0;
  logic                 enq_valid;
  logic                 enq_ready = 1'b0;
  logic [6:0]           enq_func;
  logic [1:0]           enq_cls;
  logic [8:0]           enq_dcred;
  logic [113:0]         enq_payload;
  logic                 cfg_valid;
  logic                 cfg_ready;
  logic [31:0]          cfg_addr;
  logic [31:0]          cfg_data;
  logic                 drop_valid;
  logic                 drop_ready;
  logic [7:0]           drop_func;

  // configuration ports
  logic [7:0]           bus_number;
  logic                 lim_we;
  logic [2:0]           lim_sel;
  logic [11:0]          lim_value;
  logic                 lim_we_next;
  logic [2:0]           lim_sel_next;
  logic [11:0]          lim_value_next;
  logic                 wt_req;
  logic                 wt_ack = 1'b0;
  logic [6:0]           wt_func;
  logic [15:0]          wt_recip;

  // egress ports
  logic                 eg_in_valid = 1'b0;
  logic [6:0]           eg_in_func = '0;
  logic [1:0]           eg_in_class = '0;
  logic [8:0]           eg_in_dcred = '0;
  logic [127:0]         eg_in_word;
  logic                 st_corr = 1'b0;
  logic                 st_lost = 1'b0;
  logic [6:0]           st_lost_func = '0;
  logic                 eg_valid;
  logic [127:0]         eg_hdr;
  logic [7:0]           eg_func;
  logic [1:0]           eg_class;
  logic                 eg_err_corr;
  logic                 eg_err_drop;
  logic [7:0]           eg_err_func;
  logic                 rf_valid;
  logic [1:0]           rf_class;
  logic [8:0]           rf_dcred;
  logic                 in_free_valid;
  logic [7:0]           in_free_func;

  wfq_intake #(.NUM_FUNCS(NUM_FUNCS)) u_intake (
    .clk(clk), .rst(rst), .rst_n_raw(rst_n_raw),
    .in_valid(in_valid), .in_ready(in_ready), .in_hdr(in_hdr), .in_func(in_func), .in_class(in_class),
    .init_done(init_done),
    .enq_valid(enq_valid), .enq_ready(enq_ready), .enq_func(enq_func), .enq_cls(enq_cls),
    .enq_dcred(enq_dcred), .enq_payload(enq_payload),
    .cfg_valid(cfg_valid), .cfg_ready(cfg_ready), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .drop_valid(drop_valid), .drop_ready(drop_ready), .drop_func(drop_func)
  );

  wfq_config #(.NUM_FUNCS(NUM_FUNCS)) u_config (
    .clk(clk), .rst(rst),
    .cfg_valid(cfg_valid), .cfg_ready(cfg_ready), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .bus_number(bus_number),
    .lim_we(lim_we), .lim_sel(lim_sel), .lim_value(lim_value),
    .lim_we_next(lim_we_next), .lim_sel_next(lim_sel_next), .lim_value_next(lim_value_next),
    .wt_req(wt_req), .wt_ack(wt_ack), .wt_func(wt_func), .wt_recip(wt_recip)
  );

  wfq_egress u_egress (
    .clk(clk), .rst(rst),
    .eg_in_valid(eg_in_valid), .eg_in_func(eg_in_func), .eg_in_class(eg_in_class),
    .eg_in_dcred(eg_in_dcred), .eg_in_word(eg_in_word),
    .bus_number(bus_number),
    .drop_valid(drop_valid), .drop_ready(drop_ready), .drop_func(drop_func),
    .st_corr(st_corr), .st_lost(st_lost), .st_lost_func(st_lost_func),
    .eg_valid(eg_valid), .eg_hdr(eg_hdr), .eg_func(eg_func), .eg_class(eg_class),
    .eg_err_corr(eg_err_corr), .eg_err_drop(eg_err_drop), .eg_err_func(eg_err_func),
    .rf_valid(rf_valid), .rf_class(rf_class), .rf_dcred(rf_dcred),
    .in_free_valid(in_free_valid), .in_free_func(in_free_func)
  );

  // stored word of the egress input, with injected errors
  logic [127:0] eg_in_hdr = '0;
  logic [1:0]   eg_in_stored_class = '0;
  logic [127:0] eg_in_error = '0;
  logic [113:0] eg_in_payload;
  logic [127:0] eg_clean_word;

  assign eg_in_payload = {eg_in_stored_class, eg_in_hdr[127:96], eg_in_hdr[79:64], eg_in_hdr[63:0]};

  wfq_ecc_enc u_enc_high (.data(eg_in_payload[113:57]), .code(eg_clean_word[127:64]));
  wfq_ecc_enc u_enc_low (.data(eg_in_payload[56:0]), .code(eg_clean_word[63:0]));

  assign eg_in_word = eg_clean_word ^ eg_in_error;

  // checks
  int checks = 0;
  int failures = 0;
  int cycle = 0;

  // outputs are judged once the first reset edge has acted
  function automatic void expect_true(input bit condition, input string what);
    if (cycle < 2) return;
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) $display("edge_tb: FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // reference parse
  function automatic logic [8:0] model_dcred(input logic [127:0] hdr);
    int length;
    length = (hdr[105:96] == 10'd0) ? 1024 : int'(hdr[105:96]);
    return hdr[126] ? 9'((length + 3) / 4) : 9'd0;
  endfunction

  typedef struct {
    logic [127:0] hdr;
    logic [7:0]   func;
    logic [1:0]   cls;
  } header_t;

  // intake model: headers accepted and not yet left
  header_t intake_queue[$];
  header_t send_queue[$];
  logic    expect_in_ready = 1'b0;
  int      enq_count = 0;
  int      cfg_count = 0;
  int      drop_count = 0;
  int      max_fill = 0;

  // configuration model
  logic [7:0]  model_bus = '0;
  logic        expect_lim_we = 1'b0;
  logic [2:0]  expect_lim_sel = '0;
  logic [11:0] expect_lim_value = '0;
  bit          weight_outstanding = 0;
  logic [6:0]  expect_wt_func = '0;
  logic [15:0] expect_wt_recip = '0;
  int          weight_wait = 0;
  bit          weight_seen = 0;
  int          weight_latency = -1;
  int          weight_count = 0;
  int          limit_count = 0;

  // egress model: E1 stage, output stage and reports
  typedef struct {
    bit           valid;
    logic [6:0]   func;
    logic [1:0]   grant_class;
    logic [8:0]   dcred;
    logic [127:0] hdr;
    logic [1:0]   stored_class;
    bit           corr;
    bit           uncorr;
  } e1_t;

  e1_t         model_e1 = '{default: '0};
  bit          model_corr_pending = 0;
  bit          model_lost_pending = 0;
  logic [6:0]  model_lost_func = '0;
  bit          model_range_pending = 0;
  logic [7:0]  model_range_func = '0;
  bit          model_free_valid = 0;
  logic [6:0]  model_free_func = '0;

  logic        expect_eg_valid = 1'b0;
  logic [127:0] expect_eg_hdr = '0;
  logic [7:0]  expect_eg_func = '0;
  logic [1:0]  expect_eg_class = '0;
  logic        expect_eg_err_corr = 1'b0;
  logic        expect_eg_err_drop = 1'b0;
  logic [7:0]  expect_eg_err_func = '0;
  logic        expect_rf_valid = 1'b0;
  logic [1:0]  expect_rf_class = '0;
  logic [8:0]  expect_rf_dcred = '0;
  logic        expect_in_free_valid = 1'b0;
  logic [7:0]  expect_in_free_func = '0;

  // egress input of this cycle, as the model sees it
  bit          eg_in_corr = 0;
  bit          eg_in_uncorr = 0;

  int          sent_by_class[4] = '{default: 0};
  int          header_drops = 0;
  int          refunds = 0;
  int          lost_reports = 0;
  int          range_reports = 0;
  int          corr_flags = 0;

  // per-cycle check and model update
  always @(posedge clk) begin
    header_t head;
    bit      head_shown;
    bit      pop;
    bit      push;
    bit      header_drop;
    bit      lost_report;
    bit      range_report;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) $fatal(1, "edge_tb: watchdog");

    // intake: head on exactly one path, in order
    expect_true(in_ready === expect_in_ready, "in_ready");
    head_shown = enq_valid || cfg_valid || drop_valid;
    expect_true(int'(enq_valid) + int'(cfg_valid) + int'(drop_valid) <= 1, "one intake path at a time");
    expect_true(head_shown == (intake_queue.size() != 0), "intake head valid");
    pop = 0;
    if (head_shown && intake_queue.size() != 0) begin
      head = intake_queue[0];
      if (head.cls == CLS_CFG) begin
        expect_true(cfg_valid, "class 3 to configuration");
        expect_true(cfg_addr == head.hdr[63:32] && cfg_data == head.hdr[31:0], "configuration address and data");
        pop = cfg_valid && cfg_ready;
      end else if (head.func >= 8'(NUM_FUNCS)) begin
        expect_true(drop_valid, "out-of-range function to drop");
        expect_true(drop_func == head.func, "drop function");
        pop = drop_valid && drop_ready;
      end else begin
        expect_true(enq_valid, "header in range to enqueue");
        expect_true(enq_func == head.func[6:0] && enq_cls == head.cls, "enqueue function and class");
        expect_true(enq_dcred == model_dcred(head.hdr), $sformatf("dcred of Fmt %0d Length %0d", head.hdr[127:125], head.hdr[105:96]));
        expect_true(enq_payload == {head.cls, head.hdr[127:96], head.hdr[79:64], head.hdr[63:0]}, "enqueue payload");
        pop = enq_valid && enq_ready;
      end
    end

    // configuration: pulses and registers
    expect_true(lim_we === expect_lim_we, "lim_we pulse");
    if (expect_lim_we) expect_true(lim_sel == expect_lim_sel && lim_value == expect_lim_value, "limit select and value");
    expect_true(bus_number === model_bus, "bus number");
    expect_true(cfg_ready === !weight_outstanding, "cfg_ready while a weight is applied");
    if (weight_outstanding) begin
      weight_wait++;
      if (wt_req) begin
        expect_true(wt_func == expect_wt_func && wt_recip == expect_wt_recip, $sformatf("weight reciprocal %0d", expect_wt_recip));
        if (!weight_seen) begin
          if (weight_latency < 0) weight_latency = weight_wait;
          expect_true(weight_wait == weight_latency && weight_wait <= 20, "divider latency fixed and within 20 cycles");
          weight_seen = 1;
        end
      end
    end else begin
      expect_true(wt_req === 1'b0, "no wt_req without a weight write");
    end
    expect_lim_we = 1'b0;
    if (weight_outstanding && wt_req && wt_ack) weight_outstanding = 0;
    if (pop && head.cls == CLS_CFG) begin
      cfg_count++;
      if (head.hdr[63:32] < 32'(NUM_FUNCS)) begin
        weight_outstanding = 1;
        weight_seen = 0;
        weight_wait = 0;
        weight_count++;
        expect_wt_func = head.hdr[38:32];
        expect_wt_recip = 16'(65280 / ((head.hdr[7:0] == 0) ? 1 : int'(head.hdr[7:0])));
      end else if (head.hdr[63:32] >= 32'h100 && head.hdr[63:32] <= 32'h105) begin
        expect_lim_we = 1'b1;
        expect_lim_sel = head.hdr[34:32];
        expect_lim_value = head.hdr[32] ? head.hdr[11:0] : {4'd0, head.hdr[7:0]};
        limit_count++;
      end else if (head.hdr[63:32] == 32'h108) begin
        model_bus = head.hdr[7:0];
      end
    end else if (pop && head.func >= 8'(NUM_FUNCS)) begin
      drop_count++;
    end else if (pop) begin
      enq_count++;
    end

    // egress outputs against the model
    expect_true(eg_valid === expect_eg_valid, "eg_valid");
    expect_true(eg_hdr === expect_eg_hdr, "eg_hdr with rebuilt ID");
    expect_true(eg_func === expect_eg_func && eg_class === expect_eg_class, "eg_func and eg_class");
    expect_true(eg_err_corr === expect_eg_err_corr, "eg_err_corr");
    expect_true(eg_err_drop === expect_eg_err_drop, "eg_err_drop");
    expect_true(eg_err_func === expect_eg_err_func, "eg_err_func");
    expect_true(rf_valid === expect_rf_valid, "rf_valid");
    expect_true(rf_class === expect_rf_class && rf_dcred === expect_rf_dcred, "refund class and dcred");
    expect_true(in_free_valid === expect_in_free_valid && in_free_func === expect_in_free_func, "in_free");
    expect_true(drop_ready === !model_range_pending, "drop_ready");
    if (eg_valid) sent_by_class[eg_class]++;
    if (eg_err_corr) corr_flags++;
    if (rf_valid) refunds++;

    // egress model, outputs of the next cycle
    header_drop = model_e1.valid && (model_e1.uncorr || model_e1.grant_class == CLS_CFG);
    lost_report = model_lost_pending && !header_drop;
    range_report = model_range_pending && !header_drop && !model_lost_pending;
    expect_eg_valid = model_e1.valid && !header_drop;
    if (expect_eg_valid) begin
      expect_eg_hdr = {model_e1.hdr[127:96], bus_number, 1'b0, model_e1.func, model_e1.hdr[79:0]};
      expect_eg_func = {1'b0, model_e1.func};
      expect_eg_class = model_e1.stored_class;
    end
    expect_eg_err_corr = (model_e1.valid && model_e1.corr) || model_corr_pending;
    expect_eg_err_drop = header_drop || model_lost_pending || model_range_pending;
    if (header_drop) begin
      expect_eg_err_func = {1'b0, model_e1.func};
      header_drops++;
    end else if (model_lost_pending) begin
      expect_eg_err_func = {1'b0, model_lost_func};
      lost_reports++;
    end else if (model_range_pending) begin
      expect_eg_err_func = model_range_func;
      range_reports++;
    end
    expect_rf_valid = model_e1.valid && model_e1.uncorr && model_e1.grant_class != CLS_CFG;
    if (expect_rf_valid) begin
      expect_rf_class = model_e1.grant_class;
      expect_rf_dcred = model_e1.dcred;
    end
    expect_in_free_valid = model_free_valid;
    if (model_free_valid) expect_in_free_func = {1'b0, model_free_func};

    // egress model state
    model_free_valid = model_e1.valid;
    if (model_e1.valid) model_free_func = model_e1.func;
    if (st_lost && (!model_lost_pending || lost_report)) begin
      model_lost_pending = 1;
      model_lost_func = st_lost_func;
    end else if (lost_report) begin
      model_lost_pending = 0;
    end
    if (drop_valid && !model_range_pending) begin
      model_range_pending = 1;
      model_range_func = drop_func;
    end else if (range_report) begin
      model_range_pending = 0;
    end
    model_corr_pending = st_corr;
    model_e1.valid = eg_in_valid;
    if (eg_in_valid) begin
      model_e1.func = eg_in_func;
      model_e1.grant_class = eg_in_class;
      model_e1.dcred = eg_in_dcred;
      model_e1.hdr = eg_in_hdr;
      model_e1.stored_class = eg_in_stored_class;
      model_e1.corr = eg_in_corr;
      model_e1.uncorr = eg_in_uncorr;
    end

    // intake queue and in_ready of the next cycle
    // the limit write taken now, shown a cycle ahead of lim_*
    expect_true(lim_we_next === expect_lim_we, "lim_we_next with the take");
    if (expect_lim_we)
      expect_true(lim_sel_next == expect_lim_sel && lim_value_next == expect_lim_value, "next limit select and value");
    if (pop) void'(intake_queue.pop_front());
    push = in_valid && in_ready;
    if (push) intake_queue.push_back('{hdr: in_hdr, func: in_func, cls: in_class});

    // reset clears every model
    if (rst) begin
      intake_queue.delete();
      model_bus = '0;
      expect_lim_we = 1'b0;
      weight_outstanding = 0;
      model_e1.valid = 0;
      model_corr_pending = 0;
      model_lost_pending = 0;
      model_range_pending = 0;
      model_free_valid = 0;
      expect_eg_valid = 1'b0;
      expect_eg_hdr = '0;
      expect_eg_func = '0;
      expect_eg_class = '0;
      expect_eg_err_corr = 1'b0;
      expect_eg_err_drop = 1'b0;
      expect_eg_err_func = '0;
      expect_rf_valid = 1'b0;
      expect_rf_class = '0;
      expect_rf_dcred = '0;
      expect_in_free_valid = 1'b0;
      expect_in_free_func = '0;
    end
    if (intake_queue.size() > max_fill) max_fill = intake_queue.size();
    expect_true(intake_queue.size() <= 2, "intake buffer holds two headers");
    expect_in_ready = !rst && init_done && rst_n_raw && intake_queue.size() < 2;
  end

  // stimulus controls
  int  in_valid_pct = 100;
  int  enq_ready_pct = 100;
  int  ack_pct = 100;
  int  eg_pct = 0;
  int  error_pct = 0;
  int  poison_pct = 0;
  int  report_pct = 0;

  // intake driver: holds a header until accepted
  bit in_ready_seen = 0;
  always @(posedge clk) in_ready_seen <= in_ready;

  always @(negedge clk) begin
    if (in_valid && in_ready_seen) begin
      in_valid <= 1'b0;
    end
    if ((!in_valid || in_ready_seen) && send_queue.size() != 0 && $urandom_range(99) < in_valid_pct) begin
      header_t next;
      next = send_queue.pop_front();
      in_valid <= 1'b1;
      in_hdr <= next.hdr;
      in_func <= next.func;
      in_class <= next.cls;
    end
    enq_ready <= $urandom_range(99) < enq_ready_pct;
    wt_ack <= $urandom_range(99) < ack_pct;
  end

  // egress driver
  always @(negedge clk) begin
    int kind;
    int first;
    int second;
    eg_in_valid <= 1'b0;
    eg_in_error <= '0;
    eg_in_corr <= 0;
    eg_in_uncorr <= 0;
    st_corr <= $urandom_range(99) < report_pct;
    st_lost <= $urandom_range(999) < 10 * report_pct / 4;
    st_lost_func <= 7'($urandom);
    if ($urandom_range(99) < eg_pct) begin
      eg_in_valid <= 1'b1;
      eg_in_func <= 7'($urandom);
      eg_in_class <= ($urandom_range(99) < poison_pct) ? CLS_CFG : 2'($urandom_range(2));
      eg_in_dcred <= 9'($urandom_range(256));
      eg_in_hdr <= {$urandom, $urandom, $urandom, $urandom};
      eg_in_stored_class <= 2'($urandom_range(2));
      kind = ($urandom_range(99) < error_pct) ? int'($urandom_range(3, 1)) : 0;
      first = $urandom_range(127);
      second = (first & 64) | ((first + 1 + $urandom_range(62)) & 63);
      if (kind == 1) begin
        eg_in_error <= 128'd1 << first;
        eg_in_corr <= 1;
      end else if (kind == 2) begin
        eg_in_error <= (128'd1 << first) | (128'd1 << second);
        eg_in_uncorr <= 1;
      end else if (kind == 3) begin
        eg_in_error <= (128'd1 << first[5:0]) | (128'd1 << (64 + second[5:0]));
        eg_in_corr <= 1;
      end
    end
  end

  // helpers
  function automatic header_t config_header(input logic [31:0] address, input logic [31:0] data);
    header_t entry;
    entry.hdr = {$urandom, $urandom, address, data};
    entry.func = 8'($urandom);
    entry.cls = CLS_CFG;
    return entry;
  endfunction

  function automatic header_t random_header(input int out_of_range_pct, input int config_pct);
    header_t entry;
    int      choice;
    choice = $urandom_range(99);
    if (choice < config_pct) begin
      case ($urandom_range(3))
        0: entry = config_header(32'h100 + 32'($urandom_range(5)), $urandom);
        1: entry = config_header(32'h108, $urandom);
        2: entry = config_header(32'($urandom_range(NUM_FUNCS - 1)), $urandom);
        default: entry = config_header(32'h109 + 32'($urandom_range(300)), $urandom);
      endcase
    end else begin
      entry.hdr = {$urandom, $urandom, $urandom, $urandom};
      entry.cls = 2'($urandom_range(2));
      if (choice < config_pct + out_of_range_pct) begin
        entry.func = 8'($urandom_range(255, NUM_FUNCS));
      end else begin
        entry.func = 8'($urandom_range(NUM_FUNCS - 1));
      end
    end
    return entry;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (send_queue.size() != 0 || in_valid || intake_queue.size() != 0 || weight_outstanding) @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic reset_block(input int init_cycles);
    // init_done only falls once the function state sees rst
    @(negedge clk);
    rst_n_raw = 1'b0;
    wait_cycles(2);
    @(negedge clk);
    init_done = 1'b0;
    wait_cycles(2);
    @(negedge clk);
    rst_n_raw = 1'b1;
    wait_cycles(init_cycles);
    @(negedge clk);
    init_done = 1'b1;
    wait_cycles(2);
  endtask

  initial begin
    header_t entry;

    // reset, in_ready held low until init_done
    reset_block(20);
    expect_true(in_ready === 1'b1, "in_ready after init_done");

    // configuration registers, then addresses that must be ignored
    for (int sel = 0; sel < 6; sel++) send_queue.push_back(config_header(32'h100 + sel, 32'hFFFF_F000 | 32'(sel * 291)));
    send_queue.push_back(config_header(32'h108, 32'h0000_01A5));
    send_queue.push_back(config_header(32'h106, 32'hFFFF_FFFF));
    send_queue.push_back(config_header(32'h107, 32'hFFFF_FFFF));
    send_queue.push_back(config_header(32'h109, 32'hFFFF_FFFF));
    send_queue.push_back(config_header(32'h0000_1100, 32'hFFFF_FFFF));
    send_queue.push_back(config_header(32'h8000_0108, 32'hFFFF_FFFF));
    for (int f = NUM_FUNCS; f < 128; f += 7) send_queue.push_back(config_header(32'(f), 32'd3));
    send_queue.push_back(config_header(32'h0000_0080, 32'd3));
    drain();
    expect_true(limit_count == 6 && model_bus == 8'hA5 && weight_count == 0, "configuration registers written");

    // divider over every weight, 0 taken as 1
    ack_pct = 40;
    for (int w = 0; w < 256; w++) send_queue.push_back(config_header(32'(w % NUM_FUNCS), 32'hABCD_EF00 | 32'(w)));
    drain();
    expect_true(weight_count == 256, "every weight written");
    $display("edge_tb: weight to wt_req %0d cycles", weight_latency);

    // dcred for every Fmt and Length
    ack_pct = 100;
    for (int fmt = 0; fmt < 8; fmt++) begin
      for (int length = 0; length < 1024; length++) begin
        entry.hdr = {3'(fmt), 15'($urandom), 4'($urandom), 10'(length), $urandom, $urandom, $urandom};
        entry.func = 8'($urandom_range(NUM_FUNCS - 1));
        entry.cls = 2'($urandom_range(2));
        send_queue.push_back(entry);
      end
    end
    drain();
    expect_true(enq_count == 8192, "every Fmt and Length enqueued");

    // egress alone, every class and error kind
    eg_pct = 70;
    error_pct = 30;
    poison_pct = 10;
    wait_cycles(3000);

    // everything at once under back-pressure
    in_valid_pct = 70;
    enq_ready_pct = 50;
    ack_pct = 30;
    report_pct = 4;
    for (int n = 0; n < 3000; n++) send_queue.push_back(random_header(10, 5));
    drain();

    // reset in each cycle of an intake burst, and an access right after
    in_valid_pct = 100;
    enq_ready_pct = 60;
    for (int offset = 0; offset < 6; offset++) begin
      for (int n = 0; n < 12; n++) send_queue.push_back(random_header(10, 0));
      wait_cycles(offset + 1);
      reset_block(5 + offset);
      expect_true(in_ready === 1'b1, "in_ready after reset");
      send_queue.delete();
      for (int n = 0; n < 4; n++) send_queue.push_back(random_header(0, 0));
      drain();
    end

    eg_pct = 0;
    report_pct = 0;
    wait_cycles(10);

    $display("edge_tb: %0d functions, enq %0d cfg %0d drop %0d, weights %0d, limits %0d, max fill %0d",
             NUM_FUNCS, enq_count, cfg_count, drop_count, weight_count, limit_count, max_fill);
    $display("edge_tb: sent by class %0d %0d %0d, header drops %0d, refunds %0d, lost %0d, range %0d, corr %0d",
             sent_by_class[0], sent_by_class[1], sent_by_class[2], header_drops, refunds, lost_reports,
             range_reports, corr_flags);
    expect_true(max_fill == 2, "buffer filled under back-pressure");
    expect_true(sent_by_class[0] > 0 && sent_by_class[1] > 0 && sent_by_class[2] > 0, "every class sent");
    expect_true(header_drops > refunds && refunds > 0, "drops with and without refund");
    expect_true(lost_reports > 0 && range_reports > 0 && range_reports <= drop_count, "reports seen");
    $display("edge_tb: %0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "edge_tb: FAIL");
    $display("edge_tb: PASS");
    $finish;
  end

endmodule
