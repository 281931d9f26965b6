// Queue controller and header store against a model of per-function FIFOs and the write buffer
`timescale 1ns / 1ps

module store_tb;

  import wfq_pkg::*;

  // the level's function count when given, as the top takes it
`ifdef WFQ_NUM_FUNCS
  localparam int FUNCS = `WFQ_NUM_FUNCS;
`else
  localparam int FUNCS = NUM_FUNCS_MAX;
`endif
  localparam int DEPTH = 17;
  localparam int NEVER = 32'h7fff_ffff;

  // locations of a read, for coverage: a buffer entry, W0 or the bank
  localparam int LOC_W0 = DEPTH;
  localparam int LOC_SRAM = DEPTH + 1;

  typedef struct packed {
    logic [ROW_W-1:0]  row;
    logic [WORD_W-1:0] word;
  } entry_t;

  typedef enum int {
    ENQ_ANY,
    ENQ_BURST,
    ENQ_BANK0,
    ENQ_REFILL,
    ENQ_SAME,
    ENQ_POOL,
    ENQ_PRESSURE
  } enq_mode_t;

  typedef enum int {
    DEQ_ANY,
    DEQ_BANK0,
    DEQ_SAME,
    DEQ_PRESSURE
  } deq_mode_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // device under test
  logic                     enq_valid;
  logic [FUNC_W-1:0]        enq_func;
  logic [1:0]               enq_cls;
  logic [DCRED_W-1:0]       enq_dcred;
  logic [PAYLOAD_W-1:0]     enq_payload;
  logic                     enq_ready;
  logic                     wq_space_ok;
  logic [4:0]               stall_func_valid;
  logic [4:0][FUNC_W-1:0]   stall_func;
  logic                     start_block;
  logic                     wr_valid;
  logic [1:0]               wr_bank;
  logic [ROW_W-1:0]         wr_row;
  logic                     start_valid;
  logic [FUNC_W-1:0]        start_func;
  logic [1:0]               start_cls;
  logic [DCRED_W-1:0]       start_dcred;
  logic                     deq_valid;
  logic [FUNC_W-1:0]        deq_func;
  logic                     rd_valid;
  logic [BANKS-1:0]         rd_first;
  logic [1:0]               rd_bank_eg;
  logic [ROW_W-1:0]         rd_row_eg;
  logic                     rd_next_valid;
  logic [1:0]               rd_bank_nx;
  logic [ROW_W-1:0]         rd_row_nx;
  logic                     deq_empty;
  logic                     deq_next;
  logic [FUNCS-1:0]         busy_vec;
  logic [WORD_W-1:0]        eg_word;
  logic [63:0]              nx_code;
  logic                     nx_valid;

  wfq_queue_ctrl #(
    .NUM_FUNCS (FUNCS)
  ) u_ctrl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .enq_valid        (enq_valid),
    .enq_func         (enq_func),
    .enq_cls          (enq_cls),
    .enq_dcred        (enq_dcred),
    .enq_ready        (enq_ready),
    .wq_space_ok      (wq_space_ok),
    .stall_func_valid (stall_func_valid),
    .stall_func       (stall_func),
    .start_block      (start_block),
    .wr_valid         (wr_valid),
    .wr_bank          (wr_bank),
    .wr_row           (wr_row),
    .start_valid      (start_valid),
    .start_func       (start_func),
    .start_cls        (start_cls),
    .start_dcred      (start_dcred),
    .deq_valid        (deq_valid),
    .deq_func         (deq_func),
    .rd_valid         (rd_valid),
    .rd_first         (rd_first),
    .rd_bank_eg       (rd_bank_eg),
    .rd_row_eg        (rd_row_eg),
    .rd_next_valid    (rd_next_valid),
    .rd_bank_nx       (rd_bank_nx),
    .rd_row_nx        (rd_row_nx),
    .deq_empty        (deq_empty),
    .deq_next         (deq_next),
    .busy_vec         (busy_vec)
  );

  wfq_hdr_store u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_payload    (enq_payload),
    .wq_space_ok   (wq_space_ok),
    .rd_valid      (rd_valid),
    .rd_first      (rd_first),
    .rd_bank_eg    (rd_bank_eg),
    .rd_row_eg     (rd_row_eg),
    .rd_next_valid (rd_next_valid),
    .rd_bank_nx    (rd_bank_nx),
    .rd_row_nx     (rd_row_nx),
    .eg_word       (eg_word),
    .nx_code       (nx_code),
    .nx_valid      (nx_valid)
  );

  // bank pins and buffer occupancy, read by name
  logic [BANKS-1:0]  pin_read;
  logic [BANKS-1:0]  pin_write;
  logic [ROW_W-1:0]  pin_addr [BANKS];
  logic [WORD_W-1:0] pin_data [BANKS];
  int                dut_occupancy;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign pin_read[b] = u_store.g_bank[b].u_sram.read_en;
    assign pin_write[b] = u_store.g_bank[b].u_sram.write_en;
    assign pin_addr[b] = u_store.g_bank[b].u_sram.addr;
    assign pin_data[b] = u_store.g_bank[b].u_sram.write_data;
  end

  assign dut_occupancy = int'(u_store.u_queue.count);

  function automatic logic [WORD_W-1:0] bank_word(input int b, input int row);
    case (b)
      0: return u_store.g_bank[0].u_sram.u_ram.mem[row];
      1: return u_store.g_bank[1].u_sram.u_ram.mem[row];
      2: return u_store.g_bank[2].u_sram.u_ram.mem[row];
      default: return u_store.g_bank[3].u_sram.u_ram.mem[row];
    endcase
  endfunction

  // codeword as the specification defines it
  function automatic logic [63:0] encode57(input logic [56:0] data);
    logic [63:0] code;
    int k;
    code = '0;
    k = 0;
    for (int pos = 1; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        code[pos] = data[k];
        k++;
      end
    end
    for (int p = 0; p < 6; p++) begin
      logic x;
      x = 1'b0;
      for (int pos = 1; pos < 64; pos++) begin
        if ((pos & (1 << p)) != 0) begin
          x = x ^ code[pos];
        end
      end
      code[1 << p] = x;
    end
    code[0] = ^code[63:1];
    return code;
  endfunction

  function automatic logic [WORD_W-1:0] encode(input logic [PAYLOAD_W-1:0] payload);
    return {encode57(payload[113:57]), encode57(payload[56:0])};
  endfunction

  // model: per-function FIFOs
  logic [PAYLOAD_W-1:0] fifo [FUNCS][$];
  int                   head_slot [FUNCS];
  int                   ready_at [FUNCS];
  int                   emptied_at [FUNCS];

  // model: write buffer, W0 and bank contents. An entry that W0 loads can be written from the
  // second cycle on, and the entry that a granted read took goes in the next cycle.
  logic                 buffer_valid [DEPTH];
  logic                 buffer_new [DEPTH];
  int                   buffer_bank [DEPTH];
  entry_t               buffer_entry [DEPTH];
  int                   taken_entry;
  int                   taken_next;
  int                   dropped_bank;
  int                   dropped_row;
  logic                 w0_valid;
  int                   w0_bank;
  entry_t               w0_entry;
  logic [WORD_W-1:0]    shadow [BANKS][int];

  // model: bank of the granted read, which names banks 0 and 2 in turn without a grant
  int                   first_bank;
  logic                 idle_turn;

  // reads of the previous cycle's dequeue
  logic                 read_valid;
  logic                 read_next;
  int                   read_func;
  int                   read_head;

  // expected registered outputs, by cycle
  typedef struct {
    logic              start;
    int                start_func;
    logic [1:0]        start_cls;
    logic [8:0]        start_dcred;
    logic              deq;
    logic              deq_next;
    logic              words;
    logic [WORD_W-1:0] eg;
    logic              nx;
    logic [WORD_W-1:0] nx_word;
  } expect_t;

  expect_t              expected [int];

  // stimulus state
  int                   cycle;
  int                   errors;
  logic                 offer;
  int                   offer_func;
  logic [1:0]           offer_cls;
  logic [8:0]           offer_dcred;
  logic [PAYLOAD_W-1:0] offer_payload;
  int                   burst_func;
  int                   burst_left;
  int                   stall_hist [5];
  int                   prev_deq;
  int                   recent_enq [3];
  int                   force_enq;
  int                   force_enq_left;
  int                   force_deq;
  int                   keep_func;

  // phase settings
  string                phase;
  enq_mode_t            enq_mode;
  deq_mode_t            deq_mode;
  int                   active;
  int                   enq_pct;
  int                   deq_pct;
  int                   gap_min;
  int                   gap_max;
  int                   ninth_pct;
  int                   block_pct;
  int                   pool_first;

  // coverage
  int                   loc_eg [DEPTH + 2];
  int                   loc_nx [DEPTH + 2];
  int                   n_enq;
  int                   n_deq;
  int                   n_next;
  int                   n_same_one;
  int                   n_same_more;
  int                   n_stall_wait;
  int                   n_block_wait;
  int                   n_space_wait;
  int                   n_full_wait;
  int                   n_refill;
  int                   n_dropped;
  int                   n_dropped_written;
  int                   n_refill_at_drop;
  int                   n_w0_direct;
  int                   n_two_writes;
  int                   n_w0_read;
  int                   n_w0_side;
  int                   n_idle_writes;
  int                   loc_group_eg [4];
  int                   loc_group_nx [4];
  int                   n_back_to_back;
  int                   max_occupancy;

  function automatic expect_t expected_at(input int at);
    expect_t e;
    if (expected.exists(at)) begin
      e = expected[at];
    end else begin
      e = '{default: 0};
    end
    return e;
  endfunction

  task automatic fail(input string what);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, phase, what);
    errors++;
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic int tail_slot(input int f);
    return (head_slot[f] + fifo[f].size()) % 8;
  endfunction

  function automatic int bank_of(input int f, input int slot);
    return (slot + f) % 4;
  endfunction

  function automatic int row_of(input int f, input int slot);
    return 2 * f + slot / 4;
  endfunction

  function automatic int buffer_count();
    int n;
    n = 0;
    for (int i = 0; i < DEPTH; i++) begin
      n += buffer_valid[i] ? 1 : 0;
    end
    return n;
  endfunction

  function automatic int lowest_free();
    for (int i = 0; i < DEPTH; i++) begin
      if (!buffer_valid[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the buffer's write for reads from bank first: the lowest entry of bank first + 3, else of
  // first + 2, among the entries written at least one cycle before
  function automatic int buffer_write(input int first);
    for (int k = 3; k >= 2; k--) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (buffer_valid[i] && !buffer_new[i] && buffer_bank[i] == (first + k) % 4) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  function automatic logic in_stall(input int f);
    for (int k = 0; k < 5; k++) begin
      if (stall_hist[k] == f) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // where a read finds its word: W0 first, then the buffer, which holds a slot once at most
  function automatic int locate(input int b, input int row);
    if (w0_valid && w0_bank == b && int'(w0_entry.row) == row) begin
      return LOC_W0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_valid[i] && buffer_bank[i] == b && int'(buffer_entry[i].row) == row) begin
        return i;
      end
    end
    return LOC_SRAM;
  endfunction

  function automatic int writes_buffered(input int b, input int row);
    int n;
    n = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_valid[i] && buffer_bank[i] == b && int'(buffer_entry[i].row) == row) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic logic [WORD_W-1:0] located_word(input int b, input int row, input int loc);
    if (loc == LOC_W0) begin
      return w0_entry.word;
    end
    if (loc == LOC_SRAM) begin
      return shadow[b].exists(row) ? shadow[b][row] : 'x;
    end
    return buffer_entry[loc].word;
  endfunction

  function automatic void new_header(input int f);
    offer = 1'b1;
    offer_func = f;
    offer_cls = 2'($urandom_range(0, 2));
    offer_dcred = 9'($urandom_range(0, 256));
    offer_payload = PAYLOAD_W'({$urandom(), $urandom(), $urandom(), $urandom()});
    offer_payload[113:112] = offer_cls;
  endfunction

  function automatic logic grantable(input int f);
    return fifo[f].size() != 0 && ready_at[f] <= cycle;
  endfunction

  function automatic logic reads_bank0(input int f);
    int h;
    h = head_slot[f];
    return bank_of(f, h) == 0 || (bank_of(f, h + 1) == 0 && fifo[f].size() > 1);
  endfunction

  function automatic int pick_enq();
    int f;
    case (enq_mode)
      ENQ_BURST: begin
        if (burst_left == 0) begin
          burst_func = $urandom_range(0, active - 1);
          burst_left = $urandom_range(6, 10);
        end
        burst_left--;
        return burst_func;
      end
      ENQ_BANK0: begin
        for (int tries = 0; tries < 16; tries++) begin
          f = $urandom_range(0, active - 1);
          if (fifo[f].size() < 8 && bank_of(f, tail_slot(f)) == 0) begin
            return f;
          end
        end
      end
      ENQ_REFILL: begin
        for (int tries = 0; tries < 16; tries++) begin
          f = $urandom_range(0, active - 1);
          if (fifo[f].size() == 0 && emptied_at[f] >= cycle - 8) begin
            return f;
          end
        end
      end
      ENQ_SAME: begin
        for (int tries = 0; tries < 16; tries++) begin
          f = $urandom_range(0, active - 1);
          if (fifo[f].size() == 1 && ready_at[f] <= cycle + 3) begin
            return f;
          end
        end
      end
      ENQ_POOL: begin
        for (int tries = 0; tries < 32; tries++) begin
          f = $urandom_range(pool_first, FUNCS - 1);
          if (fifo[f].size() < 8) begin
            return f;
          end
        end
        return -1;
      end
      ENQ_PRESSURE: begin
        for (int tries = 0; tries < 64; tries++) begin
          f = $urandom_range(0, pool_first - 1);
          if (fifo[f].size() < 8 && bank_of(f, tail_slot(f)) == 0) begin
            return f;
          end
        end
      end
      default: begin
      end
    endcase
    for (int tries = 0; tries < 16; tries++) begin
      f = $urandom_range(0, active - 1);
      if (fifo[f].size() < 8 || $urandom_range(0, 99) < ninth_pct) begin
        return f;
      end
    end
    return f;
  endfunction

  function automatic int pick_deq();
    int list [$];
    int preferred [$];
    for (int f = 0; f < FUNCS; f++) begin
      if (grantable(f) && f != keep_func) begin
        list.push_back(f);
      end
    end
    if (list.size() == 0) begin
      return -1;
    end
    case (deq_mode)
      DEQ_SAME: begin
        if (offer && grantable(offer_func) && offer_func != keep_func) begin
          return offer_func;
        end
      end
      DEQ_BANK0: begin
        foreach (list[k]) begin
          if (reads_bank0(list[k])) begin
            preferred.push_back(list[k]);
          end
        end
        if (preferred.size() != 0) begin
          return preferred[$urandom_range(0, preferred.size() - 1)];
        end
      end
      DEQ_PRESSURE: begin
        // the latest enqueued functions first, else the pool; bank 0 is read in every cycle
        for (int k = 0; k < 3; k++) begin
          if (recent_enq[k] >= 0 && recent_enq[k] != keep_func && grantable(recent_enq[k]) && reads_bank0(recent_enq[k])) begin
            return recent_enq[k];
          end
        end
        foreach (list[k]) begin
          if (list[k] >= pool_first && reads_bank0(list[k])) begin
            preferred.push_back(list[k]);
          end
        end
        if (preferred.size() != 0) begin
          return preferred[$urandom_range(0, preferred.size() - 1)];
        end
        return -1;
      end
      default: begin
      end
    endcase
    return list[$urandom_range(0, list.size() - 1)];
  endfunction

  // reset, with the model cleared; buffered writes are lost, bank contents stay
  task automatic apply_reset(input int cycles);
    rst = 1'b1;
    enq_valid = 1'b0;
    deq_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
    end
    for (int f = 0; f < FUNCS; f++) begin
      fifo[f].delete();
      head_slot[f] = 0;
      ready_at[f] = NEVER;
      emptied_at[f] = -100;
    end
    for (int i = 0; i < DEPTH; i++) begin
      buffer_valid[i] = 1'b0;
      buffer_new[i] = 1'b0;
    end
    taken_entry = -1;
    taken_next = -1;
    dropped_bank = -1;
    dropped_row = -1;
    first_bank = 0;
    idle_turn = 1'b1;
    w0_valid = 1'b0;
    read_valid = 1'b0;
    read_next = 1'b0;
    expected.delete();
    offer = 1'b0;
    burst_left = 0;
    prev_deq = -1;
    force_enq_left = 0;
    force_deq = -1;
    keep_func = -1;
    for (int k = 0; k < 3; k++) begin
      recent_enq[k] = -1;
    end
    for (int k = 0; k < 5; k++) begin
      stall_hist[k] = -1;
    end
    rst = 1'b0;
  endtask

  // one cycle: checks of the previous cycle's results, stimulus, model update
  task automatic step();
    expect_t e;
    logic    ready_model;
    logic    room;
    logic    idle;
    logic    fire;
    int      deq_f;
    int      f;
    int      b;
    int      tail;
    logic    bank_read [BANKS];
    int      entry_w;
    int      entry_b;
    logic    direct;
    int      alloc;
    logic    space;

    @(negedge clk);
    cycle++;

    // registered outputs
    e = expected_at(cycle);
    expected.delete(cycle);
    if (start_valid !== e.start) begin
      fail($sformatf("start_valid %b, expected %b", start_valid, e.start));
    end else if (e.start && (int'(start_func) != e.start_func || start_cls != e.start_cls || start_dcred != e.start_dcred)) begin
      fail($sformatf("start of function %0d, expected %0d", start_func, e.start_func));
    end
    if (deq_empty !== (e.deq && !e.deq_next) || deq_next !== (e.deq && e.deq_next) || rd_next_valid !== deq_next) begin
      fail($sformatf("deq_empty %b deq_next %b, expected %b %b", deq_empty, deq_next, e.deq && !e.deq_next, e.deq && e.deq_next));
    end
    if (nx_valid !== (e.words && e.nx)) begin
      fail($sformatf("nx_valid %b, expected %b", nx_valid, e.words && e.nx));
    end
    if (e.words && eg_word !== e.eg) begin
      fail($sformatf("eg_word %h, expected %h", eg_word, e.eg));
    end
    if (e.words && e.nx && nx_code !== e.nx_word[WORD_W-1:64]) begin
      fail($sformatf("nx_code %h, expected %h", nx_code, e.nx_word[WORD_W-1:64]));
    end

    // counts
    for (int i = 0; i < FUNCS; i++) begin
      if (busy_vec[i] !== (fifo[i].size() != 0)) begin
        fail($sformatf("busy_vec[%0d] %b with %0d headers", i, busy_vec[i], fifo[i].size()));
      end
    end

    // reads of the dequeue of the previous cycle
    if (rd_valid !== read_valid) begin
      fail($sformatf("rd_valid %b, expected %b", rd_valid, read_valid));
    end
    for (b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
    end
    if (rd_first !== BANKS'(1) << first_bank) begin
      fail($sformatf("rd_first %b, expected bank %0d", rd_first, first_bank));
    end
    taken_next = -1;
    alloc = lowest_free();
    if (read_valid) begin
      int eg_bank;
      int eg_row;
      int loc;
      eg_bank = bank_of(read_func, read_head);
      eg_row = row_of(read_func, read_head);
      if (int'(rd_bank_eg) != eg_bank || int'(rd_row_eg) != eg_row) begin
        fail($sformatf("egress read bank %0d row %0d, expected %0d %0d", rd_bank_eg, rd_row_eg, eg_bank, eg_row));
      end
      bank_read[eg_bank] = 1'b1;
      loc = locate(eg_bank, eg_row);
      loc_eg[loc]++;
      if (loc < DEPTH) begin
        loc_group_eg[loc * 4 / DEPTH]++;
      end
      if (writes_buffered(eg_bank, eg_row) > 1) begin
        fail("a slot held twice in the buffer");
      end
      // the entry that the read took goes in the next cycle
      if (loc < DEPTH) begin
        taken_next = loc;
      end else if (loc == LOC_W0) begin
        taken_next = alloc;
      end
      if (located_word(eg_bank, eg_row, loc) !== expected[cycle + 2].eg) begin
        fail("model bank contents disagree with the FIFO model (egress)");
      end
      if (read_next) begin
        int nx_bank;
        int nx_row;
        nx_bank = bank_of(read_func, read_head + 1);
        nx_row = row_of(read_func, (read_head + 1) % 8);
        if (int'(rd_bank_nx) != nx_bank || int'(rd_row_nx) != nx_row) begin
          fail($sformatf("next read bank %0d row %0d, expected %0d %0d", rd_bank_nx, rd_row_nx, nx_bank, nx_row));
        end
        if (nx_bank == eg_bank) begin
          fail("both reads of one grant in one bank");
        end
        bank_read[nx_bank] = 1'b1;
        loc = locate(nx_bank, nx_row);
        loc_nx[loc]++;
        if (loc < DEPTH) begin
          loc_group_nx[loc * 4 / DEPTH]++;
        end
        if (writes_buffered(nx_bank, nx_row) > 1) begin
          fail("a slot held twice in the buffer");
        end
        if (located_word(nx_bank, nx_row, loc) !== expected[cycle + 2].nx_word) begin
          fail("model bank contents disagree with the FIFO model (next)");
        end
      end
    end

    // writes of this cycle: the buffer's entry for the read bank, and W0 into its own bank when
    // that bank is not read and of the other parity than the buffer's
    entry_w = buffer_write(first_bank);
    entry_b = (entry_w >= 0) ? buffer_bank[entry_w] : -1;
    direct = w0_valid && !bank_read[w0_bank] && !(entry_b >= 0 && entry_b % 2 == w0_bank % 2);
    if (w0_valid && !direct) begin
      if (bank_read[w0_bank]) begin
        n_w0_read++;
      end else begin
        n_w0_side++;
      end
    end

    // bank pins: reads first
    for (b = 0; b < BANKS; b++) begin
      if (pin_read[b] !== bank_read[b]) begin
        fail($sformatf("bank %0d read_en %b, expected %b", b, pin_read[b], bank_read[b]));
      end
      if (b == entry_b) begin
        if (bank_read[b]) begin
          fail($sformatf("model writes bank %0d while it is read", b));
        end
        if (pin_write[b] !== 1'b1 || pin_addr[b] !== buffer_entry[entry_w].row || pin_data[b] !== buffer_entry[entry_w].word) begin
          fail($sformatf("bank %0d write of buffer entry %0d missing or wrong (row %0d)", b, entry_w, buffer_entry[entry_w].row));
        end
      end else if (direct && b == w0_bank) begin
        if (pin_write[b] !== 1'b1 || pin_addr[b] !== w0_entry.row || pin_data[b] !== w0_entry.word) begin
          fail($sformatf("bank %0d write from W0 missing or wrong (row %0d)", b, w0_entry.row));
        end
      end else if (pin_write[b] !== 1'b0) begin
        fail($sformatf("bank %0d written while read or without a write due", b));
      end
    end
    if (dut_occupancy != buffer_count()) begin
      fail($sformatf("buffer holds %0d, model %0d", dut_occupancy, buffer_count()));
    end
    space = buffer_count() + (w0_valid ? 1 : 0) - ((entry_w >= 0) ? 1 : 0) - (direct ? 1 : 0)
            - ((taken_entry >= 0 && taken_entry != entry_w) ? 1 : 0) < DEPTH;
    if (wq_space_ok !== space) begin
      fail($sformatf("wq_space_ok %b with %0d buffered", wq_space_ok, buffer_count()));
    end

    // stimulus
    if (!offer && force_enq_left > 0) begin
      new_header(force_enq);
      force_enq_left--;
    end else if (!offer && $urandom_range(0, 99) < enq_pct) begin
      f = pick_enq();
      if (f >= 0) begin
        new_header(f);
      end
    end
    deq_f = -1;
    if (force_deq >= 0 && grantable(force_deq)) begin
      deq_f = force_deq;
      force_deq = -1;
    end else if ($urandom_range(0, 99) < deq_pct) begin
      deq_f = pick_deq();
    end
    enq_valid = offer;
    enq_func = FUNC_W'(offer_func);
    enq_cls = offer_cls;
    enq_dcred = offer_dcred;
    enq_payload = offer ? offer_payload : PAYLOAD_W'({$urandom(), $urandom(), $urandom(), $urandom()});
    deq_valid = deq_f >= 0;
    deq_func = FUNC_W'((deq_f >= 0) ? deq_f : $urandom_range(0, FUNCS - 1));
    start_block = $urandom_range(0, 99) < block_pct;
    for (int k = 4; k > 0; k--) begin
      stall_hist[k] = stall_hist[k - 1];
    end
    stall_hist[0] = deq_f;
    for (int k = 0; k < 5; k++) begin
      stall_func_valid[k] = stall_hist[k] >= 0;
      stall_func[k] = FUNC_W'((stall_hist[k] >= 0) ? stall_hist[k] : $urandom_range(0, FUNCS - 1));
    end

    #0.1;

    // enq_ready: a freed slot counts from the second cycle after its dequeue
    f = offer_func;
    tail = tail_slot(f);
    b = bank_of(f, tail);
    room = fifo[f].size() + ((prev_deq == f) ? 1 : 0) < 8 && space;
    idle = fifo[f].size() == 0;
    ready_model = room && !(idle && (start_block || in_stall(f)));
    if (offer) begin
      if (enq_ready !== ready_model) begin
        fail($sformatf("enq_ready %b, expected %b (function %0d, %0d headers)", enq_ready, ready_model, f, fifo[f].size()));
      end
      if (!ready_model) begin
        if (fifo[f].size() + ((prev_deq == f) ? 1 : 0) >= 8) begin
          n_full_wait++;
        end else if (!room) begin
          n_space_wait++;
        end else if (in_stall(f)) begin
          n_stall_wait++;
        end else begin
          n_block_wait++;
        end
      end
    end
    fire = offer && ready_model;
    if (wr_valid !== fire) begin
      fail($sformatf("wr_valid %b, expected %b", wr_valid, fire));
    end else if (fire && (int'(wr_bank) != b || int'(wr_row) != row_of(f, tail))) begin
      fail($sformatf("write to bank %0d row %0d, expected %0d %0d", wr_bank, wr_row, b, row_of(f, tail)));
    end

    // model: bank cycle; W0 joins the buffer in the lowest entry that was free at its start
    if (!rst) begin
      if (entry_w >= 0) begin
        shadow[entry_b][int'(buffer_entry[entry_w].row)] = buffer_entry[entry_w].word;
        buffer_valid[entry_w] = 1'b0;
      end
      if (!bank_read[0] && !bank_read[1] && !bank_read[2] && !bank_read[3] && (entry_w >= 0 || direct)) begin
        n_idle_writes++;
      end
      if (w0_valid && w0_bank == dropped_bank && int'(w0_entry.row) == dropped_row) begin
        n_refill_at_drop++;
      end
      dropped_bank = -1;
      dropped_row = -1;
      if (taken_entry >= 0) begin
        n_dropped++;
        if (taken_entry == entry_w) begin
          n_dropped_written++;
        end
        buffer_valid[taken_entry] = 1'b0;
        dropped_bank = buffer_bank[taken_entry];
        dropped_row = int'(buffer_entry[taken_entry].row);
      end
      if (direct) begin
        n_w0_direct++;
        if (entry_w >= 0) begin
          n_two_writes++;
        end
        shadow[w0_bank][int'(w0_entry.row)] = w0_entry.word;
      end
      for (int i = 0; i < DEPTH; i++) begin
        buffer_new[i] = 1'b0;
      end
      if (w0_valid && !direct) begin
        if (alloc < 0) begin
          fail("model buffer overflow");
        end else begin
          buffer_valid[alloc] = 1'b1;
          buffer_new[alloc] = 1'b1;
          buffer_bank[alloc] = w0_bank;
          buffer_entry[alloc] = w0_entry;
        end
        if (buffer_count() > max_occupancy) begin
          max_occupancy = buffer_count();
        end
      end
      taken_entry = taken_next;
    end

    // model: enqueue
    w0_valid = fire;
    if (fire) begin
      n_enq++;
      w0_bank = bank_of(f, tail);
      w0_entry.row = ROW_W'(row_of(f, tail));
      w0_entry.word = encode(offer_payload);
      if (idle) begin
        e = expected_at(cycle + 1);
        e.start = 1'b1;
        e.start_func = f;
        e.start_cls = offer_cls;
        e.start_dcred = offer_dcred;
        expected[cycle + 1] = e;
        ready_at[f] = cycle + 1 + $urandom_range(gap_min, gap_max);
        if (emptied_at[f] >= cycle - 8) begin
          n_refill++;
        end
      end
      fifo[f].push_back(offer_payload);
      offer = 1'b0;
      recent_enq[2] = recent_enq[1];
      recent_enq[1] = recent_enq[0];
      recent_enq[0] = f;
    end

    // model: dequeue, which sees an enqueue of the same cycle
    read_valid = deq_f >= 0;
    read_next = 1'b0;
    if (deq_f >= 0) begin
      n_deq++;
      if (prev_deq == deq_f) begin
        n_back_to_back++;
      end
      if (fire && f == deq_f) begin
        if (fifo[deq_f].size() == 2) begin
          n_same_one++;
        end else begin
          n_same_more++;
        end
      end
      read_func = deq_f;
      read_head = head_slot[deq_f];
      first_bank = bank_of(deq_f, head_slot[deq_f]);
      e = expected_at(cycle + 1);
      e.deq = 1'b1;
      e.deq_next = fifo[deq_f].size() > 1;
      expected[cycle + 1] = e;
      e = expected_at(cycle + 3);
      e.words = 1'b1;
      e.eg = encode(fifo[deq_f].pop_front());
      e.nx = fifo[deq_f].size() != 0;
      e.nx_word = e.nx ? encode(fifo[deq_f][0]) : '0;
      expected[cycle + 3] = e;
      head_slot[deq_f] = (head_slot[deq_f] + 1) % 8;
      if (fifo[deq_f].size() != 0) begin
        n_next++;
        read_next = 1'b1;
        ready_at[deq_f] = cycle + $urandom_range(gap_min, gap_max);
      end else begin
        ready_at[deq_f] = NEVER;
        emptied_at[deq_f] = cycle;
      end
    end else begin
      first_bank = idle_turn ? 2 : 0;
    end
    idle_turn = !idle_turn;
    prev_deq = deq_f;
  endtask

  task automatic run_phase(input string name, input int cycles, input enq_mode_t em, input deq_mode_t dm,
                           input int funcs, input int ep, input int dp, input int gmin, input int gmax,
                           input int ninth, input int block);
    phase = name;
    enq_mode = em;
    deq_mode = dm;
    active = funcs;
    enq_pct = ep;
    deq_pct = dp;
    gap_min = gmin;
    gap_max = gmax;
    ninth_pct = ninth;
    block_pct = block;
    repeat (cycles) begin
      step();
    end
  endtask

  // an idle function outside the pool whose next header goes to the bank given
  function automatic int idle_function(input int bank);
    for (int tries = 0; tries < 400; tries++) begin
      int g;
      g = $urandom_range(0, pool_first - 1);
      if (fifo[g].size() == 0 && bank_of(g, tail_slot(g)) == bank && !in_stall(g) && !(offer && offer_func == g)) begin
        return g;
      end
    end
    return -1;
  endfunction

  // one header for a function, offered until taken
  task automatic force_header(input int f);
    int waited;
    if (f < 0) begin
      return;
    end
    force_enq = f;
    force_enq_left = 1;
    waited = 0;
    while ((force_enq_left > 0 || offer) && waited < 100) begin
      step();
      waited++;
    end
  endtask

  // one dequeue of a function, as soon as its head may be granted
  task automatic force_dequeue(input int f);
    int waited;
    force_deq = f;
    waited = 0;
    while (force_deq >= 0 && waited < 100) begin
      step();
      waited++;
    end
  endtask

  // Queue 0 takes the first headers of some idle functions, then one more header, which is
  // dequeued at once and so read from entry 'fills': the head of another idle function, or
  // the next header of a function whose head lies in bank 3.
  task automatic read_behind(input int fills, input logic as_next);
    int f;
    phase = "read behind";
    deq_mode = DEQ_PRESSURE;
    deq_pct = 100;
    enq_pct = 0;
    f = idle_function(as_next ? 3 : 0);
    if (f >= 0) begin
      if (as_next) begin
        force_header(f);
      end
      for (int k = 0; k < fills; k++) begin
        force_header(idle_function(0));
      end
      force_header(f);
      force_dequeue(f);
    end
    run_phase("breather", DEPTH + 4, ENQ_ANY, DEQ_ANY, FUNCS, 0, 0, 1, 2, 0, 0);
  endtask

  // A write of slot s waits behind twelve lower entries of bank 0 while its function fills its
  // eight slots. The function is then dequeued with a ninth header offered, which is taken as
  // soon as the slot is free and so reaches W0 for slot s in the cycle after the old entry of
  // slot s, taken by the granted read, went; the rest of the queue follows. The pool reads bank 0
  // in every other cycle.
  task automatic slot_turn();
    int f;
    int waited;
    phase = "slot turn";
    deq_mode = DEQ_PRESSURE;
    deq_pct = 100;
    for (int k = 0; k < 12; k++) begin
      force_header(idle_function(0));
    end
    f = idle_function(0);
    if (f >= 0) begin
      keep_func = f;
      repeat (8) begin
        force_header(f);
      end
      keep_func = -1;
      force_deq = f;
      force_enq = f;
      force_enq_left = 1;
      waited = 0;
      while ((force_deq >= 0 || force_enq_left > 0 || offer) && waited < 100) begin
        step();
        waited++;
      end
      repeat (8) begin
        force_dequeue(f);
      end
    end
  endtask

  // Every function below the pool gets 0 to 3 headers, so that its next header goes to bank 0.
  task automatic tails_to_bank0();
    phase = "tails to bank 0";
    deq_pct = 0;
    for (int g = 0; g < pool_first; g++) begin
      while (bank_of(g, tail_slot(g)) != 0) begin
        force_header(g);
      end
    end
  endtask

  // A pool of full functions keeps bank 0 read in every cycle, so that the write buffer fills with
  // writes of bank 0 and reads find their words in its entries. Each pool function reads bank 0
  // in two grants out of four, so the pressure lasts about a hundred cycles a round. Early in the
  // round, reads are aimed at given entries of the buffer, and a slot is rewritten just after its
  // old entry went.
  task automatic bank0_pressure(input int rounds);
    pool_first = 64;
    for (int r = 0; r < rounds; r++) begin
      // A reset sets every slot pointer to 0, so that a quarter of the functions have their
      // next slot in bank 0 again; the bank-0 phases move the tails away from it.
      phase = "reset";
      apply_reset(2);
      run_phase("pool fill", 600, ENQ_POOL, DEQ_ANY, FUNCS, 100, 0, 1, 2, 0, 0);
      run_phase("breather", DEPTH + 4, ENQ_ANY, DEQ_ANY, FUNCS, 0, 0, 1, 2, 0, 0);
      tails_to_bank0();
      run_phase("breather", DEPTH + 4, ENQ_ANY, DEQ_ANY, FUNCS, 0, 0, 1, 2, 0, 0);
      if (r % 2 == 0) begin
        read_behind(DEPTH - 1 - r / 2, 1'b1);
        read_behind(DEPTH - 1 - r / 2, 1'b0);
      end else begin
        slot_turn();
      end
      run_phase("pressure", 150, ENQ_PRESSURE, DEQ_PRESSURE, FUNCS, 100, 100, 1, 2, 0, 0);
      drain();
    end
  endtask

  // no new headers, every function emptied, then every queue written out
  task automatic drain();
    int left;
    phase = "drain";
    deq_mode = DEQ_ANY;
    enq_pct = 0;
    deq_pct = 100;
    gap_min = 1;
    gap_max = 2;
    for (int k = 0; k < 4000; k++) begin
      left = 0;
      for (int f = 0; f < FUNCS; f++) begin
        left += fifo[f].size();
      end
      if (left == 0 && !offer) begin
        break;
      end
      step();
    end
    deq_pct = 0;
    repeat (DEPTH + 8) begin
      step();
    end
    if (left != 0) begin
      fail($sformatf("%0d headers left after the drain", left));
    end
    if (buffer_count() != 0 || dut_occupancy != 0) begin
      fail("write buffer not written out");
    end
    for (int b = 0; b < BANKS; b++) begin
      foreach (shadow[b][row]) begin
        if (bank_word(b, row) !== shadow[b][row]) begin
          fail($sformatf("bank %0d row %0d holds %h, last write %h", b, row, bank_word(b, row), shadow[b][row]));
        end
      end
    end
  endtask

  task automatic require(input string what, input int count);
    $display("  %-34s %0d", what, count);
    if (count == 0) begin
      fail($sformatf("not reached: %s", what));
    end
  endtask

  initial begin
    int seed;
    int cycles;

    seed = 1;
    cycles = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("store_tb %0d functions, seed %0d, %0d cycles a phase", FUNCS, seed, cycles);

    cycle = 0;
    errors = 0;
    phase = "reset";
    start_block = 1'b0;
    stall_func_valid = '0;
    stall_func = '0;
    enq_func = '0;
    enq_cls = '0;
    enq_dcred = '0;
    enq_payload = '0;
    deq_func = '0;
    apply_reset(4);

    // the model's buffer must have the store's size
    if (u_store.BUFFER_DEPTH != DEPTH) fail($sformatf("store buffer of %0d entries, model %0d", u_store.BUFFER_DEPTH, DEPTH));

    //        name           cycles      enqueue     dequeue    funcs enq% deq% gap    9th% block%
    run_phase("random",      cycles,     ENQ_ANY,    DEQ_ANY,   FUNCS, 80,  80,  11, 20, 2,   5);
    run_phase("tight",       cycles,     ENQ_ANY,    DEQ_ANY,   24,   90,  90,  1,  4,  5,   5);
    run_phase("burst",       cycles,     ENQ_BURST,  DEQ_ANY,   16,   100, 70,  1,  12, 0,   5);
    run_phase("refill",      cycles,     ENQ_REFILL, DEQ_ANY,   12,   60,  90,  1,  6,  0,   5);
    run_phase("same cycle",  cycles,     ENQ_SAME,   DEQ_SAME,  16,   70,  80,  1,  3,  0,   0);
    run_phase("bank 0",      cycles,     ENQ_BANK0,  DEQ_BANK0, 48,   100, 100, 1,  3,  0,   0);
    drain();
    bank0_pressure(4);

    // a reset in the middle of traffic, then more of it
    run_phase("before reset", cycles / 4, ENQ_ANY,   DEQ_ANY,   32,   90,  90,  1,  4,  2,   5);
    phase = "reset";
    apply_reset(3);
    run_phase("after reset", cycles / 2, ENQ_BANK0,  DEQ_BANK0, 32,   100, 100, 1,  3,  0,   0);
    run_phase("mixed",       cycles,     ENQ_ANY,    DEQ_BANK0, 64,   95,  95,  1,  8,  3,   5);
    drain();

    $display("store_tb coverage");
    require("enqueues", n_enq);
    require("dequeues", n_deq);
    require("dequeues with a next header", n_next);
    for (int k = 0; k < 4; k++) begin
      // entries of quarter k: (k * DEPTH + 3) / 4 up to the next quarter's first
      int first, last;
      first = (k * DEPTH + 3) / 4;
      last = ((k + 1) * DEPTH + 3) / 4 - 1;
      require($sformatf("egress read from buffer entries %0d to %0d", first, last), loc_group_eg[k]);
      require($sformatf("next read from buffer entries %0d to %0d", first, last), loc_group_nx[k]);
    end
    require("next read from W0", loc_nx[LOC_W0]);
    require("egress read from the bank", loc_eg[LOC_SRAM]);
    require("next read from the bank", loc_nx[LOC_SRAM]);
    require("same-cycle enqueue of the only next", n_same_one);
    require("same-cycle enqueue behind others", n_same_more);
    require("back-to-back dequeues of a function", n_back_to_back);
    require("refills within 8 cycles of empty", n_refill);
    require("waits on a recent grant", n_stall_wait);
    require("waits on start_block", n_block_wait);
    require("waits on a full buffer", n_space_wait);
    require("waits on a ninth header", n_full_wait);
    require("entries dropped after their granted read", n_dropped);
    require("dropped entries written in their last cycle", n_dropped_written);
    require("slots rewritten one cycle after their old entry went", n_refill_at_drop);
    require("W0 written straight into its bank", n_w0_direct);
    require("buffer and W0 written in one cycle", n_two_writes);
    require("W0 buffered behind a read of its bank", n_w0_read);
    require("W0 buffered behind the buffer's parity", n_w0_side);
    require("writes in a cycle without reads", n_idle_writes);
    require($sformatf("buffer filled (%0d entries at most)", max_occupancy), (max_occupancy == DEPTH) ? 1 : 0);
    $display("  egress read from W0 (never expected) %0d", loc_eg[LOC_W0]);

    if (errors == 0) begin
      $display("%0d cycles", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
