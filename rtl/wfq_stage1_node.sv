// Stage 1 of the sorter tree: four leaves -> the best one, registered.
//
// Inputs are in tree-position order; input i holds function F0 + 4*i (the
// interleaved placement puts functions f, f+4, f+8, f+12 side by side).
// An input takes part when it is valid, not masked by the one-cycle-late grant
// mask (in_mask, from the leaf), not hidden as the likely grant of this cycle
// (in_hide) and eligible by the registered credit status.
// Order: tag_before, ties to the lower input. All six pairs are compared in
// parallel; the winner is the input that no other valid input beats.
// Only the winner's index is registered: F0 is a multiple of 16 plus the
// quarter (0..3), so o_func = F0 + 4 * index is wiring.
// o_short[c] flags a valid, unmasked head of class c that needs more data credits
// than the status shows. It feeds the large-head hold in the credit gate, so it
// must not depend on the header status, which carries the hold, nor on in_hide,
// which is only a guess.
module wfq_stage1_node
  import wfq_pkg::*;
#(
  parameter int F0 = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [3:0]                    in_valid,
  input  logic [3:0]                    in_mask,
  input  logic [3:0]                    in_hide,
  input  logic [3:0][TAG_W-1:0]         in_tag,
  input  logic [3:0][1:0]               in_cls,
  input  logic [3:0][DCRED_W-1:0]       in_dcred,
  // registered credit status, per class 0..2
  input  logic [2:0]                    st_hdr_ok,
  input  logic [2:0]                    st_dunl,
  input  logic [2:0][DCRED_W-1:0]       st_dsat,
  // best candidate, registered
  output logic                          o_valid,
  output logic [TAG_W-1:0]              o_tag,
  output logic [1:0]                    o_cls,
  output logic [DCRED_W-1:0]            o_dcred,
  output logic [FUNC_W-1:0]             o_func,
  // heads short of data credits, per class, registered
  output logic [2:0]                    o_short
);

  logic [3:0]      hok4;
  logic [3:0]      dunl4;
  logic [3:0][DCRED_W-1:0] dsat4;
  logic [3:0]      fits;
  logic [3:0]      live;
  logic [3:0]      v;
  logic [3:0][3:0] beats;   // beats[j][i]: input j is ahead of input i
  logic [3:0]      win;
  logic [TAG_W-1:0]   m_tag;
  logic [1:0]         m_cls;
  logic [DCRED_W-1:0] m_dcred;
  logic [1:0]         m_idx;
  logic [1:0]         o_idx;

  // class 3 is always eligible
  assign hok4 = {1'b1, st_hdr_ok};
  assign dunl4 = {1'b1, st_dunl};
  assign dsat4 = {{DCRED_W{1'b1}}, st_dsat};

  for (genvar i = 0; i < 4; i++) begin : g_v
    assign fits[i] = in_dcred[i] <= dsat4[in_cls[i]];
    assign live[i] = in_valid[i] && !in_mask[i];
    assign v[i] = live[i] && !in_hide[i] && hok4[in_cls[i]] && (dunl4[in_cls[i]] || fits[i]);
  end

  // short of data credits
  for (genvar c = 0; c < 3; c++) begin : g_short
    logic [3:0] hit;
    for (genvar i = 0; i < 4; i++) begin : g_in
      assign hit[i] = live[i] && (in_cls[i] == 2'(c)) && !fits[i];
    end
    always_ff @(posedge clk) begin
      if (rst) begin
        o_short[c] <= 1'b0;
      end else begin
        o_short[c] <= |hit;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_col
      if (j > i) begin : g_cmp
        // the later input is ahead only if its tag is strictly earlier
        assign beats[j][i] = tag_before(in_tag[j], in_tag[i]);
      end else if (j < i) begin : g_mir
        assign beats[j][i] = !beats[i][j];
      end else begin : g_self
        assign beats[j][i] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_win
    logic [3:0] lost;
    for (genvar j = 0; j < 4; j++) begin : g_l
      assign lost[j] = v[j] && beats[j][i];
    end
    assign win[i] = v[i] && !(|lost);
  end

  always_comb begin
    m_tag = '0;
    m_cls = '0;
    m_dcred = '0;
    m_idx = '0;
    for (int i = 0; i < 4; i++) begin
      m_tag = m_tag | ({TAG_W{win[i]}} & in_tag[i]);
      m_cls = m_cls | ({2{win[i]}} & in_cls[i]);
      m_dcred = m_dcred | ({DCRED_W{win[i]}} & in_dcred[i]);
      m_idx = m_idx | ({2{win[i]}} & 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= |win;
    end
  end

  always_ff @(posedge clk) begin
    o_tag <= m_tag;
    o_cls <= m_cls;
    o_dcred <= m_dcred;
    o_idx <= m_idx;
  end

  assign o_func = FUNC_W'(F0) + FUNC_W'({o_idx, 2'b00});

endmodule
