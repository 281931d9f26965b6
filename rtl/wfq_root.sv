// Sorter root: the two stage-3 pairs -> best two (registered, masking the current
// grant and the likely next grant pd_*, eligibility by the registered credit
// status, at most one head of a class with one header credit), then the grant
// select:
// the first of the two that is not the current grant and passes the exact credit
// check (ex_*: counts after the current grant's consumption; class 3 always
// passes) is registered as the grant record, unless grant_inhibit.
module wfq_root
  import wfq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  // slot 0/1: first/second of stage-3 node 0, slot 2/3: of stage-3 node 1
  input  logic [3:0]                    in_valid,
  input  logic [3:0][TAG_W-1:0]         in_tag,
  input  logic [3:0][1:0]               in_cls,
  input  logic [3:0][DCRED_W-1:0]       in_dcred,
  input  logic [3:0][FUNC_W-1:0]        in_func,
  // registered credit status (tree eligibility)
  input  logic [2:0]                    st_hdr_ok,
  input  logic [2:0]                    st_dunl,
  input  logic [2:0][DCRED_W-1:0]       st_dsat,
  input  logic [2:0]                    st_hdr_one,
  input  logic [2:0]                    hdr_one_next,
  // exact credit state after the current grant (combinational, credit gate)
  input  logic [2:0]                    ex_hdr_ok,
  input  logic [2:0]                    ex_dunl,
  input  logic [2:0][DCRED_W-1:0]       ex_dsat,
  input  logic                          grant_inhibit,
  // the likely next grant: the first root candidate that is not the current
  // grant and whose header credit the current grant does not take (exact
  // counts not looked at), masked by stage 3 and the root as well
  output logic                          pd_valid,
  output logic [FUNC_W-1:0]             pd_func,
  // the same as a choice of root register entry, for stage 3's masks
  output logic [1:0]                    pd_pick,
  output logic [1:0][FUNC_W-1:0]        pd_entry,
  // grant record
  output logic                          gr_valid,
  output logic [FUNC_W-1:0]             gr_func,
  output logic [TAG_W-1:0]              gr_tag,
  output logic [1:0]                    gr_class,
  output logic [DCRED_W-1:0]            gr_dcred
);

  // class 3 always passes
  function automatic logic elig(input logic [1:0] c, input logic [DCRED_W-1:0] d,
                                input logic [2:0] hok, input logic [2:0] dunl,
                                input logic [2:0][DCRED_W-1:0] dsat);
    logic [3:0] hok4;
    logic [3:0] dunl4;
    logic [3:0][DCRED_W-1:0] dsat4;
    hok4 = {1'b1, hok};
    dunl4 = {1'b1, dunl};
    dsat4 = {{DCRED_W{1'b1}}, dsat};
    return hok4[c] && (dunl4[c] || (d <= dsat4[c]));
  endfunction

  logic [1:0]              rt_valid;
  logic [1:0][TAG_W-1:0]   rt_tag;
  logic [1:0][1:0]         rt_cls;
  logic [1:0][DCRED_W-1:0] rt_dcred;
  logic [1:0][FUNC_W-1:0]  rt_func;
  logic [1:0]              ok;

  wfq_best2_node #(
    .N     (4),
    .PAIRED(1'b1)
  ) u_best (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_tag   (in_tag),
    .in_cls   (in_cls),
    .in_dcred (in_dcred),
    .in_func  (in_func),
    .ma_valid (gr_valid),
    .ma_func  (gr_func),
    .mb_valid (pd_valid),
    .mb_func  (pd_func),
    .mc_valid (2'b00),
    .mc_func  (rt_func),
    .st_hdr_ok(st_hdr_ok),
    .st_dunl  (st_dunl),
    .st_dsat  (st_dsat),
    .st_one   (st_hdr_one),
    .o_valid  (rt_valid),
    .o_tag    (rt_tag),
    .o_cls    (rt_cls),
    .o_dcred  (rt_dcred),
    .o_func   (rt_func),
    .n_valid  (nx_valid),
    .n_cls    (nx_cls),
    .n_func   (nx_func)
  );

  logic [1:0] live;
  logic [1:0] likely;
  logic [1:0] nx_valid;
  logic [1:0][FUNC_W-1:0] nx_func;
  logic       grant_next;
  logic [FUNC_W-1:0] grant_func;
  logic [1:0] was_granted;
  logic [3:0] one4;
  logic [1:0][1:0] nx_cls;
  logic [1:0] grant_cls;
  logic [1:0] pass_over;

  // class 3 never runs out of header credit
  assign one4 = {1'b0, hdr_one_next};

  // The likely next grant passes over an entry whose class loses its last
  // header credit to the current grant. Otherwise the entry granted instead
  // would stay unmasked and come back as a duplicate in the root register.
  for (genvar k = 0; k < 2; k++) begin : g_ok
    assign live[k] = rt_valid[k] && !was_granted[k];
    assign likely[k] = live[k] && !pass_over[k];
    assign ok[k] = live[k] && elig(rt_cls[k], rt_dcred[k], ex_hdr_ok, ex_dunl, ex_dsat);
  end

  assign pd_valid = |likely;
  assign pd_func = likely[0] ? rt_func[0] : rt_func[1];
  assign pd_pick = {!likely[0] && likely[1], likely[0]};
  assign pd_entry = rt_func;

  // Whether each entry that the root register takes is the grant that the grant
  // register takes, or would be passed over for its class, is decided a cycle
  // early, so that the likely grant is known soon enough for stage 3's masks
  assign grant_next = !grant_inhibit && (|ok);
  assign grant_func = ok[0] ? rt_func[0] : rt_func[1];
  assign grant_cls = ok[0] ? rt_cls[0] : rt_cls[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      gr_valid <= 1'b0;
      was_granted <= 2'b00;
      pass_over <= 2'b00;
    end else begin
      gr_valid <= grant_next;
      for (int k = 0; k < 2; k++) begin
        was_granted[k] <= grant_next && nx_valid[k] && (nx_func[k] == grant_func);
        pass_over[k] <= grant_next && (nx_cls[k] == grant_cls) && one4[nx_cls[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    gr_func <= grant_func;
    gr_tag <= ok[0] ? rt_tag[0] : rt_tag[1];
    gr_class <= grant_cls;
    gr_dcred <= ok[0] ? rt_dcred[0] : rt_dcred[1];
  end

endmodule
