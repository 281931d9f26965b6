// Alkaid-WFQ sorter: NUM_FUNCS leaves and the tournament tree.
//
// Tree position of function f: p = (f % 4) * (NUM_FUNCS / 4) + f / 4.
// Stage 1 (NUM_FUNCS/4 nodes):  4 leaves -> best one; masks the previous grant
//                               (gp_*, a register of the grant record) and the
//                               leaves invalidate on it. It also hides the
//                               likely grant of the cycle (likely_*, below).
// Stage 2 (NUM_FUNCS/16 nodes): 4 stage-1 outputs -> best three; masks the
//                               current, the previous and the likely next grant.
// Stage 3 (2 nodes):            4 stage-2 pairs -> best two; masks the current
//                               grant and the likely next grant (pd_*). Slots of
//                               stage-2 nodes that do not exist (NUM_FUNCS < 128)
//                               are invalid.
// Root:                         2 stage-3 pairs -> best two, masks the current
//                               and the likely next grant; grant select with the
//                               exact credit check.
// pd_* (likely next grant) = the first root register entry that is not the
// current grant and whose class keeps a header credit after it (exact counts
// not looked at). Masking it one cycle early keeps the copies of a head that
// is about to be granted out of stages 2 and 3 and the root, so that their
// places carry other heads; without it 24 backlogged functions 0..23 lost about
// one grant in 1,000 cycles, and six full stage-1 groups lost 4%. Stage 2 needs
// it when one node is granted in three cycles running: its three places would
// otherwise all hold heads already on their way, and its next head would reach
// the grant register a cycle late. A wrong guess (the entry fails the credit
// check) keeps that head out of the root register for three cycles.
// likely_* is pd_* registered among the leaves, so that in cycle G stage 1
// already hides the head granted in G (gp_* masks it in G+1). The runner-up of
// a stage-1 group then reaches the grant register in G+5 instead of G+6.
// Every best-two register (stages 2, 3 and root) holds at most one head of a
// class that has exactly one header credit (st_hdr_one), because a second one
// could not be granted next, and the other place keeps a head of another class
// for the cycles after that credit is taken.
// Every stage applies eligibility from the credit gate's registered status st_*.
// Leaf visible in cycle t (written in t-1) -> grant record valid in t+5.
// data_short[c]: some head of class c was short of data credits by the status
// of cycle t, seen in t+2 after a register at stage 1 and one per stage-2 group.
module wfq_sorter
  import wfq_pkg::*;
