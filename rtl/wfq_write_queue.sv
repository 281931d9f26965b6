// Write buffer shared by the four header banks. Any entry can hold a write for any bank, so a
// bank that is read for a long run can hold most of the buffer while the other banks drain what
// little they get. Each cycle the buffer writes the lowest entry of one bank that is not read, and
// W0 writes its own bank if that bank is neither read nor of the same parity as the buffer's, or
// else joins the buffer. An entry is dropped in the cycle after its slot's granted read took it,
// since the slot is free from then until the slot's next header arrives, so at most one entry holds
// a slot, and it is the youngest write of that slot. Each search returns its word one cycle later.
module wfq_write_queue #(
  parameter int DEPTH = 24
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // W0 register
  input  logic                             w0_valid,
  input  logic [1:0]                       w0_bank,
  input  logic [wfq_pkg::ROW_W-1:0]        w0_row,
  input  logic [wfq_pkg::WORD_W-1:0]       w0_word,

  // reads of this cycle: the granted slot's bank, one-hot and set also without a grant, and, with
  // a next slot, the bank after it
  input  logic [wfq_pkg::BANKS-1:0]        first_bank,
  input  logic [wfq_pkg::BANKS-1:0]        bank_read,

  // writes of this cycle
  output logic [wfq_pkg::BANKS-1:0]        entry_write,
  output logic [wfq_pkg::ROW_W-1:0]        entry_row,
  output logic [wfq_pkg::WORD_W-1:0]       entry_word,
  output logic                             entry_even,
  output logic                             entry_odd,
  output logic [wfq_pkg::BANKS-1:0]        w0_write,

  // room for an enqueue of this cycle, whose word reaches W0 in the next cycle
  output logic                             space_ok,

  // granted slot and next slot
  input  logic                             eg_valid,
  input  logic [1:0]                       eg_bank,
  input  logic [wfq_pkg::ROW_W-1:0]        eg_row,
  output logic                             eg_hit,
  output logic [wfq_pkg::WORD_W-1:0]       eg_word,
  input  logic [1:0]                       nx_bank,
  input  logic [wfq_pkg::ROW_W-1:0]        nx_row,
  output logic                             nx_hit,
  output logic [63:0]                      nx_code
);

  import wfq_pkg::*;

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]              valid;
  logic [COUNT_W-1:0]            count;
  logic [DEPTH-1:0][1:0]         bank;
  logic [DEPTH-1:0][ROW_W-1:0]   row;
  logic [DEPTH-1:0][WORD_W-1:0]  word;
  logic [BANKS-1:0][BANKS-1:0]   plan;
  logic [BANKS-1:0][DEPTH-1:0]   pick;
  logic [BANKS-1:0][1:0]         plan_side;
  logic [BANKS-1:0][1:0]         bus_side;
  logic [DEPTH-1:0]              alloc;

  logic [DEPTH-1:0]              sel;
  logic                          entry_any;
  logic [1:0]                    entry_side;
  logic                          w0_direct;
  logic                          push;
  logic [DEPTH-1:0]              valid_next;
  logic [DEPTH-1:0]              free_next;
  logic [DEPTH-1:0]              alloc_next;
  logic [DEPTH-1:0]              load;
  logic [DEPTH-1:0]              taken;
  logic                          drop;

  logic [DEPTH-1:0]              kept;
  logic [BANKS-1:0][DEPTH-1:0]   kept_in_bank;
  logic [BANKS-1:0]              has_next;
  logic [DEPTH-1:0]              head_next;
  logic [BANKS-1:0][BANKS-1:0]   plan_next;
  logic [BANKS-1:0][DEPTH-1:0]   pick_next;
  logic [BANKS-1:0][1:0]         side_next;

  logic                          w0_eg;
  logic                          w0_nx;
  logic [DEPTH-1:0]              stored_eg;
  logic [DEPTH-1:0]              stored_nx;
  logic [DEPTH-1:0]              found_eg_next;
  logic [DEPTH-1:0]              found_nx_next;
  logic [DEPTH-1:0]              found_eg;
  logic [DEPTH-1:0]              found_nx;

  // bank and entry written from the buffer
  // With reads of banks b and b + 1 the buffer writes the lowest entry of bank b + 3, or of b + 2
  // when b + 3 has none. plan and pick hold that bank and entry for each b, prepared in the cycle
  // before, so that the write word leaves the entries through few gates. In a cycle without reads
  // first_bank takes banks 0 and 2 in turn, which lets every bank drain.
  always_comb begin
    entry_write = '0;
    sel = '0;
    for (int b = 0; b < BANKS; b++) begin
      entry_write = entry_write | ({BANKS{first_bank[b]}} & plan[b]);
      sel = sel | ({DEPTH{first_bank[b]}} & pick[b]);
    end
  end

  assign entry_any = |entry_write;

  // parity of the buffer's bank, from a copy of its own for the write buses, whose select fans out
  // to every bit of them
  always_comb begin
    entry_side = '0;
    entry_even = 1'b0;
    entry_odd = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      entry_side = entry_side | ({2{first_bank[b]}} & plan_side[b]);
      entry_even = entry_even || (first_bank[b] && bus_side[b][0]);
      entry_odd = entry_odd || (first_bank[b] && bus_side[b][1]);
    end
  end

  always_comb begin
    entry_row = '0;
    entry_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_row = entry_row | ({ROW_W{sel[i]}} & row[i]);
      entry_word = entry_word | ({WORD_W{sel[i]}} & word[i]);
    end
  end

  // W0 write
  // Banks of one parity share a write bus, and the buffer's bank and a free bank of the other
  // parity are the two free banks of a cycle with reads of two banks.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      w0_write[b] = w0_valid && w0_bank == 2'(b) && !bank_read[b] && !entry_side[b % 2];
    end
  end

  assign w0_direct = |w0_write;
  assign push = w0_valid && !w0_direct;

  // The lowest free entry, found in the cycle before, loads whenever W0 holds a header, also a
  // header that W0 writes into its bank itself, so that the gate enable does not wait on the
  // bank choice; the entry then stays free.
  assign load = {DEPTH{w0_valid}} & alloc;

  // The entry that a granted read took one cycle ago goes, whether it is written now or not.
  assign drop = |(taken & ~sel);

  // The room check counts W0 and every write and drop of this cycle. The buffer and W0 never hold
  // more than DEPTH headers, so with all DEPTH held one write or drop makes room; a drop of an
  // entry that is also written counts through the write.
  assign space_ok = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(w0_valid) < (COUNT_W + 1)'(DEPTH)
                    || entry_any || w0_direct || |taken;

  // choices of the next cycle, from the entries that stay; an entry that W0 loads now joins
  // them one cycle later
  assign kept = valid & ~sel & ~taken;
  assign valid_next = kept | ({DEPTH{push}} & alloc);
  assign free_next = ~valid_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      alloc_next[i] = free_next[i] && !(|(free_next & DEPTH'((1 << i) - 1)));
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        kept_in_bank[b][i] = kept[i] && bank[i] == 2'(b);
      end
      has_next[b] = |kept_in_bank[b];
    end
    for (int i = 0; i < DEPTH; i++) begin
      head_next[i] = kept[i] && !(|(kept_in_bank[bank[i]] & DEPTH'((1 << i) - 1)));
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] later;
      logic [1:0] sooner;
      later = 2'(b + 3);
      sooner = 2'(b + 2);
      plan_next[b] = '0;
      if (has_next[later]) begin
        plan_next[b][later] = 1'b1;
      end else if (has_next[sooner]) begin
        plan_next[b][sooner] = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        pick_next[b][i] = head_next[i] && plan_next[b][bank[i]];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      side_next[b] = {plan_next[b][1] || plan_next[b][3], plan_next[b][0] || plan_next[b][2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      alloc <= DEPTH'(1);
      count <= '0;
      plan <= '0;
      pick <= '0;
      plan_side <= '0;
      bus_side <= '0;
      taken <= '0;
    end else begin
      valid <= valid_next;
      alloc <= alloc_next;
      count <= count + COUNT_W'(push) - COUNT_W'(entry_any) - COUNT_W'(drop);
      plan <= plan_next;
      pick <= pick_next;
      plan_side <= side_next;
      bus_side <= side_next;
      taken <= eg_valid ? found_eg_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !(|(alloc & ~valid))));
      assert (!(|(entry_write & bank_read)));
    end
  end

  // entries
  // An entry loads only while it is the lowest free one and W0 holds a header, so each has its
  // own clock gate instead of a hold multiplexer on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [1:0]        bank_q;
    logic [ROW_W-1:0]  row_q;
    logic [WORD_W-1:0] word_q;

    wfq_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank_q <= w0_bank;
      row_q <= w0_row;
      word_q <= w0_word;
    end

    assign bank[i] = bank_q;
    assign row[i] = row_q;
    assign word[i] = word_q;
  end

  // searches
  // A read's bank is not written from the buffer in its cycle, so the matched entry stays, and W0
  // only fills a free entry, so the entry still holds its word in the next cycle. W0 holding the
  // read's own slot is the youngest write; it cannot write the bank that is read, so it takes the
  // entry that it loads.
  assign w0_eg = w0_valid && w0_bank == eg_bank && w0_row == eg_row;
  assign w0_nx = w0_valid && w0_bank == nx_bank && w0_row == nx_row;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stored_eg[i] = valid[i] && bank[i] == eg_bank && row[i] == eg_row;
      stored_nx[i] = valid[i] && bank[i] == nx_bank && row[i] == nx_row;
    end
  end

  assign found_eg_next = w0_eg ? alloc : stored_eg;
  assign found_nx_next = w0_nx ? alloc : stored_nx;

  always_ff @(posedge clk) begin
    found_eg <= found_eg_next;
    found_nx <= found_nx_next;
    eg_hit <= w0_eg || |stored_eg;
    nx_hit <= w0_nx || |stored_nx;
  end

  // The grant loop decodes only codeword 0 of the next header.
  always_comb begin
    eg_word = '0;
    nx_code = '0;
    for (int i = 0; i < DEPTH; i++) begin
      eg_word = eg_word | ({WORD_W{found_eg[i]}} & word[i]);
      nx_code = nx_code | ({64{found_nx[i]}} & word[i][WORD_W-1:64]);
    end
  end

endmodule
