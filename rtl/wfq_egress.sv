// Egress of granted headers. Both codewords of the stored word are decoded into the E1 register,
// then the ID is rebuilt from the bus and function numbers and the header leaves from the east-edge
// registers two cycles after its word arrives. An uncorrectable header, or a grant of a poisoned
// head, is dropped and reported instead, with its credits refunded when the grant took any, and
// either way its slot is freed. Reports from intake and from the tag units wait in one-entry
// registers for a cycle without a header drop.
module wfq_egress
  import wfq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 eg_in_valid,
  input  logic [FUNC_W-1:0]    eg_in_func,
  input  logic [1:0]           eg_in_class,
  input  logic [DCRED_W-1:0]   eg_in_dcred,
  input  logic [WORD_W-1:0]    eg_in_word,

  input  logic [7:0]           bus_number,

  input  logic                 drop_valid,
  output logic                 drop_ready,
  input  logic [7:0]           drop_func,

  input  logic                 st_corr,
  input  logic                 st_lost,
  input  logic [FUNC_W-1:0]    st_lost_func,

  output logic                 eg_valid,
  output logic [WORD_W-1:0]    eg_hdr,
  output logic [7:0]           eg_func,
  output logic [1:0]           eg_class,
  output logic                 eg_err_corr,
  output logic                 eg_err_drop,
  output logic [7:0]           eg_err_func,

  output logic                 rf_valid,
  output logic [1:0]           rf_class,
  output logic [DCRED_W-1:0]   rf_dcred,

  output logic                 in_free_valid,
  output logic [7:0]           in_free_func
);

  logic [PAYLOAD_W-1:0] decoded;
  logic [1:0]           decode_corr;
  logic [1:0]           decode_uncorr;

  logic                 e1_valid;
  logic [FUNC_W-1:0]    e1_func;
  logic [1:0]           e1_grant_class;
  logic [DCRED_W-1:0]   e1_dcred;
  logic [PAYLOAD_W-1:0] e1_payload;
  logic                 e1_corr;
  logic                 e1_uncorr;

  logic                 header_drop;
  logic                 header_send;
  logic                 refund;
  logic [WORD_W-1:0]    rebuilt;

  logic                 corr_pending;
  logic                 lost_pending;
  logic [FUNC_W-1:0]    lost_func;
  logic                 lost_report;
  logic                 range_pending;
  logic [7:0]           range_func;
  logic                 range_report;
  logic                 report;
  logic [7:0]           report_func;

  logic                 free_valid;
  logic [FUNC_W-1:0]    free_func;

  // output registers, without the ID bit and function bit that are always 0
  logic [39:0]          sent_upper;
  logic [86:0]          sent_lower;
  logic [FUNC_W-1:0]    sent_func;
  logic [FUNC_W-1:0]    freed_func;

  // decode, G+4
  wfq_ecc_dec u_dec_high (
    .code(eg_in_word[127:64]),
    .data(decoded[113:57]),
    .err_corr(decode_corr[1]),
    .err_uncorr(decode_uncorr[1])
  );

  wfq_ecc_dec u_dec_low (
    .code(eg_in_word[63:0]),
    .data(decoded[56:0]),
    .err_corr(decode_corr[0]),
    .err_uncorr(decode_uncorr[0])
  );

  // E1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= eg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (eg_in_valid) begin
      e1_func <= eg_in_func;
      e1_grant_class <= eg_in_class;
      e1_dcred <= eg_in_dcred;
      e1_payload <= decoded;
      e1_corr <= |decode_corr;
      e1_uncorr <= |decode_uncorr;
    end
  end

  // drop decision and ID rebuild, G+5
  assign header_drop = e1_valid && (e1_uncorr || e1_grant_class == CLS_CFG);
  assign header_send = e1_valid && !header_drop;
  assign refund = e1_valid && e1_uncorr && e1_grant_class != CLS_CFG;
  assign rebuilt = {e1_payload[111:80], bus_number, 1'b0, e1_func, e1_payload[79:0]};

  // waiting reports, state lost ahead of out of range
  assign lost_report = lost_pending && !header_drop;
  assign range_report = range_pending && !header_drop && !lost_pending;
  assign report = header_drop || lost_pending || range_pending;

  always_comb begin
    if (header_drop) begin
      report_func = {1'b0, e1_func};
    end else if (lost_pending) begin
      report_func = {1'b0, lost_func};
    end else begin
      report_func = range_func;
    end
  end

  // A second state-lost report that arrives while one still waits is not kept, because the
  // tag units have no stall. Both copies of a state word failing at once is expected to be rare.
  always_ff @(posedge clk) begin
    if (rst) begin
      lost_pending <= 1'b0;
    end else if (st_lost && (!lost_pending || lost_report)) begin
      lost_pending <= 1'b1;
    end else if (lost_report) begin
      lost_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st_lost && (!lost_pending || lost_report)) begin
      lost_func <= st_lost_func;
    end
  end

  assign drop_ready = !range_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_pending <= 1'b0;
    end else if (drop_valid && drop_ready) begin
      range_pending <= 1'b1;
    end else if (range_report) begin
      range_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid && drop_ready) begin
      range_func <= drop_func;
    end
  end

  // st_corr comes from the west band, so it is registered before it joins the egress flag
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_pending <= 1'b0;
    end else begin
      corr_pending <= st_corr;
    end
  end

  // east-edge outputs, G+6
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
      eg_err_corr <= 1'b0;
      eg_err_drop <= 1'b0;
      rf_valid <= 1'b0;
    end else begin
      eg_valid <= header_send;
      eg_err_corr <= (e1_valid && e1_corr) || corr_pending;
      eg_err_drop <= report;
      rf_valid <= refund;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_upper <= '0;
      sent_lower <= '0;
      sent_func <= '0;
      eg_class <= '0;
    end else if (header_send) begin
      sent_upper <= rebuilt[127:88];
      sent_lower <= rebuilt[86:0];
      sent_func <= e1_func;
      eg_class <= e1_payload[113:112];
    end
  end

  assign eg_hdr = {sent_upper, 1'b0, sent_lower};
  assign eg_func = {1'b0, sent_func};

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_err_func <= '0;
    end else if (report) begin
      eg_err_func <= report_func;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_class <= '0;
      rf_dcred <= '0;
    end else if (refund) begin
      rf_class <= e1_grant_class;
      rf_dcred <= e1_dcred;
    end
  end

  // slot return toward the west edge, two registers
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      in_free_valid <= 1'b0;
    end else begin
      free_valid <= e1_valid;
      in_free_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      free_func <= e1_func;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_func <= '0;
    end else if (free_valid) begin
      freed_func <= free_func;
    end
  end

  assign in_free_func = {1'b0, freed_func};

endmodule
