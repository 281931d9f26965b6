// Best-two node of the sorter tree, registered.
//
// N candidate slots in tree-position order. PAIRED = 0: N single candidates
// (stage 2: the four stage-1 outputs). PAIRED = 1: N/2 best-two pairs, slot 2k
// the first and slot 2k+1 the second of pair k, first already ahead of second
// (stage 3: four stage-2 pairs, N = 8; root: two stage-3 pairs, N = 4).
//
// A candidate takes part when valid, not masked (function equal to one of the
// masks, each with its own valid) and eligible by the registered credit status.
// Order: tag_before, ties to the lower slot (lower slots hold lower positions).
// Every needed pair is compared in parallel (within a pair the order is known);
// a candidate is first when no other taking part is ahead of it and second when
// exactly one is. A dropped first therefore lets its runner-up move up.
// A class with exactly one header credit (st_one) gets at most one of the two
// places: its heads behind its best one do not take part for the second place,
// and two heads of that class ahead of a candidate count as one. The ranks stay
// one level deep because the class test of a pair does not depend on the tags.
// Outputs: index 0 the first, index 1 the second (ahead of nothing but first).
// KEEP = 3 (stage 2) also keeps the third, so that the next stage still has two
// of this node's heads when the current or the likely next grant takes one.
module wfq_best2_node
  import wfq_pkg::*;
#(
  parameter int N = 4,
  parameter bit PAIRED = 1'b0,
  parameter int KEEP = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [N-1:0]                  in_valid,
  input  logic [N-1:0][TAG_W-1:0]       in_tag,
  input  logic [N-1:0][1:0]             in_cls,
  input  logic [N-1:0][DCRED_W-1:0]     in_dcred,
  input  logic [N-1:0][FUNC_W-1:0]      in_func,
  // masks by function number
  input  logic                          ma_valid,
  input  logic [FUNC_W-1:0]             ma_func,
  input  logic                          mb_valid,
  input  logic [FUNC_W-1:0]             mb_func,
  // two more, each with its own valid (stage 2: the root entries, the likely next grant)
  input  logic [1:0]                    mc_valid,
  input  logic [1:0][FUNC_W-1:0]        mc_func,
  // registered credit status, per class 0..2
  input  logic [2:0]                    st_hdr_ok,
  input  logic [2:0]                    st_dunl,
  input  logic [2:0][DCRED_W-1:0]       st_dsat,
  // classes with exactly one header credit
  input  logic [2:0]                    st_one,
  // best two (or three), registered
  output logic [KEEP-1:0]               o_valid,
  output logic [KEEP-1:0][TAG_W-1:0]    o_tag,
  output logic [KEEP-1:0][1:0]          o_cls,
  output logic [KEEP-1:0][DCRED_W-1:0]  o_dcred,
  output logic [KEEP-1:0][FUNC_W-1:0]   o_func,
  // the function numbers being registered
  output logic [KEEP-1:0]               n_valid,
  output logic [KEEP-1:0][1:0]          n_cls,
  output logic [KEEP-1:0][FUNC_W-1:0]   n_func
);

  // class 3 is always eligible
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

  logic [N-1:0]        v;
  logic [N-1:0][N-1:0] beats;   // beats[j][i]: slot j is ahead of slot i
  logic [N-1:0][N-1:0] kin;     // kin[j][i]: slots j and i hold one class with one credit
  logic [3:0]          one4;
  logic [N-1:0]        first;
  logic [N-1:0]        second;
  logic [N-1:0]        third;
  logic [KEEP-1:0][N-1:0]     place;
  logic [KEEP-1:0][TAG_W-1:0]   m_tag;
  logic [KEEP-1:0][1:0]         m_cls;
  logic [KEEP-1:0][DCRED_W-1:0] m_dcred;
  logic [KEEP-1:0][FUNC_W-1:0]  m_func;

  for (genvar i = 0; i < N; i++) begin : g_v
    logic masked;
    assign masked = (ma_valid && (in_func[i] == ma_func)) || (mb_valid && (in_func[i] == mb_func))
                    || (mc_valid[0] && (in_func[i] == mc_func[0]))
                    || (mc_valid[1] && (in_func[i] == mc_func[1]));
    assign v[i] = in_valid[i] && !masked && elig(in_cls[i], in_dcred[i], st_hdr_ok, st_dunl, st_dsat);
  end

  // class 3 is never short of header credit
  assign one4 = {1'b0, st_one};

  for (genvar i = 0; i < N; i++) begin : g_kin_row
    for (genvar j = 0; j < N; j++) begin : g_kin_col
      assign kin[j][i] = (in_cls[j] == in_cls[i]) && one4[in_cls[i]];
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_row
    for (genvar j = 0; j < N; j++) begin : g_col
      if (j > i && PAIRED && (i / 2 == j / 2)) begin : g_pair
        // second of a pair is never ahead of its first
        assign beats[j][i] = 1'b0;
      end else if (j > i) begin : g_cmp
        // the later slot is ahead only if its tag is strictly earlier
        assign beats[j][i] = tag_before(in_tag[j], in_tag[i]);
      end else if (j < i) begin : g_mir
        assign beats[j][i] = !beats[i][j];
      end else begin : g_self
        assign beats[j][i] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_rank
    logic [N-1:0] lost;       // lost[j]: slot j takes part and is ahead of slot i
    logic [N-1:0] kin_lost;   // and holds the same one-credit class as slot i
    logic         two;        // two or more are ahead, not counting kin twice
    logic         three;      // three or more
    for (genvar j = 0; j < N; j++) begin : g_l
      assign lost[j] = v[j] && beats[j][i];
      assign kin_lost[j] = lost[j] && kin[j][i];
    end
    always_comb begin
      two = 1'b0;
      three = 1'b0;
      for (int a = 0; a < N; a++) begin
        for (int b = a + 1; b < N; b++) begin
          two = two | (lost[a] & lost[b] & !kin[a][b]);
          for (int c = b + 1; c < N; c++) begin
            three = three | (lost[a] & lost[b] & lost[c] & !kin[a][b] & !kin[a][c] & !kin[b][c]);
          end
        end
      end
    end
    assign first[i] = v[i] && !(|lost);
    assign second[i] = v[i] && (|lost) && !two && !(|kin_lost);
    assign third[i] = v[i] && two && !three && !(|kin_lost);
  end

  assign place[0] = first;
  assign place[1] = second;
  if (KEEP > 2) begin : g_third
    assign place[2] = third;
  end

  always_comb begin
    m_tag = '0;
    m_cls = '0;
    m_dcred = '0;
    m_func = '0;
    for (int k = 0; k < KEEP; k++) begin
      for (int i = 0; i < N; i++) begin
        m_tag[k] = m_tag[k] | ({TAG_W{place[k][i]}} & in_tag[i]);
        m_cls[k] = m_cls[k] | ({2{place[k][i]}} & in_cls[i]);
        m_dcred[k] = m_dcred[k] | ({DCRED_W{place[k][i]}} & in_dcred[i]);
        m_func[k] = m_func[k] | ({FUNC_W{place[k][i]}} & in_func[i]);
      end
    end
  end

  for (genvar k = 0; k < KEEP; k++) begin : g_next
    assign n_valid[k] = |place[k];
  end
  assign n_cls = m_cls;
  assign n_func = m_func;

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= '0;
    end else begin
      for (int k = 0; k < KEEP; k++) begin
        o_valid[k] <= |place[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    o_tag <= m_tag;
    o_cls <= m_cls;
    o_dcred <= m_dcred;
    o_func <= m_func;
  end

endmodule
