// Alkaid-WFQ: weighted fair queueing arbiter for the TLP headers of a many-function endpoint.
// Headers arrive on the west edge, wait in per-function queues in four SRAM banks, and only each
// function's head competes by its finish tag in a pipelined tournament tree. The grant loop
// reads the winner for egress on the east edge and tags the function's next head; a function
// whose class lacks credit sits out without being reordered.
// The function count of a level comes from its design description's define WFQ_NUM_FUNCS: 96 for
// alkaid_wfq, 128 for the derivative alkaid_wfq128. The sorter takes 96, 112 or 128.
`ifndef WFQ_NUM_FUNCS
`define WFQ_NUM_FUNCS 96
`endif

module alkaid_wfq #(
  parameter int NUM_FUNCS = `WFQ_NUM_FUNCS
) (
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // intake (west)
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_hdr,
  input  logic [7:0]   in_func,
  input  logic [1:0]   in_class,
  output logic         in_free_valid,
  output logic [7:0]   in_free_func,

  // egress (east)
  output logic         eg_valid,
  output logic [127:0] eg_hdr,
  output logic [7:0]   eg_func,
  output logic [1:0]   eg_class,
  output logic         eg_err_corr,
  output logic         eg_err_drop,
  output logic [7:0]   eg_err_func,

  // credit return (east)
  input  logic [7:0]   cr_ph,
  input  logic [11:0]  cr_pd,
  input  logic [7:0]   cr_nph,
  input  logic [11:0]  cr_npd,
  input  logic [7:0]   cr_cplh,
  input  logic [11:0]  cr_cpld
);

  import wfq_pkg::*;

  // reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // credit return registers at the east edge
  // These are not reset: the credit gate ignores them while rst is high, and a return in the
  // first cycle after reset must still count.
  logic [7:0]  cr_ph_q;
  logic [11:0] cr_pd_q;
  logic [7:0]  cr_nph_q;
  logic [11:0] cr_npd_q;
  logic [7:0]  cr_cplh_q;
  logic [11:0] cr_cpld_q;

  always_ff @(posedge clk) begin
    cr_ph_q <= cr_ph;
    cr_pd_q <= cr_pd;
    cr_nph_q <= cr_nph;
    cr_npd_q <= cr_npd;
    cr_cplh_q <= cr_cplh;
    cr_cpld_q <= cr_cpld;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // intake to queue controller, configuration and drop report
  logic                 enq_valid;
  logic                 enq_ready;
  logic [FUNC_W-1:0]    enq_func;
  logic [1:0]           enq_cls;
  logic [DCRED_W-1:0]   enq_dcred;
  logic [PAYLOAD_W-1:0] enq_payload;
  logic                 cfg_valid;
  logic                 cfg_ready;
  logic [31:0]          cfg_addr;
  logic [31:0]          cfg_data;
  logic                 drop_valid;
  logic                 drop_ready;
  logic [7:0]           drop_func;
  logic                 init_done;

  // configuration outputs
  logic [7:0]           bus_number;
  logic                 lim_we;
  logic [2:0]           lim_sel;
  logic [11:0]          lim_value;
  logic                 lim_we_next;
  logic [2:0]           lim_sel_next;
  logic [11:0]          lim_value_next;
  logic                 wt_req;
  logic                 wt_ack;
  logic [FUNC_W-1:0]    wt_func;
  logic [RECIP_W-1:0]   wt_recip;

  // queue controller and header store
  logic                 wq_space_ok;
  logic                 wr_valid;
  logic [1:0]           wr_bank;
  logic [ROW_W-1:0]     wr_row;
  logic                 start_valid;
  logic [FUNC_W-1:0]    start_func;
  logic [1:0]           start_cls;
  logic [DCRED_W-1:0]   start_dcred;
  logic                 deq_valid;
  logic [FUNC_W-1:0]    deq_func;
  logic                 rd_valid;
  logic [BANKS-1:0]     rd_first;
  logic [1:0]           rd_bank_eg;
  logic [ROW_W-1:0]     rd_row_eg;
  logic                 rd_next_valid;
  logic [1:0]           rd_bank_nx;
  logic [ROW_W-1:0]     rd_row_nx;
  logic                 deq_empty;
  logic                 deq_next;
  logic [NUM_FUNCS-1:0] busy_vec;
  logic [WORD_W-1:0]    eg_word;
  logic [63:0]          nx_code;
  logic                 nx_valid;

  // function state ports
  logic                 intake_read_en;
  logic [FUNC_W-1:0]    intake_read_func;
  logic                 grant_repair_read_en;
  logic [FUNC_W-1:0]    grant_repair_read_func;
  logic [TAG_W-1:0]     copy_i_tag;
  logic [RECIP_W-1:0]   copy_i_recip;
  logic                 copy_i_corr;
  logic                 copy_i_uncorr;
  logic                 grant_read_en;
  logic [FUNC_W-1:0]    grant_read_func;
  logic                 intake_repair_read_en;
  logic [FUNC_W-1:0]    intake_repair_read_func;
  logic [TAG_W-1:0]     copy_g_tag;
  logic [RECIP_W-1:0]   copy_g_recip;
  logic                 copy_g_corr;
  logic                 copy_g_uncorr;
  logic                 grant_write_valid;
  logic [FUNC_W-1:0]    grant_write_func;
  logic [TAG_W-1:0]     grant_write_tag;
  logic [RECIP_W-1:0]   grant_write_recip;
  logic                 repair_write_valid;
  logic [FUNC_W-1:0]    repair_write_func;
  logic [TAG_W-1:0]     repair_write_tag;
  logic [RECIP_W-1:0]   repair_write_recip;
  logic                 repair_write_ack;
  logic                 pend_query_valid;
  logic [FUNC_W-1:0]    pend_query_func;
  logic                 pend_hit;
  logic [RECIP_W-1:0]   pend_recip;
  logic                 intake_start_block;
  logic                 grant_start_block;
  logic                 intake_grant_inhibit;
  logic                 start_block;
  logic                 grant_inhibit;
  logic                 intake_corr;
  logic                 intake_lost;
  logic [FUNC_W-1:0]    intake_lost_func;
  logic                 grant_corr;
  logic                 grant_lost;
  logic [FUNC_W-1:0]    grant_lost_func;
  logic                 st_corr;
  logic                 st_lost;
  logic [FUNC_W-1:0]    st_lost_func;

  // grant loop and sorter
  logic [4:0]              stall_func_valid;
  logic [4:0][FUNC_W-1:0]  stall_func;
  logic [TAG_W-1:0]        vtime;
  logic                    wa_valid;
  logic [FUNC_W-1:0]       wa_func;
  logic [TAG_W-1:0]        wa_tag;
  logic [1:0]              wa_class;
  logic [DCRED_W-1:0]      wa_dcred;
  logic                    wb_valid;
  logic [FUNC_W-1:0]       wb_func;
  logic [TAG_W-1:0]        wb_tag;
  logic [1:0]              wb_class;
  logic [DCRED_W-1:0]      wb_dcred;
  logic                    gr_valid;
  logic [FUNC_W-1:0]       gr_func;
  logic [TAG_W-1:0]        gr_tag;
  logic [1:0]              gr_class;
  logic [DCRED_W-1:0]      gr_dcred;
  logic [NUM_FUNCS-1:0]    expired;
  logic                    eg_in_valid;
  logic [FUNC_W-1:0]       eg_in_func;
  logic [1:0]              eg_in_class;
  logic [DCRED_W-1:0]      eg_in_dcred;

  // credit gate
  logic [2:0]              ex_hdr_ok;
  logic [2:0]              ex_dunl;
  logic [2:0][DCRED_W-1:0] ex_dsat;
  logic [2:0]              st_hdr_ok;
  logic [2:0]              st_dunl;
  logic [2:0][DCRED_W-1:0] st_dsat;
  logic [2:0]              st_hdr_one;
  logic [2:0]              hdr_one_next;
  logic [2:0][8:0]         credit_count_hdr;
  logic [2:0][12:0]        credit_count_data;
  logic [2:0]              data_short;
  logic                    rf_valid;
  logic [1:0]              rf_class;
  logic [DCRED_W-1:0]      rf_dcred;

  // west edge
  wfq_intake #(
    .NUM_FUNCS (NUM_FUNCS)
  ) u_intake (
    .clk         (clk),
    .rst         (rst),
    .rst_n_raw   (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_hdr      (in_hdr),
    .in_func     (in_func),
    .in_class    (in_class),
    .init_done   (init_done),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_func    (enq_func),
    .enq_cls     (enq_cls),
    .enq_dcred   (enq_dcred),
    .enq_payload (enq_payload),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drop_valid  (drop_valid),
    .drop_ready  (drop_ready),
    .drop_func   (drop_func)
  );

  wfq_config #(
    .NUM_FUNCS (NUM_FUNCS)
  ) u_config (
    .clk        (clk),
    .rst        (rst),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .bus_number (bus_number),
    .lim_we     (lim_we),
    .lim_sel    (lim_sel),
    .lim_value  (lim_value),
    .lim_we_next    (lim_we_next),
    .lim_sel_next   (lim_sel_next),
    .lim_value_next (lim_value_next),
    .wt_req     (wt_req),
    .wt_ack     (wt_ack),
    .wt_func    (wt_func),
    .wt_recip   (wt_recip)
  );

  // queues and header banks
  wfq_queue_ctrl #(
    .NUM_FUNCS (NUM_FUNCS)
  ) u_queue_ctrl (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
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

  wfq_hdr_store u_hdr_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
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

  // function state and tag units
  wfq_func_state #(
    .NUM_FUNCS (NUM_FUNCS)
  ) u_func_state (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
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
    .NUM_FUNCS (NUM_FUNCS)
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

  // credits and tournament tree
  wfq_credit_gate u_credit_gate (
    .clk       (clk),
    .rst       (rst),
    .lim_we    (lim_we),
    .lim_sel   (lim_sel),
    .lim_value (lim_value),
    .lim_we_next    (lim_we_next),
    .lim_sel_next   (lim_sel_next),
    .lim_value_next (lim_value_next),
    .cr_ph     (cr_ph_q),
    .cr_pd     (cr_pd_q),
    .cr_nph    (cr_nph_q),
    .cr_npd    (cr_npd_q),
    .cr_cplh   (cr_cplh_q),
    .cr_cpld   (cr_cpld_q),
    .gr_valid  (gr_valid),
    .gr_class  (gr_class),
    .gr_dcred  (gr_dcred),
    .rf_valid  (rf_valid),
    .rf_class  (rf_class),
    .rf_dcred  (rf_dcred),
    .ex_hdr_ok (ex_hdr_ok),
    .ex_dunl   (ex_dunl),
    .ex_dsat   (ex_dsat),
    .st_hdr_ok (st_hdr_ok),
    .st_dunl   (st_dunl),
    .st_dsat   (st_dsat),
    .st_hdr_one (st_hdr_one),
    .hdr_one_next(hdr_one_next),
    .cnt_h     (credit_count_hdr),
    .cnt_d     (credit_count_data),
    .data_short (data_short)
  );

  wfq_sorter #(
    .NUM_FUNCS (NUM_FUNCS)
  ) u_sorter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .vtime         (vtime),
    .wa_valid      (wa_valid),
    .wa_func       (wa_func),
    .wa_tag        (wa_tag),
    .wa_class      (wa_class),
    .wa_dcred      (wa_dcred),
    .wb_valid      (wb_valid),
    .wb_func       (wb_func),
    .wb_tag        (wb_tag),
    .wb_class      (wb_class),
    .wb_dcred      (wb_dcred),
    .grant_inhibit (grant_inhibit),
    .st_hdr_ok     (st_hdr_ok),
    .st_dunl       (st_dunl),
    .st_dsat       (st_dsat),
    .st_hdr_one    (st_hdr_one),
    .hdr_one_next  (hdr_one_next),
    .ex_hdr_ok     (ex_hdr_ok),
    .ex_dunl       (ex_dunl),
    .ex_dsat       (ex_dsat),
    .gr_valid      (gr_valid),
    .gr_func       (gr_func),
    .gr_tag        (gr_tag),
    .gr_class      (gr_class),
    .gr_dcred      (gr_dcred),
    .expired_out   (expired),
    .data_short    (data_short)
  );

  // east edge
  wfq_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .eg_in_valid   (eg_in_valid),
    .eg_in_func    (eg_in_func),
    .eg_in_class   (eg_in_class),
    .eg_in_dcred   (eg_in_dcred),
    .eg_in_word    (eg_word),
    .bus_number    (bus_number),
    .drop_valid    (drop_valid),
    .drop_ready    (drop_ready),
    .drop_func     (drop_func),
    .st_corr       (st_corr),
    .st_lost       (st_lost),
    .st_lost_func  (st_lost_func),
    .eg_valid      (eg_valid),
    .eg_hdr        (eg_hdr),
    .eg_func       (eg_func),
    .eg_class      (eg_class),
    .eg_err_corr   (eg_err_corr),
    .eg_err_drop   (eg_err_drop),
    .eg_err_func   (eg_err_func),
    .rf_valid      (rf_valid),
    .rf_class      (rf_class),
    .rf_dcred      (rf_dcred),
    .in_free_valid (in_free_valid),
    .in_free_func  (in_free_func)
  );

endmodule
