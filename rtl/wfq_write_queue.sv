// Write queue of one header bank. Entries leave in order, one in each cycle that the bank is
// not read. A push clears the live flag of every older entry of the same row, so at most one live
// entry matches a row. A search looks at the live entries and the push of its own cycle, the
// youngest first, and returns the word one cycle later from the matched entry, which the bank's
// read in that cycle keeps from leaving.
module wfq_write_queue #(
  parameter int DEPTH = 6
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             push,
  input  logic [wfq_pkg::ROW_W-1:0]        push_row,
  input  logic [wfq_pkg::WORD_W-1:0]       push_word,

  input  logic                             pop,
  output logic                             head_valid,
  output logic [wfq_pkg::ROW_W-1:0]        head_row,
  output logic [wfq_pkg::WORD_W-1:0]       head_word,
  output logic [$clog2(DEPTH+1)-1:0]       count,

  input  logic [wfq_pkg::ROW_W-1:0]        search_row,
  output logic                             search_hit,
  output logic [wfq_pkg::WORD_W-1:0]       search_word
);

  import wfq_pkg::*;

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [PTR_W-1:0]  head_ptr;
  logic [PTR_W-1:0]  tail_ptr;
  logic [DEPTH-1:0]  live;
  logic [DEPTH-1:0]  superseded;
  logic [DEPTH-1:0]  match;
  logic [DEPTH-1:0]  found;
  logic              push_match;
  logic [DEPTH-1:0]  load;
  logic [DEPTH-1:0]  entry_clk;
  logic [DEPTH-1:0][ROW_W-1:0]  row;
  logic [DEPTH-1:0][WORD_W-1:0] word;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail_ptr <= (tail_ptr == LAST) ? '0 : tail_ptr + 1'b1;
      end
      if (pop) begin
        head_ptr <= (head_ptr == LAST) ? '0 : head_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // live flags
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      superseded[i] = live[i] && row[i] == push_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && tail_ptr == PTR_W'(i)) begin
          live[i] <= 1'b1;
        end else if ((pop && head_ptr == PTR_W'(i)) || (push && superseded[i])) begin
          live[i] <= 1'b0;
        end
      end
    end
  end

  // entries
  // An entry loads once in DEPTH pushes at most, so each has its own clock gate instead of a
  // hold multiplexer on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign load[i] = push && tail_ptr == PTR_W'(i);

    wfq_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [ROW_W-1:0]  entry_row;
    logic [WORD_W-1:0] entry_word;

    always_ff @(posedge entry_clk[i]) begin
      entry_row <= push_row;
      entry_word <= push_word;
    end

    assign row[i] = entry_row;
    assign word[i] = entry_word;
  end

  // oldest entry
  assign head_valid = count != '0;

  always_comb begin
    head_row = row[0];
    head_word = word[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (head_ptr == PTR_W'(i)) begin
        head_row = row[i];
        head_word = word[i];
      end
    end
  end

  // search
  // The caller reads the bank in the search cycle, so the matched entry is not popped, and a
  // push only fills a free entry, so the entry still holds its word in the next cycle.
  assign push_match = push && push_row == search_row;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_match) begin
        match[i] = tail_ptr == PTR_W'(i);
      end else begin
        match[i] = live[i] && row[i] == search_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    found <= match;
    search_hit <= |match;
  end

  always_comb begin
    search_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      search_word = search_word | ({WORD_W{found[i]}} & word[i]);
    end
  end

endmodule
