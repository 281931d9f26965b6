// Credit gate: per credit type (0 PH, 1 PD, 2 NPH, 3 NPD, 4 CPLH, 5 CPLD) a
// configured flag, the limit last written (0 = unlimited) and the available
// count, kept from reset as
//     avail = sum of limit deltas + returned + refunded - consumed,
// where a limit write adds (new - old), old being 0 before the first write.
// Header counts are 9-bit and data counts 13-bit two's complement: the partner
// never returns more than was consumed, so avail <= limit (255 / 4095), and a
// lowered limit can leave it negative (down to -255 / -4095) until returns come.
// Under an unlimited limit the count keeps running (and may wrap); it is not
// looked at. Class c uses header type 2c and data type 2c+1; class 3 consumes
// and refunds nothing.
//
// Consumption: the grant record (gr_*), 1 header credit and gr_dcred data
// credits, applied at the end of the cycle in which gr_valid is 1.
// Exact check (ex_*, combinational, for the root's grant select): the counts
// after the current grant record's consumption (returns of this cycle are not
// counted yet).
// Limit writes: a write is applied at the end of the cycle in which it reaches
// lim_*, so the check counts it from the next cycle, but one that lowers what
// the type admits is applied to the limit and the count a cycle earlier, at the
// end of the cycle in which configuration takes it (lim_*_next). A lowering
// gives a limit other than 0 that is below the old one or replaces an unlimited
// one, the old one being the write still in lim_* if it is to the same type.
// In the cycle of a write the check therefore sees the smaller of the old and
// the new setting, so a lowered limit cannot be overdrawn and a raise (also to
// unlimited) or a rewrite costs no grant. Note that cnt_* shows a lowering write
// a cycle before the interface counts it, and that the grant of the cycle in
// which the write was taken, checked against the old limit, is consumed from
// the lowered count.
//   ex_hdr_ok[c]: class not held, header type configured and (unlimited or
//                 count >= 1)
//   ex_dunl[c]:   data type configured and unlimited
//   ex_dsat[c]:   data count clamped to 0..511 (0 if not configured)
// A head of class c with dcred d passes when
//   ex_hdr_ok[c] && (ex_dunl[c] || d <= ex_dsat[c]).
// Registered status (st_*) for the tree stages: ex_* delayed by one cycle.
// st_hdr_one[c]: the header type is limited and its count after the grant was
// exactly 1, so at most one head of the class can be granted before returns.
//
// Large-head hold: a class is waiting while the sorter reports a head short of
// data credits (data_short) and its data type is limited, and blocked while it
// is waiting and its header check passes. A run starts in a blocked cycle and
// lasts until 8 cycles in a row are not waiting. In the 32nd cycle of a run the
// class is held, which clears its ex_hdr_ok and st_hdr_ok, once a head of the
// class has been granted past a short head in the run (robbed), or else in the
// first later cycle of the run that has such a grant. Since data_short runs two
// cycles behind the status, a grant counts as past a short head when the class
// is waiting in its cycle or in either of the two cycles after it. Header and
// data credits come back together, so a large head can show as fitting in the
// cycles just after a return and be robbed by grants in those same cycles; the
// flag shows those cycles only two cycles later. A class whose heads only
// wait for returns is held only when one of its grants falls within two cycles
// of a cycle in which a head of it was short, while small heads that take a
// large head's credits rob it at once. From the
// second held cycle the hold ends when the returns of the cycle bring back every
// data credit outstanding, and from the fourth when no head is short, since
// data_short then reflects the counts after the last grant of the class (the
// status takes the count after the grant of its cycle).
// A head that fits for a cycle can still lose the credits to a grant already in
// the tree and be short again about five cycles later. Runs therefore bridge
// gaps of up to 7 cycles. For the same reason a hold lasts at least two cycles,
// which is what it takes to clear the class from every stage of the tree, even
// when nothing is outstanding at its start.
// data_short is two cycles behind the status, so the header check and the
// limited flag are delayed to match. Only the start of a run looks at the header
// check. A limited header type that is refilled in bursts has no credit in most
// cycles, and neither a run nor a hold may end for that.
module wfq_credit_gate
  import wfq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  // limit writes from configuration (header types use lim_value[7:0]), and the
  // same write a cycle early
  input  logic                          lim_we,
  input  logic [2:0]                    lim_sel,
  input  logic [11:0]                   lim_value,
  input  logic                          lim_we_next,
  input  logic [2:0]                    lim_sel_next,
  input  logic [11:0]                   lim_value_next,
  // credit returns (registered by the top)
  input  logic [7:0]                    cr_ph,
  input  logic [11:0]                   cr_pd,
  input  logic [7:0]                    cr_nph,
  input  logic [11:0]                   cr_npd,
  input  logic [7:0]                    cr_cplh,
  input  logic [11:0]                   cr_cpld,
  // consumption: the grant record
  input  logic                          gr_valid,
  input  logic [1:0]                    gr_class,
  input  logic [DCRED_W-1:0]            gr_dcred,
  // refund of a dropped header's credits (egress)
  input  logic                          rf_valid,
  input  logic [1:0]                    rf_class,
  input  logic [DCRED_W-1:0]            rf_dcred,
  // heads short of data credits, per class (sorter)
  input  logic [2:0]                    data_short,
  // exact check values (combinational)
  output logic [2:0]                    ex_hdr_ok,
  output logic [2:0]                    ex_dunl,
  output logic [2:0][DCRED_W-1:0]       ex_dsat,
  // registered status for the tree
  output logic [2:0]                    st_hdr_ok,
  output logic [2:0]                    st_dunl,
  output logic [2:0][DCRED_W-1:0]       st_dsat,
  output logic [2:0]                    st_hdr_one,
  output logic [2:0]                    hdr_one_next,
  // available counts (for observation)
  output logic [2:0][8:0]               cnt_h,
  output logic [2:0][12:0]              cnt_d
);

  logic [2:0]        cfg_h;
  logic [2:0]        cfg_d;
  logic [2:0][7:0]   lim_h;
  logic [2:0][11:0]  lim_d;
  logic [2:0][7:0]   cr_h;
  logic [2:0][11:0]  cr_d;
  logic [2:0]        hold;

  logic              last_unl;

  assign cr_h = {cr_cplh, cr_nph, cr_ph};
  assign cr_d = {cr_cpld, cr_npd, cr_pd};

  // header writes carry zeros in lim_value[11:8]
  assign last_unl = (lim_value == 12'd0);

  for (genvar c = 0; c < 3; c++) begin : g_cls
    logic        we_h;
    logic        we_d;
    logic        we_h_next;
    logic        we_d_next;
    logic [8:0]  delta_h_next;
    logic [12:0] delta_d_next;
    logic        lower_h;
    logic        lower_d;
    logic        con;
    logic        ref_c;
    logic [8:0]  delta_h;
    logic [12:0] delta_d;
    logic [8:0]  eff_h;
    logic [12:0] eff_d;
    logic [8:0]  step_h;
    logic [12:0] step_d;
    logic [12:0] con_d;
    logic [12:0] ref_d;
    logic        hdr_raw;
    logic [12:0] next_d;
    logic [13:0] owed_d;
    logic [13:0] back_d;
    logic [2:0]  hdr_seen;
    logic [2:0]  lim_seen;
    logic        blocked;
    logic        waiting;
    logic        returned;
    logic [4:0]  run_cycles;
    logic [2:0]  gap_cycles;
    logic [1:0]  held_cycles;
    logic        robbed;
    logic [1:0]  con_seen;
    logic        past_short;

    assign we_h = lim_we && (lim_sel == 3'(2 * c));
    assign we_d = lim_we && (lim_sel == 3'(2 * c + 1));
    assign con = gr_valid && (gr_class == 2'(c));
    assign ref_c = rf_valid && (rf_class == 2'(c));
    assign con_d = {13{con}} & 13'(gr_dcred);
    assign ref_d = {13{ref_c}} & 13'(rf_dcred);
    assign delta_h = {9{we_h}} & (9'(lim_value[7:0]) - 9'(lim_h[c]));
    assign delta_d = {13{we_d}} & (13'(lim_value) - 13'(lim_d[c]));

    // counts after the current grant's consumption
    assign eff_h = cnt_h[c] - 9'(con);
    assign hdr_one_next[c] = (lim_h[c] != 8'd0) && (eff_h == 9'd1);
    assign eff_d = cnt_d[c] - con_d;

    assign hdr_raw = cfg_h[c] && ((lim_h[c] == 8'd0) || (!eff_h[8] && (eff_h != 9'd0)));
    assign ex_hdr_ok[c] = hdr_raw && !hold[c];
    assign ex_dunl[c] = cfg_d[c] && (lim_d[c] == 12'd0);
    assign ex_dsat[c] = (!cfg_d[c] || eff_d[12]) ? '0
                        : (|eff_d[11:9]) ? '1
                        : eff_d[8:0];

    // lowering writes taken now
    // The delta of a lowering write, the new limit less the limit now, takes in
    // any write of this cycle to the same type. Both compares run beside the
    // subtraction, so that the step is no later than the delta it replaces.
    assign we_h_next = lim_we_next && (lim_sel_next == 3'(2 * c));
    assign we_d_next = lim_we_next && (lim_sel_next == 3'(2 * c + 1));
    assign delta_h_next = 9'(lim_value_next[7:0]) - 9'(lim_h[c]);
    assign delta_d_next = 13'(lim_value_next) - 13'(lim_d[c]);
    assign lower_h = we_h_next && (lim_value_next[7:0] != 8'd0)
                     && (we_h ? (last_unl || (lim_value_next[7:0] < lim_value[7:0]))
                              : ((cfg_h[c] && (lim_h[c] == 8'd0)) || delta_h_next[8]));
    assign lower_d = we_d_next && (lim_value_next != 12'd0)
                     && (we_d ? (last_unl || (lim_value_next < lim_value))
                              : (ex_dunl[c] || delta_d_next[12]));
    assign step_h = lower_h ? delta_h_next : delta_h;
    assign step_d = lower_d ? delta_d_next : delta_d;

    assign next_d = eff_d + 13'(cr_d[c]) + ref_d + step_d;

    // hold
    // The returned test is used only from the second held cycle, when the class
    // consumes nothing, and limit writes change the count and the limit alike,
    // so comparing this cycle's returns with what is owed keeps the limit write
    // and the grant out of this path.
    assign owed_d = 14'(lim_d[c]) - {cnt_d[c][12], cnt_d[c]};
    assign back_d = 14'(cr_d[c]) + {1'b0, ref_d};
    assign returned = $signed(back_d) >= $signed(owed_d);
    assign waiting = data_short[c] && lim_seen[2];
    assign blocked = waiting && hdr_seen[2];
    assign past_short = waiting && (con || (|con_seen));

    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_h[c] <= 1'b0;
        cfg_d[c] <= 1'b0;
        lim_h[c] <= '0;
        lim_d[c] <= '0;
        cnt_h[c] <= '0;
        cnt_d[c] <= '0;
        st_hdr_ok[c] <= 1'b0;
        st_dunl[c] <= 1'b0;
        st_dsat[c] <= '0;
        st_hdr_one[c] <= 1'b0;
        hdr_seen <= '0;
        lim_seen <= '0;
        hold[c] <= 1'b0;
        run_cycles <= '0;
        gap_cycles <= '0;
        held_cycles <= '0;
        robbed <= 1'b0;
        con_seen <= '0;
      end else begin
        con_seen <= {con_seen[0], con};
        cfg_h[c] <= cfg_h[c] || we_h;
        cfg_d[c] <= cfg_d[c] || we_d;
        lim_h[c] <= lower_h ? lim_value_next[7:0] : we_h ? lim_value[7:0] : lim_h[c];
        lim_d[c] <= lower_d ? lim_value_next : we_d ? lim_value : lim_d[c];
        cnt_h[c] <= eff_h + 9'(cr_h[c]) + 9'(ref_c) + step_h;
        cnt_d[c] <= next_d;
        st_hdr_ok[c] <= ex_hdr_ok[c];
        st_dunl[c] <= ex_dunl[c];
        st_dsat[c] <= ex_dsat[c];
        st_hdr_one[c] <= hdr_one_next[c];
        hdr_seen <= {hdr_seen[1:0], hdr_raw};
        lim_seen <= {lim_seen[1:0], lim_d[c] != 12'd0};
        if (hold[c]) begin
          hold[c] <= !(returned && (held_cycles != 2'd0)) && (waiting || (held_cycles != 2'd3));
          held_cycles <= (held_cycles == 2'd3) ? held_cycles : held_cycles + 2'd1;
          run_cycles <= '0;
          gap_cycles <= '0;
          robbed <= 1'b0;
        end else if (run_cycles == 5'd0) begin
          run_cycles <= {4'd0, blocked};
          gap_cycles <= '0;
          held_cycles <= '0;
          robbed <= 1'b0;
        end else if (!waiting && (gap_cycles == 3'd7)) begin
          run_cycles <= '0;
          gap_cycles <= '0;
        end else if ((run_cycles == 5'd31) && (robbed || past_short)) begin
          hold[c] <= 1'b1;
          run_cycles <= '0;
          gap_cycles <= '0;
        end else begin
          run_cycles <= (run_cycles == 5'd31) ? run_cycles : run_cycles + 5'd1;
          gap_cycles <= waiting ? 3'd0 : gap_cycles + 3'd1;
          robbed <= robbed || past_short;
        end
      end
    end
  end

endmodule
