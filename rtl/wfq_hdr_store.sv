// Header store: four single-port banks and one write buffer that they share. An enqueued header is
// encoded on its way into the W0 register. From W0 it is written into its bank in the W0 cycle
// when the bank is not read and the buffer writes a bank of the other parity, and else it joins
// the buffer, which writes one entry a cycle into a bank that is not read. A grant reads two slots
// in two different banks, and each read takes the youngest buffered or W0 write of its slot over
// the bank's word, so the words leave registers two cycles after the read.
module wfq_hdr_store (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // write, in the enqueue cycle
  input  logic                        wr_valid,
  input  logic [1:0]                  wr_bank,
  input  logic [wfq_pkg::ROW_W-1:0]   wr_row,
  input  logic [wfq_pkg::PAYLOAD_W-1:0] wr_payload,
  output logic                        wq_space_ok,

  // reads of one grant
  input  logic                        rd_valid,
  input  logic [wfq_pkg::BANKS-1:0]   rd_first,
  input  logic [1:0]                  rd_bank_eg,
  input  logic [wfq_pkg::ROW_W-1:0]   rd_row_eg,
  input  logic                        rd_next_valid,
  input  logic [1:0]                  rd_bank_nx,
  input  logic [wfq_pkg::ROW_W-1:0]   rd_row_nx,

  // words, two cycles after the reads, and codeword 0 of the next header
  output logic [wfq_pkg::WORD_W-1:0]  eg_word,
  output logic [63:0]                 nx_code,
  output logic                        nx_valid
);

  import wfq_pkg::*;

  // 24 functions moving in step leave at most 17 writes of one bank waiting (see the plan's
  // Header store), and the fixed outlines have room for no more entries.
  localparam int BUFFER_DEPTH = 17;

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
  logic [BANKS-1:0]     entry_write;
  logic [ROW_W-1:0]     entry_row;
  logic [WORD_W-1:0]    entry_word;
  logic [BANKS-1:0]     w0_write;
  logic                 entry_even;
  logic                 entry_odd;
  logic [WORD_W-1:0]    bus_word [2];
  logic [ROW_W-1:0]     read_row [BANKS];
  logic [ROW_W-1:0]     bank_addr [BANKS];
  logic [WORD_W-1:0]    read_data [BANKS];

  logic                 eg_hit;
  logic [WORD_W-1:0]    eg_buffered;
  logic                 nx_hit;
  logic [63:0]          nx_buffered;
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
  // W0's cycle is left to the wire to the buffer and its fanout.
  wfq_ecc_enc u_enc_high (
    .data (wr_payload[PAYLOAD_W-1:57]),
    .code (wr_word[WORD_W-1:64])
  );

  wfq_ecc_enc u_enc_low (
    .data (wr_payload[56:0]),
    .code (wr_word[63:0])
  );

  // write buffer
  wfq_write_queue #(
    .DEPTH (BUFFER_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .w0_valid    (w0_valid),
    .w0_bank     (w0_bank),
    .w0_row      (w0_row),
    .w0_word     (w0_word),
    .first_bank  (rd_first),
    .bank_read   (bank_read),
    .entry_write (entry_write),
    .entry_row   (entry_row),
    .entry_word  (entry_word),
    .entry_even  (entry_even),
    .entry_odd   (entry_odd),
    .w0_write    (w0_write),
    .space_ok    (wq_space_ok),
    .eg_valid    (rd_valid),
    .eg_bank     (rd_bank_eg),
    .eg_row      (rd_row_eg),
    .eg_hit      (eg_hit),
    .eg_word     (eg_buffered),
    .nx_bank     (rd_bank_nx),
    .nx_row      (rd_row_nx),
    .nx_hit      (nx_hit),
    .nx_code     (nx_buffered)
  );

  // write buses, one for the even and one for the odd banks
  assign bus_word[0] = entry_even ? entry_word : w0_word;
  assign bus_word[1] = entry_odd ? entry_word : w0_word;

  // banks, reads first
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // The next slot lies in the bank after the granted slot's.
    assign read_eg[b] = rd_valid && rd_first[b];
    assign read_nx[b] = rd_next_valid && rd_first[(b + BANKS - 1) % BANKS];
    assign read_row[b] = read_eg[b] ? rd_row_eg : rd_row_nx;
    assign bank_read[b] = !rst && (read_eg[b] || read_nx[b]);
    assign bank_write[b] = !rst && (entry_write[b] || w0_write[b]);
    assign bank_addr[b] = ({ROW_W{bank_read[b]}} & read_row[b]) | ({ROW_W{entry_write[b]}} & entry_row)
                          | ({ROW_W{w0_write[b]}} & w0_row);

    wfq_hdr_sram u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (bank_read[b]),
      .write_en   (bank_write[b]),
      .addr       (bank_addr[b]),
      .write_data (bus_word[b % 2]),
      .read_data  (read_data[b])
    );
  end

  // buffered or bank words
  always_ff @(posedge clk) begin
    eg_bank <= rd_bank_eg;
    nx_bank <= rd_bank_nx;
  end

  always_ff @(posedge clk) begin
    eg_word <= eg_hit ? eg_buffered : read_data[eg_bank];
    nx_code <= nx_hit ? nx_buffered : read_data[nx_bank][WORD_W-1:64];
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