#(
  parameter int NUM_FUNCS = 128
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [TAG_W-1:0]              vtime,
  // leaf write port A (intake tag path)
  input  logic                          wa_valid,
  input  logic [FUNC_W-1:0]             wa_func,
  input  logic [TAG_W-1:0]              wa_tag,
  input  logic [1:0]                    wa_class,
  input  logic [DCRED_W-1:0]            wa_dcred,
  // leaf write port B (grant loop)
  input  logic                          wb_valid,
  input  logic [FUNC_W-1:0]             wb_func,
  input  logic [TAG_W-1:0]              wb_tag,
  input  logic [1:0]                    wb_class,
  input  logic [DCRED_W-1:0]            wb_dcred,
  input  logic                          grant_inhibit,
  // credit gate: registered status (all stages) and exact check (root)
  input  logic [2:0]                    st_hdr_ok,
  input  logic [2:0]                    st_dunl,
  input  logic [2:0][DCRED_W-1:0]       st_dsat,
  input  logic [2:0]                    st_hdr_one,
  input  logic [2:0]                    hdr_one_next,
  input  logic [2:0]                    ex_hdr_ok,
  input  logic [2:0]                    ex_dunl,
  input  logic [2:0][DCRED_W-1:0]       ex_dsat,
  // grant record
  output logic                          gr_valid,
  output logic [FUNC_W-1:0]             gr_func,
  output logic [TAG_W-1:0]              gr_tag,
  output logic [1:0]                    gr_class,
  output logic [DCRED_W-1:0]            gr_dcred,
  output logic [NUM_FUNCS-1:0]          expired_out,
  // heads short of data credits, per class (to the credit gate)
  output logic [2:0]                    data_short
);

  localparam int Q = NUM_FUNCS / 4;       // positions per quarter
  localparam int N1 = NUM_FUNCS / 4;      // stage-1 nodes
  localparam int N2 = NUM_FUNCS / 16;     // stage-2 nodes (6..8)

  // A stage-1 group must lie in one quarter and stage 3 has eight stage-2 inputs, so any other
  // count would build a wrong tree without a complaint.
  if (NUM_FUNCS % 16 != 0 || NUM_FUNCS < 96 || NUM_FUNCS > NUM_FUNCS_MAX) begin : g_bad_count
    $error("wfq_sorter: NUM_FUNCS %0d is not 96, 112 or 128", NUM_FUNCS);
  end

  // leaves, by tree position
  logic [NUM_FUNCS-1:0]                lf_valid;
  logic [NUM_FUNCS-1:0]                lf_mask;
  logic [NUM_FUNCS-1:0]                lf_hide;
  logic [NUM_FUNCS-1:0][TAG_W-1:0]     lf_tag;
  logic [NUM_FUNCS-1:0][1:0]           lf_cls;
  logic [NUM_FUNCS-1:0][DCRED_W-1:0]   lf_dcred;
  logic [NUM_FUNCS-1:0]                lf_expired;   // by function

  // previous grant, registered
  logic                gp_valid;
  logic [FUNC_W-1:0]   gp_func;

  // likely grant of this cycle, registered among the leaves
  logic                likely_valid;
  logic [FUNC_W-1:0]   likely_func;

  // function-number decode for the leaves: 3-to-8 and 4-to-16 predecoders,
  // then one AND per leaf and port
  logic [7:0]          wa_hi, wb_hi, gp_hi, likely_hi;
  logic [15:0]         wa_lo, wb_lo, gp_lo, likely_lo;

  // stage outputs
  logic [N1-1:0]                       s1_valid;
  logic [N1-1:0][TAG_W-1:0]            s1_tag;
  logic [N1-1:0][1:0]                  s1_cls;
  logic [N1-1:0][DCRED_W-1:0]          s1_dcred;
  logic [N1-1:0][FUNC_W-1:0]           s1_func;
  logic [N1-1:0][2:0]                  s1_short;
  logic [N2-1:0][2:0]                  s2_short;

  logic [7:0][2:0]                     s2_valid;
  logic [7:0][2:0][TAG_W-1:0]          s2_tag;
  logic [7:0][2:0][1:0]                s2_cls;
  logic [7:0][2:0][DCRED_W-1:0]        s2_dcred;
  logic [7:0][2:0][FUNC_W-1:0]         s2_func;

  // stage-2 pairs seen by stage 3: the first two of each node's three that are
  // neither the current nor the likely next grant
  logic [7:0][1:0]                     s2p_valid;
  logic [7:0][1:0][TAG_W-1:0]          s2p_tag;
  logic [7:0][1:0][1:0]                s2p_cls;
  logic [7:0][1:0][DCRED_W-1:0]        s2p_dcred;
  logic [7:0][1:0][FUNC_W-1:0]         s2p_func;

  // likely next grant (from the root registers)
  logic                pd_valid;
  logic [FUNC_W-1:0]   pd_func;
  logic [1:0]          pd_pick;
  logic [1:0][FUNC_W-1:0] pd_entry;

  logic [1:0][1:0]                     s3_valid;
  logic [1:0][1:0][TAG_W-1:0]          s3_tag;
  logic [1:0][1:0][1:0]                s3_cls;
  logic [1:0][1:0][DCRED_W-1:0]        s3_dcred;
  logic [1:0][1:0][FUNC_W-1:0]         s3_func;

  always_ff @(posedge clk) begin
    if (rst) begin
      gp_valid <= 1'b0;
      likely_valid <= 1'b0;
    end else begin
      gp_valid <= gr_valid;
      likely_valid <= pd_valid;
    end
  end

  always_ff @(posedge clk) begin
    gp_func <= gr_func;
    likely_func <= pd_func;
  end

  // ---------------------------------------------------------------- leaves
  for (genvar i = 0; i < 8; i++) begin : g_dec_hi
    assign wa_hi[i] = wa_valid && (wa_func[6:4] == 3'(i));
    assign wb_hi[i] = wb_valid && (wb_func[6:4] == 3'(i));
    assign gp_hi[i] = gp_valid && (gp_func[6:4] == 3'(i));
    assign likely_hi[i] = likely_valid && (likely_func[6:4] == 3'(i));
  end
  for (genvar i = 0; i < 16; i++) begin : g_dec_lo
    assign wa_lo[i] = (wa_func[3:0] == 4'(i));
    assign wb_lo[i] = (wb_func[3:0] == 4'(i));
    assign gp_lo[i] = (gp_func[3:0] == 4'(i));
    assign likely_lo[i] = (likely_func[3:0] == 4'(i));
  end

  for (genvar f = 0; f < NUM_FUNCS; f++) begin : g_leaf
    localparam int P = (f % 4) * Q + f / 4;
    assign lf_mask[P] = gp_hi[f/16] && gp_lo[f%16];
    assign lf_hide[P] = likely_hi[f/16] && likely_lo[f%16];
    wfq_leaf u_leaf (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .vtime   (vtime),
      .hit_a   (wa_hi[f/16] && wa_lo[f%16]),
      .wa_tag  (wa_tag),
      .wa_class(wa_class),
      .wa_dcred(wa_dcred),
      .hit_b   (wb_hi[f/16] && wb_lo[f%16]),
      .wb_tag  (wb_tag),
      .wb_class(wb_class),
      .wb_dcred(wb_dcred),
      .gp_hit  (lf_mask[P]),
      .valid   (lf_valid[P]),
      .tag     (lf_tag[P]),
      .cls     (lf_cls[P]),
      .dcred   (lf_dcred[P]),
      .expired (lf_expired[f])
    );
  end

  assign expired_out = lf_expired;

  // --------------------------------------------------------------- stage 1
  for (genvar k = 0; k < N1; k++) begin : g_s1
    localparam int F0 = ((4 * k) % Q) * 4 + (4 * k) / Q;
    wfq_stage1_node #(
      .F0(F0)
    ) u_s1 (
      .clk      (clk),
      .rst      (rst),
      .in_valid (lf_valid[4*k+:4]),
      .in_mask  (lf_mask[4*k+:4]),
      .in_hide  (lf_hide[4*k+:4]),
      .in_tag   (lf_tag[4*k+:4]),
      .in_cls   (lf_cls[4*k+:4]),
      .in_dcred (lf_dcred[4*k+:4]),
      .st_hdr_ok(st_hdr_ok),
      .st_dunl  (st_dunl),
      .st_dsat  (st_dsat),
      .o_valid  (s1_valid[k]),
      .o_tag    (s1_tag[k]),
      .o_cls    (s1_cls[k]),
      .o_dcred  (s1_dcred[k]),
      .o_func   (s1_func[k]),
      .o_short  (s1_short[k])
    );
  end

  // --------------------------------------------------------------- stage 2
  for (genvar j = 0; j < 8; j++) begin : g_s2
    if (j < N2) begin : g_node
      wfq_best2_node #(
        .N     (4),
        .PAIRED(1'b0),
        .KEEP  (3)
      ) u_s2 (
        .clk      (clk),
        .rst      (rst),
        .in_valid (s1_valid[4*j+:4]),
        .in_tag   (s1_tag[4*j+:4]),
        .in_cls   (s1_cls[4*j+:4]),
        .in_dcred (s1_dcred[4*j+:4]),
        .in_func  (s1_func[4*j+:4]),
        .ma_valid (gr_valid),
        .ma_func  (gr_func),
        .mb_valid (gp_valid),
        .mb_func  (gp_func),
        .mc_valid (pd_pick),
        .mc_func  (pd_entry),
        .st_hdr_ok(st_hdr_ok),
        .st_dunl  (st_dunl),
        .st_dsat  (st_dsat),
        .st_one   (st_hdr_one),
        .o_valid  (s2_valid[j]),
        .o_tag    (s2_tag[j]),
        .o_cls    (s2_cls[j]),
        .o_dcred  (s2_dcred[j]),
        .o_func   (s2_func[j]),
        .n_valid  (),
        .n_cls    (),
        .n_func   ()
      );
    end else begin : g_pad
      assign s2_valid[j] = '0;
      assign s2_tag[j] = '0;
      assign s2_cls[j] = '0;
      assign s2_dcred[j] = '0;
      assign s2_func[j] = '0;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_s2_pair
    logic [2:0] live;
    for (genvar k = 0; k < 3; k++) begin : g_live
      // each root entry is compared at once, ahead of the choice of the likely grant
      assign live[k] = s2_valid[j][k] && !(gr_valid && (s2_func[j][k] == gr_func))
                       && !(pd_pick[0] && (s2_func[j][k] == pd_entry[0]))
                       && !(pd_pick[1] && (s2_func[j][k] == pd_entry[1]));
    end
    assign s2p_valid[j][0] = |live;
    assign s2p_valid[j][1] = (live[0] && live[1]) || ((live[0] || live[1]) && live[2]);
    always_comb begin
      if (live[0]) begin
        s2p_tag[j][0] = s2_tag[j][0];
        s2p_cls[j][0] = s2_cls[j][0];
        s2p_dcred[j][0] = s2_dcred[j][0];
        s2p_func[j][0] = s2_func[j][0];
      end else if (live[1]) begin
        s2p_tag[j][0] = s2_tag[j][1];
        s2p_cls[j][0] = s2_cls[j][1];
        s2p_dcred[j][0] = s2_dcred[j][1];
        s2p_func[j][0] = s2_func[j][1];
      end else begin
        s2p_tag[j][0] = s2_tag[j][2];
        s2p_cls[j][0] = s2_cls[j][2];
        s2p_dcred[j][0] = s2_dcred[j][2];
        s2p_func[j][0] = s2_func[j][2];
      end
      if (live[0] && live[1]) begin
        s2p_tag[j][1] = s2_tag[j][1];
        s2p_cls[j][1] = s2_cls[j][1];
        s2p_dcred[j][1] = s2_dcred[j][1];
        s2p_func[j][1] = s2_func[j][1];
      end else begin
        s2p_tag[j][1] = s2_tag[j][2];
        s2p_cls[j][1] = s2_cls[j][2];
        s2p_dcred[j][1] = s2_dcred[j][2];
        s2p_func[j][1] = s2_func[j][2];
      end
    end
  end

  // short of data credits, second register
  for (genvar j = 0; j < N2; j++) begin : g_short
    always_ff @(posedge clk) begin
      if (rst) begin
        s2_short[j] <= '0;
      end else begin
        s2_short[j] <= s1_short[4*j] | s1_short[4*j+1] | s1_short[4*j+2] | s1_short[4*j+3];
      end
    end
  end

  always_comb begin
    data_short = '0;
    for (int j = 0; j < N2; j++) begin
      data_short = data_short | s2_short[j];
    end
  end

  // --------------------------------------------------------------- stage 3
  for (genvar m = 0; m < 2; m++) begin : g_s3
    wfq_best2_node #(
      .N     (8),
      .PAIRED(1'b1)
    ) u_s3 (
      .clk      (clk),
      .rst      (rst),
      .in_valid (s2p_valid[4*m+:4]),
      .in_tag   (s2p_tag[4*m+:4]),
      .in_cls   (s2p_cls[4*m+:4]),
      .in_dcred (s2p_dcred[4*m+:4]),
      .in_func  (s2p_func[4*m+:4]),
      .ma_valid (1'b0),
      .ma_func  (gr_func),
      .mb_valid (1'b0),
      .mb_func  (pd_func),
      .mc_valid (2'b00),
      .mc_func  (pd_entry),
      .st_hdr_ok(st_hdr_ok),
      .st_dunl  (st_dunl),
      .st_dsat  (st_dsat),
      .st_one   (st_hdr_one),
      .o_valid  (s3_valid[m]),
      .o_tag    (s3_tag[m]),
      .o_cls    (s3_cls[m]),
      .o_dcred  (s3_dcred[m]),
      .o_func   (s3_func[m]),
      .n_valid  (),
      .n_cls    (),
      .n_func   ()
    );
  end

  // ------------------------------------------------------------------ root
  wfq_root u_root (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (s3_valid),
    .in_tag       (s3_tag),
    .in_cls       (s3_cls),
    .in_dcred     (s3_dcred),
    .in_func      (s3_func),
    .st_hdr_ok    (st_hdr_ok),
    .st_dunl      (st_dunl),
    .st_dsat      (st_dsat),
    .st_hdr_one   (st_hdr_one),
    .hdr_one_next (hdr_one_next),
    .ex_hdr_ok    (ex_hdr_ok),
    .ex_dunl      (ex_dunl),
    .ex_dsat      (ex_dsat),
    .grant_inhibit(grant_inhibit),
    .pd_valid     (pd_valid),
    .pd_func      (pd_func),
    .pd_pick      (pd_pick),
    .pd_entry     (pd_entry),
    .gr_valid     (gr_valid),
    .gr_func      (gr_func),
    .gr_tag       (gr_tag),
    .gr_class     (gr_class),
    .gr_dcred     (gr_dcred)
  );

endmodule
