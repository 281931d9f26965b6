// Header store: four single-port banks, each with a write queue. An enqueued header is encoded
// on its way into the W0 register and joins its bank's queue at the end of the W0 cycle, and a
// bank writes its oldest queued entry whenever no read uses it. A grant reads two slots in two
// different banks, and each read takes the youngest queued or W0 write of its row over the
// bank's word, so the words leave registers two cycles after the read.
module wfq_hdr_store (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // write, in the enqueue cycle
  input  logic                        wr_valid,
  input  logic [1:0]                  wr_bank,
  input  logic [wfq_pkg::ROW_W-1:0]   wr_row,
  input  logic [wfq_pkg::PAYLOAD_W-1:0] wr_payload,
  output logic [wfq_pkg::BANKS-1:0]   wq_space_ok,

  // reads of one grant
  input  logic                        rd_valid,
  input  logic [1:0]                  rd_bank_eg,
  input  logic [wfq_pkg::ROW_W-1:0]   rd_row_eg,
  input  logic                        rd_next_valid,
  input  logic [1:0]                  rd_bank_nx,
  input  logic [wfq_pkg::ROW_W-1:0]   rd_row_nx,

  // words, two cycles after the reads
  output logic [wfq_pkg::WORD_W-1:0]  eg_word,
  output logic [wfq_pkg::WORD_W-1:0]  nx_word,
  output logic                        nx_valid
);

  import wfq_pkg::*;

  localparam int QUEUE_DEPTH = 6;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic                 w0_valid;
  logic [1:0]           w0_bank;
  logic [ROW_W-1:0]     w0_row;
  logic [WORD_W-1:0]    w0_word;
  logic [WORD_W-1:0]    wr_word;
  logic                 w0_clk;

  logic [BANKS-1:0]     read_eg;
  logic [BANKS-1:0]     read_nx;
  logic [BANKS-1:0]     bank_read;
  logic [BANKS-1:0]     bank_write;
  logic [BANKS-1:0]     push;
  logic [ROW_W-1:0]     read_row [BANKS];
  logic [ROW_W-1:0]     bank_addr [BANKS];
  logic [BANKS-1:0]     queue_valid;
  logic [ROW_W-1:0]     queue_row [BANKS];
  logic [WORD_W-1:0]    queue_word [BANKS];
  logic [COUNT_W-1:0]   queue_count [BANKS];
  logic [BANKS-1:0]     search_hit;
  logic [WORD_W-1:0]    search_word [BANKS];
  logic [WORD_W-1:0]    read_data [BANKS];

  logic [WORD_W-1:0]    bank_word [BANKS];
  logic [1:0]           eg_bank;
  logic [1:0]           nx_bank;
  logic                 next_read;

  // W0 register
  always_ff @(posedge clk) begin
    if (rst) begin
      w0_valid <= 1'b0;
    end else begin
      w0_valid <= wr_valid;
    end
  end

  // W0 is read only while w0_valid, so it loads only with a write.
  wfq_clock_gate u_w0_gate (
    .clk        (clk),
    .enable     (wr_valid),
    .test_enable(scan_en),
    .gated_clk  (w0_clk)
  );

  always_ff @(posedge w0_clk) begin
    w0_bank <= wr_bank;
    w0_row <= wr_row;
    w0_word <= wr_word;
  end

  // two codewords per word
  // We encode ahead of W0, where the payload comes straight from the intake register, so that
  // W0's cycle is left to the wire to the queues and their 24-way fanout.
  wfq_ecc_enc u_enc_high (
    .data (wr_payload[PAYLOAD_W-1:57]),
    .code (wr_word[WORD_W-1:64])
  );

  wfq_ecc_enc u_enc_low (
    .data (wr_payload[56:0]),
    .code (wr_word[63:0])
  );

  // banks, reads first
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign read_eg[b] = rd_valid && rd_bank_eg == 2'(b);
    assign read_nx[b] = rd_next_valid && rd_bank_nx == 2'(b);
    assign read_row[b] = read_eg[b] ? rd_row_eg : rd_row_nx;
    assign bank_read[b] = !rst && (read_eg[b] || read_nx[b]);
    assign bank_write[b] = !rst && !bank_read[b] && queue_valid[b];
    assign bank_addr[b] = bank_read[b] ? read_row[b] : queue_row[b];
    assign push[b] = w0_valid && w0_bank == 2'(b);

    // The W0 entry counts against its queue, since it is pushed whatever the bank does.
    assign wq_space_ok[b] = queue_count[b] + COUNT_W'(push[b]) < COUNT_W'(QUEUE_DEPTH);

    wfq_write_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push        (push[b]),
      .push_row    (w0_row),
      .push_word   (w0_word),
      .pop         (bank_write[b]),
      .head_valid  (queue_valid[b]),
      .head_row    (queue_row[b]),
      .head_word   (queue_word[b]),
      .count       (queue_count[b]),
      .search_row  (read_row[b]),
      .search_hit  (search_hit[b]),
      .search_word (search_word[b])
    );

    wfq_hdr_sram u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (bank_read[b]),
      .write_en   (bank_write[b]),
      .addr       (bank_addr[b]),
      .write_data (queue_word[b]),
      .read_data  (read_data[b])
    );
  end

  // bypass and selected words
  // W0 needs no search of its own: it is the queue's push, which the search counts as youngest.
  for (genvar b = 0; b < BANKS; b++) begin : g_word
    assign bank_word[b] = search_hit[b] ? search_word[b] : read_data[b];
  end

  always_ff @(posedge clk) begin
    eg_bank <= rd_bank_eg;
    nx_bank <= rd_bank_nx;
  end

  always_ff @(posedge clk) begin
    eg_word <= bank_word[eg_bank];
    nx_word <= bank_word[nx_bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_read <= 1'b0;
      nx_valid <= 1'b0;
    end else begin
      next_read <= rd_next_valid;
      nx_valid <= next_read;
    end
  end

endmodule
