// Two functions of g_state and one pend_valid bit, with a function count of 2 for the test
module alkaid_wfq(clk, rst, sel, d, q, y, z);
  input clk;
  input rst;
  input [1:0] sel;
  input d;
  output q;
  output y;
  output z;
  wire en0;
  wire en3;
  wire gclk0;
  wire gclk3;
  wire s0n;
  wire s1n;
  wire q0n;
  wire q3n;
  wire pvn;
  wire n_d0;
  wire n_d3;
  wire n_pv;
  wire dn;
  wire rstqn;
  ICGx1_ASAP7_75t_R \u_queue_ctrl.g_state[0].u_clock_gate.u_icg  (
    .CLK(clk),
    .ENA(en0),
    .SE(1'b0),
    .GCLK(gclk0)
  );
  ICGx1_ASAP7_75t_R \u_queue_ctrl.g_state[3].u_clock_gate.u_icg  (
    .CLK(clk),
    .ENA(en3),
    .SE(1'b0),
    .GCLK(gclk3)
  );
  DFFHQNx1_ASAP7_75t_L \u_queue_ctrl.g_state[0].func_count[0]$_DFF_P_  (
    .CLK(gclk0),
    .D(n_d0),
    .QN(q0n)
  );
  DFFHQNx1_ASAP7_75t_L \u_queue_ctrl.g_state[3].func_count[0]$_DFF_P_  (
    .CLK(gclk3),
    .D(n_d3),
    .QN(q3n)
  );
  DFFHQNx1_ASAP7_75t_L \u_func_state.pend_valid[3]$_DFF_P_  (
    .CLK(clk),
    .D(n_pv),
    .QN(pvn)
  );
  DFFHQNx1_ASAP7_75t_L \rst_q$_DFF_P_  (
    .CLK(clk),
    .D(rst),
    .QN(rstqn)
  );
  AND2x2_ASAP7_75t_L _01_ (
    .A(sel[0]),
    .B(sel[1]),
    .Y(en3)
  );
  INVx1_ASAP7_75t_L _02_ (
    .A(sel[0]),
    .Y(s0n)
  );
  INVx1_ASAP7_75t_L _03_ (
    .A(sel[1]),
    .Y(s1n)
  );
  INVx1_ASAP7_75t_L _04_ (
    .A(q3n),
    .Y(n_d3)
  );
  INVx1_ASAP7_75t_L _05_ (
    .A(d),
    .Y(dn)
  );
  AND2x2_ASAP7_75t_L _06_ (
    .A(dn),
    .B(q0n),
    .Y(n_d0)
  );
  AND3x1_ASAP7_75t_L _07_ (
    .A(dn),
    .B(pvn),
    .C(en3),
    .Y(n_pv)
  );
  OR2x2_ASAP7_75t_L _08_ (
    .A(q0n),
    .B(pvn),
    .Y(q)
  );
  TIELOx1_ASAP7_75t_L _09_ (
    .L(z)
  );
  AND2x2_ASAP7_75t_L _10_ (
    .A(s0n),
    .B(s1n),
    .Y(en0)
  );
  INVx1_ASAP7_75t_L _11_ (
    .A(pvn),
    .Y(y)
  );
endmodule
