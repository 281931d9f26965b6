Run 9 excerpts
==============

Written by scripts/signoff_excerpts.py from build/signoff/run9-timing and build/alkaid_wfq. Slacks in ps.

Ten worst setup endpoints, functional mode, SS
----------------------------------------------

=====  ==========================================  =================================================
Slack  Endpoint                                    Startpoint
=====  ==========================================  =================================================
+56.2  u_tag_intake.t5_step[23]$_DFF_P_/D          u_tag_intake.t4_cost[1]$_DFF_P_/QN
+57.1  u_grant_loop.g6_step_granted[23]$_DFF_P_/D  u_grant_loop.g5_repair$_DFF_P_/QN
+59.2  u_credit_gate.hold[0]$_SDFFE_PP0P_/D        u_egress.rf_class[0]$_SDFFE_PP0P_/QN
+60.6  u_grant_loop.g6_step_next[22]$_DFF_P_/D     u_grant_loop.g5_next_cost[1]$_DFF_P_/QN
+60.9  u_grant_loop.g6_step_next[16]$_DFF_P_/D     u_grant_loop.g5_next_cost[1]$_DFF_P_/QN
+61.4  u_credit_gate.cnt_d[12]$_SDFF_PP0_/D        u_egress.rf_class[0]$_SDFFE_PP0P_/QN
+62.0  u_grant_loop.g6_step_granted[22]$_DFF_P_/D  u_grant_loop.g5_cost[5]$_DFF_P_/QN
+62.1  u_sorter.g_s3[0].u_s3.o_tag[62]$_DFF_P_/D   u_sorter.g_s2[0].g_node.u_s2.o_tag[39]$_DFF_P_/QN
+62.2  u_grant_loop.g6_step_next[19]$_DFF_P_/D     u_grant_loop.g5_next_cost[1]$_DFF_P_/QN
+63.7  u_func_state.weight_tag[1]$_DFFE_PP_/D      u_func_state.u_copy_i1.u_regfile/rdata_out[36]
=====  ==========================================  =================================================

Ten worst hold endpoints, functional mode, FF
---------------------------------------------

=====  =================================================  ======================================================
Slack  Endpoint                                           Startpoint
=====  =================================================  ======================================================
+5.5   u_sorter.g_s2[1].g_node.u_s2.o_tag[42]$_DFF_P_/SI  u_sorter.g_leaf[68].u_leaf.tag[21]$_SDFF_PP0_/QN
+5.8   u_sorter.g_leaf[69].u_leaf.dcred[2]$_DFF_P_/SI     u_sorter.g_leaf[62].u_leaf.dcred[2]$_DFF_P_/QN
+5.8   u_sorter.g_leaf[25].u_leaf.dcred[4]$_DFF_P_/SI     u_sorter.g_leaf[72].u_leaf.dcred[4]$_DFF_P_/QN
+5.9   u_sorter.g_leaf[20].u_leaf.dcred[0]$_DFF_P_/SI     u_sorter.g_s1[0].u_s1.o_short[0]$_SDFF_PP0_/QN
+5.9   u_sorter.g_leaf[91].u_leaf.expired$_SDFF_PP0_/SI   u_sorter.g_leaf[24].u_leaf.dcred[4]$_DFF_P_/QN
+6.0   u_sorter.g_leaf[63].u_leaf.dcred[0]$_DFF_P_/SI     u_sorter.g_leaf[83].u_leaf.dcred[7]$_DFF_P_/QN
+6.1   u_sorter.g_s1[6].u_s1.o_short[0]$_SDFF_PP0_/SI     u_sorter.g_leaf[92].u_leaf.dcred[4]$_DFF_P_/QN
+6.1   u_hdr_store.g_bank[1].u_sram.u_ram/wd_in[14]       u_hdr_store.g_bank[1].u_queue.word[5][14]$_DFFE_PP_/QN
+6.3   u_sorter.g_leaf[46].u_leaf.dcred[2]$_DFF_P_/SI     u_sorter.g_leaf[6].u_leaf.dcred[7]$_DFF_P_/QN
+6.3   u_sorter.g_s2[1].g_node.u_s2.o_tag[4]$_DFF_P_/SI   u_sorter.g_leaf[26].u_leaf.tag[20]$_SDFF_PP0_/QN
=====  =================================================  ======================================================

Worst setup path of shift mode, SS
----------------------------------

