// Queue controller: the head slot, tail slot and header count of every function's eight-slot
// FIFO in the header store. Each cycle it takes one enqueue from intake and one dequeue from
// the grant loop, which reads the granted slot and the one after it. Both are registered and
// folded into the arrays a cycle later, while lookups add the ones still pending, so that no
// array write waits on enq_ready or on the dequeue lookup. An enqueue for an idle function
// also starts that function's intake tag path.
module wfq_queue_ctrl #(
  parameter int NUM_FUNCS = wfq_pkg::NUM_FUNCS_MAX
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // enqueue, from the intake head
  input  logic                              enq_valid,
  input  logic [wfq_pkg::FUNC_W-1:0]        enq_func,
  input  logic [1:0]                        enq_cls,
  input  logic [wfq_pkg::DCRED_W-1:0]       enq_dcred,
  output logic                              enq_ready,

  input  logic                              wq_space_ok,
  input  logic [4:0]                        stall_func_valid,
  input  logic [4:0][wfq_pkg::FUNC_W-1:0]   stall_func,
  input  logic                              start_block,

  // tail slot, to the store's W0 register
  output logic                              wr_valid,
  output logic [1:0]                        wr_bank,
  output logic [wfq_pkg::ROW_W-1:0]         wr_row,

  // intake tag path
  output logic                              start_valid,
  output logic [wfq_pkg::FUNC_W-1:0]        start_func,
  output logic [1:0]                        start_cls,
  output logic [wfq_pkg::DCRED_W-1:0]       start_dcred,

  // dequeue, the grant one cycle late
  input  logic                              deq_valid,
  input  logic [wfq_pkg::FUNC_W-1:0]        deq_func,

  // reads and dequeue result
  output logic                              rd_valid,
  output logic [wfq_pkg::BANKS-1:0]         rd_first,
  output logic [1:0]                        rd_bank_eg,
  output logic [wfq_pkg::ROW_W-1:0]         rd_row_eg,
  output logic                              rd_next_valid,
  output logic [1:0]                        rd_bank_nx,
  output logic [wfq_pkg::ROW_W-1:0]         rd_row_nx,
  output logic                              deq_empty,
  output logic                              deq_next,

  output logic [NUM_FUNCS-1:0]              busy_vec
);

  import wfq_pkg::*;

  localparam int FUNCS = NUM_FUNCS;

  logic [FUNCS-1:0][SLOT_W-1:0] head;
  logic [FUNCS-1:0][SLOT_W-1:0] tail;
  logic [FUNCS-1:0][3:0]        count;
  logic [FUNCS-1:0]  can_take;
  logic [FUNCS-1:0]  can_take_two;
  logic [FUNCS-1:0]  pending_sel;
  logic [FUNCS-1:0]  taken_sel;

  // Lookups by function number go through copies padded to 128 functions with an empty, idle
  // function. A header at the intake head can carry a number at or above FUNCS, which is
  // dropped, and the padding gives its lookups a defined value.
  logic [NUM_FUNCS_MAX-1:0][SLOT_W-1:0] head_all;
  logic [NUM_FUNCS_MAX-1:0][SLOT_W-1:0] tail_all;
  logic [NUM_FUNCS_MAX-1:0][3:0]        count_all;
  logic [NUM_FUNCS_MAX-1:0]             can_take_all;
  logic [NUM_FUNCS_MAX-1:0]             can_take_two_all;
  logic [NUM_FUNCS_MAX-1:0]             busy_all;

  logic              pending_valid;
  logic [FUNC_W-1:0] pending_func;

  logic              pending_hit;
  logic [SLOT_W-1:0] tail_slot;
  logic              stall_hit;
  logic              enq_idle;
  logic              enq_room;
  logic              enq_fire;

  logic              deq_pending;
  logic              deq_taken;
  logic [3:0]        deq_count;
  logic [SLOT_W-1:0] deq_head;
  logic [SLOT_W-1:0] next_slot;
  logic              deq_more;
  logic              next_valid;
  logic [FUNC_W-1:0] rd_func;
  logic              rd_half_eg;
  logic              rd_half_nx;
  logic [1:0]        deq_bank;
  logic              idle_turn;

  // per-function status
  // can_take leaves out the pending dequeue (the previous cycle's, now in rd_func), so a freed
  // slot is offered one cycle later; can_take_two is the same question one header later, for a
  // function with a pending enqueue. busy_vec counts both pending updates.
  for (genvar i = 0; i < FUNCS; i++) begin : g_status
    assign can_take[i] = !count[i][3];
    assign can_take_two[i] = count[i] < 4'd7;
    assign pending_sel[i] = pending_valid && pending_func == FUNC_W'(i);
    assign taken_sel[i] = rd_valid && rd_func == FUNC_W'(i);
    assign busy_vec[i] = count[i] > 4'd1 || (count[i] == 4'd1 && !taken_sel[i]) || pending_sel[i];
  end

  assign head_all = (NUM_FUNCS_MAX * SLOT_W)'(head);
  assign tail_all = (NUM_FUNCS_MAX * SLOT_W)'(tail);
  assign count_all = (NUM_FUNCS_MAX * 4)'(count);
  assign can_take_all = NUM_FUNCS_MAX'(can_take);
  assign can_take_two_all = NUM_FUNCS_MAX'(can_take_two);
  assign busy_all = NUM_FUNCS_MAX'(busy_vec);

  // enqueue side
  // The count before this cycle's dequeue guards the ninth header, so that an enqueue never
  // lands in the slot that a dequeue in the same cycle is about to read.
  assign pending_hit = pending_valid && pending_func == enq_func;
  assign enq_idle = !busy_all[enq_func];
  assign enq_room = pending_hit ? can_take_two_all[enq_func] : can_take_all[enq_func];
  assign tail_slot = tail_all[enq_func] + SLOT_W'(pending_hit);

  always_comb begin
    stall_hit = 1'b0;
    for (int k = 0; k < 5; k++) begin
      stall_hit = stall_hit || (stall_func_valid[k] && stall_func[k] == enq_func);
    end
  end

  assign enq_ready = enq_room && !(enq_idle && (start_block || stall_hit)) && wq_space_ok;
  assign enq_fire = enq_valid && enq_ready;

  assign wr_valid = enq_fire;
  assign wr_bank = tail_slot[1:0] + enq_func[1:0];
  assign wr_row = {enq_func, tail_slot[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= enq_fire;
    end
  end

  always_ff @(posedge clk) begin
    pending_func <= enq_func;
    start_cls <= enq_cls;
    start_dcred <= enq_dcred;
  end

  assign start_func = pending_func;

  // dequeue side, with both pending updates counted
  // The sorter never grants one function in two cycles running. A pending dequeue of the same
  // function is counted all the same, so that the lookup does not rely on it.
  assign deq_pending = pending_valid && pending_func == deq_func;
  assign deq_taken = rd_valid && rd_func == deq_func;
  assign deq_count = count_all[deq_func];
  assign deq_head = head_all[deq_func] + SLOT_W'(deq_taken);
  assign next_slot = deq_head + 1'b1;

  // more than one header after this dequeue, counting a same-cycle enqueue
  always_comb begin
    case (deq_count)
      4'd0: deq_more = 1'b0;
      4'd1: deq_more = deq_pending && !deq_taken;
      4'd2: deq_more = deq_pending || !deq_taken;
      default: deq_more = 1'b1;
    endcase
    if (enq_fire && enq_func == deq_func) begin
      deq_more = 1'b1;
    end
  end

  // array update
  // A function's pointers and count change only with its own enqueue or dequeue, a few times in
  // a hundred cycles, so each function's ten registers have a clock gate of their own.
  for (genvar i = 0; i < FUNCS; i++) begin : g_state
    logic              func_update;
    logic              func_clk;
    logic [SLOT_W-1:0] func_head;
    logic [SLOT_W-1:0] func_tail;
    logic [3:0]        func_count;

    assign func_update = rst || pending_sel[i] || taken_sel[i];

    wfq_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (func_update),
      .test_enable(scan_en),
      .gated_clk  (func_clk)
    );

    always_ff @(posedge func_clk) begin
      if (rst) begin
        func_head <= '0;
        func_tail <= '0;
        func_count <= '0;
      end else begin
        func_tail <= func_tail + SLOT_W'(pending_sel[i]);
        func_head <= func_head + SLOT_W'(taken_sel[i]);
        if (pending_sel[i] && !taken_sel[i]) begin
          func_count <= func_count + 1'b1;
        end else if (taken_sel[i] && !pending_sel[i]) begin
          func_count <= func_count - 1'b1;
        end
      end
    end

    assign head[i] = func_head;
    assign tail[i] = func_tail;
    assign count[i] = func_count;
  end

  // intake tag path start
  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= enq_fire && enq_idle;
    end
  end

  // reads of the granted slot and the next one
  // The granted slot's bank also goes out one-hot, so that the store's write choice, prepared
  // for each bank, takes only a few gates after it. Without a grant it names banks 0 and 2 in
  // turn, for which the store writes the two banks after each.
  assign deq_bank = deq_head[1:0] + deq_func[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_first <= BANKS'(1);
      idle_turn <= 1'b0;
      next_valid <= 1'b0;
      deq_empty <= 1'b0;
    end else begin
      rd_valid <= deq_valid;
      rd_first <= BANKS'(1) << (deq_valid ? deq_bank : {idle_turn, 1'b0});
      idle_turn <= !idle_turn;
      next_valid <= deq_valid && deq_more;
      deq_empty <= deq_valid && !deq_more;
    end
  end

  always_ff @(posedge clk) begin
    rd_func <= deq_func;
    rd_bank_eg <= deq_bank;
    rd_half_eg <= deq_head[2];
    rd_bank_nx <= next_slot[1:0] + deq_func[1:0];
    rd_half_nx <= next_slot[2];
  end

  assign rd_row_eg = {rd_func, rd_half_eg};
  assign rd_row_nx = {rd_func, rd_half_nx};
  assign rd_next_valid = next_valid;
  assign deq_next = next_valid;

endmodule
