// The grant loop rebuilds the granted head's start tag, moves virtual time up to it, and tags the
// function's next head. The granted head's reciprocal comes from copy G, or from copy I when copy G
// cannot be corrected, so the start tag is exact. The next head takes its class and credits from
// its stored header and a pending weight if there is one, and its finish tag reaches leaf port B
// seven cycles after the grant. When the grant empties the function, applies a pending weight or
// found copy G bad, we send {granted finish tag, next reciprocal} to both copies.
module wfq_grant_loop
  import wfq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // grant register, cycle G
  input  logic                          gr_valid,
  input  logic [FUNC_W-1:0]             gr_func,
  input  logic [TAG_W-1:0]              gr_tag,
  input  logic [1:0]                    gr_class,
  input  logic [DCRED_W-1:0]            gr_dcred,

  // copy G read at G
  output logic                          read_en,
  output logic [FUNC_W-1:0]             read_func,
  input  logic [RECIP_W-1:0]            copy_g_recip,
  input  logic                          copy_g_corr,
  input  logic                          copy_g_uncorr,

  // copy I read at G+3, when copy G was bad
  output logic                          repair_read_en,
  output logic [FUNC_W-1:0]             repair_read_func,
  input  logic [RECIP_W-1:0]            copy_i_recip,
  input  logic                          copy_i_uncorr,
  output logic                          start_block,

  // queue control and header store
  output logic                          deq_valid,
  output logic [FUNC_W-1:0]             deq_func,
  input  logic                          deq_empty,
  input  logic                          deq_next,
  input  logic [63:0]                   nx_code,

  // pending weight at G+4
  output logic                          pend_query_valid,
  output logic [FUNC_W-1:0]             pend_query_func,
  input  logic                          pend_hit,
  input  logic [RECIP_W-1:0]            pend_recip,

  // state write at G+5
  output logic                          grant_write_valid,
  output logic [FUNC_W-1:0]             grant_write_func,
  output logic [TAG_W-1:0]              grant_write_tag,
  output logic [RECIP_W-1:0]            grant_write_recip,

  // sorter leaf port B, G+7
  output logic                          wb_valid,
  output logic [FUNC_W-1:0]             wb_func,
  output logic [TAG_W-1:0]              wb_tag,
  output logic [1:0]                    wb_class,
  output logic [DCRED_W-1:0]            wb_dcred,

  // grants of the last five cycles
  output logic [4:0]                    stall_func_valid,
  output logic [4:0][FUNC_W-1:0]        stall_func,

  output logic [TAG_W-1:0]              vtime,

  // grant record for egress, G+4
  output logic                          eg_in_valid,
  output logic [FUNC_W-1:0]             eg_in_func,
  output logic [1:0]                    eg_in_class,
  output logic [DCRED_W-1:0]            eg_in_dcred,

  // reports
  output logic                          st_corr,
  output logic                          st_lost,
  output logic [FUNC_W-1:0]             st_lost_func
);

  // 257 * 65280 is below 2^24
  localparam int STEP_W = 24;

  logic                  g1_valid;
  logic [FUNC_W-1:0]     g1_func;
  logic [TAG_W-1:0]      g1_tag;
  logic [1:0]            g1_cls;
  logic [DCRED_W-1:0]    g1_dcred;

  logic                  g2_valid;
  logic [FUNC_W-1:0]     g2_func;
  logic [TAG_W-1:0]      g2_tag;
  logic [1:0]            g2_cls;
  logic [DCRED_W-1:0]    g2_dcred;
  logic [RECIP_W-1:0]    g2_recip;
  logic                  g2_corr;
  logic                  g2_repair;

  logic                  g3_valid;
  logic [FUNC_W-1:0]     g3_func;
  logic [TAG_W-1:0]      g3_tag;
  logic [1:0]            g3_cls;
  logic [DCRED_W-1:0]    g3_dcred;
  logic [RECIP_W-1:0]    g3_recip;
  logic                  g3_corr;
  logic                  g3_repair;
  logic                  g3_empty;
  logic                  g3_next;

  logic                  g4_valid;
  logic [FUNC_W-1:0]     g4_func;
  logic [TAG_W-1:0]      g4_tag;
  logic [1:0]            g4_cls;
  logic [DCRED_W-1:0]    g4_dcred;
  logic [RECIP_W-1:0]    g4_recip;
  logic                  g4_corr;
  logic                  g4_repair;
  logic                  g4_empty;
  logic                  g4_next;

  logic [56:0]           next_data;
  logic                  next_uncorr;
  logic                  next_has_data;
  logic [10:0]           next_length;
  logic [1:0]            next_cls;
  logic [DCRED_W-1:0]    next_dcred;
  logic [COST_W-1:0]     next_cost;

  logic                  g5_valid;
  logic [FUNC_W-1:0]     g5_func;
  logic [TAG_W-1:0]      g5_tag;
  logic [COST_W-1:0]     g5_cost;
  logic [RECIP_W-1:0]    g5_recip;
  logic                  g5_corr;
  logic                  g5_repair;
  logic                  g5_empty;
  logic                  g5_next;
  logic [RECIP_W-1:0]    g5_copy_i_recip;
  logic                  g5_copy_i_uncorr;
  logic                  g5_pend_hit;
  logic [RECIP_W-1:0]    g5_pend_recip;
  logic [1:0]            g5_next_cls;
  logic [DCRED_W-1:0]    g5_next_dcred;
  logic [COST_W-1:0]     g5_next_cost;
  logic [RECIP_W-1:0]    recip_granted;
  logic [RECIP_W-1:0]    recip_next;

  logic                  g6_valid;
  logic                  g6_next;
  logic [FUNC_W-1:0]     g6_func;
  logic [TAG_W-1:0]      g6_tag;
  logic [1:0]            g6_next_cls;
  logic [DCRED_W-1:0]    g6_next_dcred;
  logic [STEP_W-1:0]     g6_step_granted;
  logic [STEP_W-1:0]     g6_step_next;
  logic [TAG_W-1:0]      start_granted;

  // copy G read at G
  assign read_en = gr_valid;
  assign read_func = gr_func;

  // dequeue and copy G decode at G+1
  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid <= 1'b0;
    end else begin
      g1_valid <= gr_valid;
    end
  end

  always_ff @(posedge clk) begin
    g1_func <= gr_func;
    g1_tag <= gr_tag;
    g1_cls <= gr_class;
    g1_dcred <= gr_dcred;
  end

  assign deq_valid = g1_valid;
  assign deq_func = g1_func;

  always_ff @(posedge clk) begin
    if (rst) begin
      g2_valid <= 1'b0;
    end else begin
      g2_valid <= g1_valid;
    end
  end

  always_ff @(posedge clk) begin
    g2_func <= g1_func;
    g2_tag <= g1_tag;
    g2_cls <= g1_cls;
    g2_dcred <= g1_dcred;
    g2_recip <= copy_g_recip;
    g2_corr <= copy_g_corr;
    g2_repair <= copy_g_uncorr;
  end

  // A bad copy-G word keeps the intake path off copy I at G+3.
  assign start_block = g2_valid && g2_repair;

  always_ff @(posedge clk) begin
    if (rst) begin
      g3_valid <= 1'b0;
    end else begin
      g3_valid <= g2_valid;
    end
  end

  always_ff @(posedge clk) begin
    g3_func <= g2_func;
    g3_tag <= g2_tag;
    g3_cls <= g2_cls;
    g3_dcred <= g2_dcred;
    g3_recip <= g2_recip;
    g3_corr <= g2_corr;
    g3_repair <= g2_repair;
    g3_empty <= deq_empty;
    g3_next <= deq_next;
  end

  // copy I repair read at G+3
  assign repair_read_en = g3_valid && g3_repair;
  assign repair_read_func = g3_func;

  always_ff @(posedge clk) begin
    if (rst) begin
      g4_valid <= 1'b0;
    end else begin
      g4_valid <= g3_valid;
    end
  end

  always_ff @(posedge clk) begin
    g4_func <= g3_func;
    g4_tag <= g3_tag;
    g4_cls <= g3_cls;
    g4_dcred <= g3_dcred;
    g4_recip <= g3_recip;
    g4_corr <= g3_corr;
    g4_repair <= g3_repair;
    g4_empty <= g3_empty;
    g4_next <= g3_next;
  end

  // G+4 lookups and next header
  assign eg_in_valid = g4_valid;
  assign eg_in_func = g4_func;
  assign eg_in_class = g4_cls;
  assign eg_in_dcred = g4_dcred;

  assign pend_query_valid = g4_valid;
  assign pend_query_func = g4_func;

  wfq_ecc_dec u_decode_next (
    .code       (nx_code),
    .data       (next_data),
    .err_corr   (),
    .err_uncorr (next_uncorr)
  );

  // next header's credits
  assign next_has_data = next_data[53];
  assign next_length = {next_data[32:23] == 10'd0, next_data[32:23]};

  // The cost, one more than the credits, is formed here so that the multiply has its stage alone.
  always_comb begin
    if (next_uncorr) begin
      next_cls = CLS_CFG;
      next_dcred = '0;
      next_cost = COST_W'(1);
    end else begin
      next_cls = next_data[56:55];
      next_dcred = next_has_data ? DCRED_W'((next_length + 11'd3) >> 2) : '0;
      next_cost = next_has_data ? COST_W'((next_length + 11'd7) >> 2) : COST_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g5_valid <= 1'b0;
    end else begin
      g5_valid <= g4_valid;
    end
  end

  always_ff @(posedge clk) begin
    g5_func <= g4_func;
    g5_tag <= g4_tag;
    g5_cost <= g4_dcred + COST_W'(1);
    g5_recip <= g4_recip;
    g5_corr <= g4_corr;
    g5_repair <= g4_repair;
    g5_empty <= g4_empty;
    g5_next <= g4_next;
    g5_copy_i_recip <= copy_i_uncorr ? RECIP_ONE : copy_i_recip;
    g5_copy_i_uncorr <= copy_i_uncorr;
    g5_pend_hit <= pend_hit;
    g5_pend_recip <= pend_recip;
    g5_next_cls <= next_cls;
    g5_next_dcred <= next_dcred;
    g5_next_cost <= next_cost;
  end

  // G+5 reciprocals, state write and products. With both copies bad, the reciprocal of weight 1
  // took copy I's place at G+4.
  assign recip_granted = g5_repair ? g5_copy_i_recip : g5_recip;
  assign recip_next = g5_pend_hit ? g5_pend_recip : recip_granted;

  assign grant_write_valid = g5_valid && (g5_empty || g5_pend_hit || g5_repair);
  assign grant_write_func = g5_func;
  assign grant_write_tag = g5_tag;
  assign grant_write_recip = recip_next;

  assign st_corr = g5_valid && (g5_repair ? !g5_copy_i_uncorr : g5_corr);
  assign st_lost = g5_valid && g5_repair && g5_copy_i_uncorr;
  assign st_lost_func = g5_func;

  always_ff @(posedge clk) begin
    if (rst) begin
      g6_valid <= 1'b0;
      g6_next <= 1'b0;
    end else begin
      g6_valid <= g5_valid;
      g6_next <= g5_valid && g5_next;
    end
  end

  always_ff @(posedge clk) begin
    g6_func <= g5_func;
    g6_tag <= g5_tag;
    g6_next_cls <= g5_next_cls;
    g6_next_dcred <= g5_next_dcred;
    g6_step_granted <= STEP_W'(g5_cost * recip_granted);
    g6_step_next <= STEP_W'(g5_next_cost * recip_next);
  end

  // G+6 virtual time and next finish tag. Virtual time from before this grant's update is exact
  // here, because the granted start tag is never later than the granted finish tag.
  assign start_granted = g6_tag - TAG_W'(g6_step_granted);

  always_ff @(posedge clk) begin
    if (rst) begin
      vtime <= '0;
    end else if (g6_valid) begin
      vtime <= tag_max(vtime, start_granted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= g6_next;
    end
  end

  always_ff @(posedge clk) begin
    wb_func <= g6_func;
    wb_tag <= tag_max(vtime, g6_tag) + TAG_W'(g6_step_next);
    wb_class <= g6_next_cls;
    wb_dcred <= g6_next_dcred;
  end

  // grants of cycles G-1 to G-5
  assign stall_func_valid = {g5_valid, g4_valid, g3_valid, g2_valid, g1_valid};
  assign stall_func = {g5_func, g4_func, g3_func, g2_func, g1_func};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(g3_valid && g3_empty == g3_next));
    end
  end

endmodule