::

    Startpoint: in_valid (input port clocked by shift_clk)
    Endpoint: u_intake.in_ready$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by shift_clk)
    Path Group: shift_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock shift_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   13.3007    0.0504    0.0265    0.0265 ^ clk (in)
         3   26.6081    0.0371    0.0343    0.0608 ^ clock_root5996/Y (BUFx12f_ASAP7_75t_L)
         5   27.2719    0.0446    0.0470    0.1078 ^ clkbuf_2_0_0_clock_root5122/Y (BUFx10_ASAP7_75t_L)
         7   28.0001    0.0337    0.0432    0.1510 ^ clkbuf_4_0__f_clock_root5122/Y (BUFx16f_ASAP7_75t_L)
         5   15.5331    0.0240    0.0377    0.1887 ^ clkbuf_5_0__f_clock_root5122/Y (BUFx12f_ASAP7_75t_L)
        60   38.2624    0.0415    0.0394    0.2280 ^ clkbuf_leaf_35_clock_root5122/Y (BUFx16f_ASAP7_75t_L)
                        0.0432    0.0048    0.2329 ^ u_sorter.g_s1[3].u_s1.o_tag[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  4.0000    4.2329 v input external delay
         1    0.7074    0.0129    0.0012    4.2341 v in_valid (in)
         1    0.5973    0.0090    0.0222    4.2563 v input183/Y (BUFx2_ASAP7_75t_L)
         1    9.1031    0.0507    0.0382    4.2945 v _085802_/Y (AND2x2_ASAP7_75t_L)
         1   12.8172    0.0469    0.0544    4.3489 v load_slew1652/Y (BUFx3_ASAP7_75t_L)
         4    8.6536    0.0343    0.0507    4.3996 v load_slew1653/Y (BUFx3_ASAP7_75t_L)
         3    3.1846    0.0288    0.0268    4.4263 ^ _085803_/Y (INVx2_ASAP7_75t_L)
        38   25.6898    0.0869    0.0527    4.4790 ^ load_slew1720/Y (BUFx4f_ASAP7_75t_L)
         2    4.0803    0.0342    0.0605    4.5394 ^ _147646_/Y (MAJx2_ASAP7_75t_L)
         1    4.9420    0.0394    0.0458    4.5852 ^ _147648_/Y (AND4x2_ASAP7_75t_SL)
                        0.0396    0.0017    4.5869 ^ u_intake.in_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            4.5869   data arrival time
    
                                 10.0000   10.0000   clock shift_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         1   12.7686    0.0486    0.0230   10.0230 ^ clk (in)
         3   25.2159    0.0354    0.0305   10.0534 ^ clock_root5996/Y (BUFx12f_ASAP7_75t_L)
         5   29.8651    0.0312    0.0436   10.0970 ^ clkbuf_2_1_0_clock_root5122/Y (BUFx24_ASAP7_75t_L)
         8   25.8407    0.0354    0.0372   10.1342 ^ clkbuf_4_6__f_clock_root5122/Y (BUFx12f_ASAP7_75t_L)
         6   19.8727    0.0292    0.0316   10.1659 ^ clkbuf_leaf_24_clock_root5122/Y (BUFx12f_ASAP7_75t_L)
        43   22.8051    0.0312    0.0323   10.1982 ^ clkbuf_leaf_82_clock_root5122/Y (BUFx12f_ASAP7_75t_L)
                        0.0317    0.0020   10.2002 ^ u_intake.in_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300   10.1702   clock uncertainty
                                  0.0000   10.1702   clock reconvergence pessimism
                                 -0.0271   10.1431   library setup time
                                           10.1431   data required time
    -------------------------------------------------------------------------------------
                                           10.1431   data required time
                                           -4.5869   data arrival time
    -------------------------------------------------------------------------------------
                                            5.5562   slack (MET)

Clock tree
----------

Arrival at the clock pins from the ``clk`` pin (``make clock-report``).

======  =====  =========  ==============  ====  ==========  ==========  ================
Corner  Mode   Registers  Arrival         Skew  Macro pins  Macro skew  Macros from mean
======  =====  =========  ==============  ====  ==========  ==========  ================
SS      func   15771      210.7 to 246.1  35.4  12          25.2        -4.6 to 20.6
SS      shift  15771      210.7 to 246.1  35.4  12          25.2        -4.6 to 20.6
TT      func   15771      154.9 to 181.3  26.4  12          16.4        -2.1 to 14.2
TT      shift  15771      154.9 to 181.3  26.4  12          16.4        -2.1 to 14.2
FF      func   15771      121.5 to 144.7  23.3  12          13.9        -3.7 to 10.2
FF      shift  15771      121.5 to 144.7  23.3  12          13.9        -3.7 to 10.2
======  =====  =========  ==============  ====  ==========  ==========  ================

Global route, use of each layer
-------------------------------

After the repair on global routes, from the global router's report.

=====  =========  =========  ======
Layer  Tracks     Demand     Use
=====  =========  =========  ======
M1     0          0          0.00%
M2     872,375    135,755    15.56%
M3     1,185,653  272,583    22.99%
M4     1,177,121  309,207    26.27%
M5     1,300,034  153,241    11.79%
M6     953,414    206,978    21.71%
M7     947,688    110,142    11.62%
Total  6,436,285  1,187,906  18.46%
=====  =========  =========  ======
