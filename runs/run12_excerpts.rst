Run 12 excerpts (alkaid_wfq 1.3)
================================

Written by scripts/signoff_excerpts.py from build/signoff/alkaid_wfq and build/alkaid_wfq. Slacks in ps.

Ten worst setup endpoints, functional mode, SS
----------------------------------------------

=====  =================================================  ===============================================
Slack  Endpoint                                           Startpoint
=====  =================================================  ===============================================
+60.8  u_grant_loop.g6_step_granted[23]$_DFF_P_/D         u_grant_loop.g5_repair$_DFF_P_/QN
+63.3  u_grant_loop.g6_step_granted[22]$_DFF_P_/D         u_grant_loop.g5_cost[2]$_DFF_P_/QN
+63.3  u_sorter.g_s1[20].u_s1.o_cls[0]$_DFF_P_/D          u_sorter.g_leaf[35].u_leaf.tag[9]$_SDFF_PP0_/QN
+63.9  u_sorter.g_s1[20].u_s1.o_valid$_SDFF_PP0_/D        u_sorter.g_leaf[35].u_leaf.tag[9]$_SDFF_PP0_/QN
+67.1  u_sorter.g_s1[9].u_s1.o_cls[0]$_DFF_P_/D           u_sorter.g_leaf[61].u_leaf.tag[9]$_SDFF_PP0_/QN
+68.5  u_sorter.g_s2[0].g_node.u_s2.o_func[9]$_DFF_P_/D   u_sorter.g_s1[1].u_s1.o_tag[9]$_DFF_P_/QN
+69.4  u_sorter.g_s1[21].u_s1.o_tag[5]$_DFF_P_/D          u_sorter.g_leaf[51].u_leaf.tag[9]$_SDFF_PP0_/QN
+69.6  u_grant_loop.vtime[30]$_SDFFE_PP0P_/D              u_grant_loop.g6_step_granted[0]$_DFF_P_/QN
+69.6  u_sorter.g_s1[9].u_s1.o_tag[24]$_DFF_P_/D          u_sorter.g_leaf[61].u_leaf.tag[9]$_SDFF_PP0_/QN
+69.6  u_sorter.g_s2[0].g_node.u_s2.o_func[10]$_DFF_P_/D  u_sorter.g_s1[1].u_s1.o_tag[9]$_DFF_P_/QN
=====  =================================================  ===============================================

Ten worst hold endpoints, functional mode, FF
---------------------------------------------

=====  ==================================================================  ===================================================================
Slack  Endpoint                                                            Startpoint
=====  ==================================================================  ===================================================================
+6.2   u_hdr_store.g_bank[1].u_sram.u_ram/wd_in[89]                        u_hdr_store.g_bank[1].u_queue.g_entry[4].entry_word[89]$_DFF_P_/QN
+7.4   u_hdr_store.g_bank[1].u_sram.u_ram/wd_in[123]                       u_hdr_store.g_bank[1].u_queue.g_entry[5].entry_word[123]$_DFF_P_/QN
+7.8   u_credit_gate.cnt_d[2]$_SDFF_PP0_/SI                                u_credit_gate.g_cls[2].held_cycles[0]$_SDFFE_PP0P_/QN
+8.0   u_credit_gate.cnt_d[4]$_SDFF_PP0_/SI                                u_grant_loop.g3_cls[1]$_DFF_P_/QN
+8.1   u_sorter.g_s1[10].u_s1.o_tag[22]$_DFF_P_/SI                         u_sorter.g_s1[9].u_s1.o_short[2]$_SDFF_PP0_/QN
+8.2   u_hdr_store.g_bank[2].u_queue.g_entry[3].entry_word[93]$_DFF_P_/SI  u_hdr_store.g_bank[2].u_queue.g_entry[3].entry_word[114]$_DFF_P_/QN
+8.4   u_hdr_store.g_bank[2].u_queue.g_entry[4].entry_word[98]$_DFF_P_/SI  u_hdr_store.g_bank[2].u_queue.g_entry[4].entry_word[87]$_DFF_P_/QN
+8.4   u_credit_gate.st_hdr_ok[0]$_SDFF_PP0_/SI                            u_grant_loop.g2_tag[31]$_DFF_P_/QN
+8.7   u_grant_loop.g3_tag[30]$_DFF_P_/SI                                  u_sorter.g_s1[17].u_s1.o_dcred[0]$_DFF_P_/QN
+8.7   u_sorter.g_s1[15].u_s1.o_tag[16]$_DFF_P_/SI                         u_sorter.g_leaf[42].u_leaf.dcred[4]$_DFF_P_/QN
=====  ==================================================================  ===================================================================

Worst setup path of shift mode, SS
----------------------------------

::

    Startpoint: in_valid (input port clocked by shift_clk)
    Endpoint: u_intake.tail_hdr[20]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by shift_clk)
    Path Group: shift_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock shift_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.2725    0.0439    0.0222    0.0222 ^ clk (in)
         1   10.0214    0.0194    0.0280    0.0502 ^ clock_root4543/Y (BUFx12f_ASAP7_75t_L)
         4   32.1767    0.0359    0.0366    0.0868 ^ clkbuf_0_clock_root4093/Y (BUFx16f_ASAP7_75t_L)
         4   17.3054    0.0268    0.0485    0.1353 ^ clkbuf_2_3__f_clock_root4093/Y (BUFx12f_ASAP7_75t_L)
         8   48.6306    0.0492    0.0440    0.1793 ^ clkbuf_leaf_5_clock_root4093/Y (BUFx16f_ASAP7_75t_L)
         6   27.8133    0.0434    0.0318    0.2111 ^ u_hdr_store.g_bank[1].u_queue.g_entry[2].u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
        23   17.5545    0.0429    0.0423    0.2535 ^ clkbuf_leaf_2__015685_/Y (BUFx6f_ASAP7_75t_L)
                        0.0458    0.0062    0.2597 ^ u_hdr_store.g_bank[1].u_queue.g_entry[2].entry_word[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  4.0000    4.2597 v input external delay
         1    1.4035    0.0142    0.0024    4.2621 v in_valid (in)
         1   14.8241    0.0309    0.0258    4.2879 v input183/Y (BUFx6f_ASAP7_75t_L)
         2   13.3777    0.0979    0.0684    4.3563 ^ remap5032/Y (NAND2x2_ASAP7_75t_L)
         2    5.1332    0.0486    0.0442    4.4005 v _083295_/Y (INVx2_ASAP7_75t_L)
        24   20.3234    0.0694    0.0567    4.4572 v _083297_/Y (BUFx3_ASAP7_75t_L)
        36   24.5734    0.0664    0.0527    4.5099 v load_slew1696/Y (BUFx4f_ASAP7_75t_L)
        36   19.2521    0.0667    0.0788    4.5887 v load_slew1697/Y (BUFx3_ASAP7_75t_L)
         1    0.6726    0.0178    0.0596    4.6483 v _099065_/Y (AO32x1_ASAP7_75t_L)
                        0.0178    0.0001    4.6483 v u_intake.tail_hdr[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            4.6483   data arrival time
    
                                 10.0000   10.0000   clock shift_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         1   10.7403    0.0426    0.0191   10.0191 ^ clk (in)
         1    9.4103    0.0185    0.0249   10.0440 ^ clock_root4543/Y (BUFx12f_ASAP7_75t_L)
         4   29.8113    0.0337    0.0319   10.0760 ^ clkbuf_0_clock_root4093/Y (BUFx16f_ASAP7_75t_L)
         4   14.8610    0.0238    0.0413   10.1173 ^ clkbuf_2_3__f_clock_root4093/Y (BUFx12f_ASAP7_75t_L)
         6   25.5052    0.0298    0.0312   10.1485 ^ clkbuf_leaf_4_clock_root4093/Y (BUFx16f_ASAP7_75t_L)
         9   22.5133    0.0317    0.0348   10.1833 ^ clkbuf_leaf_60_clock_root4093/Y (BUFx12f_ASAP7_75t_L)
        24   11.1957    0.0278    0.0341   10.2174 ^ clkbuf_leaf_224_clock_root4093/Y (BUFx6f_ASAP7_75t_L)
                        0.0279    0.0006   10.2180 ^ u_intake.tail_hdr[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300   10.1880   clock uncertainty
                                  0.0000   10.1880   clock reconvergence pessimism
                                 -0.0168   10.1712   library setup time
                                           10.1712   data required time
    -------------------------------------------------------------------------------------
                                           10.1712   data required time
                                           -4.6483   data arrival time
    -------------------------------------------------------------------------------------
                                            5.5229   slack (MET)

Clock tree
----------

Arrival at the clock pins from the ``clk`` pin (``make clock-report``).

======  =====  =========  ==============  ====  ==========  ==========  ================
Corner  Mode   Registers  Arrival         Skew  Macro pins  Macro skew  Macros from mean
======  =====  =========  ==============  ====  ==========  ==========  ================
SS      func   14907      223.4 to 261.1  37.7  12          9.5         -6.9 to 2.6
SS      shift  14907      223.4 to 261.1  37.7  12          9.5         -6.9 to 2.6
TT      func   14907      170.7 to 196.9  26.3  12          6.8         -3.4 to 3.4
TT      shift  14907      170.7 to 196.9  26.3  12          6.8         -3.4 to 3.4
FF      func   14907      138.4 to 161.6  23.3  12          11.3        -1.7 to 9.6
FF      shift  14907      138.4 to 161.6  23.3  12          11.3        -1.7 to 9.6
======  =====  =========  ==============  ====  ==========  ==========  ================

Global route, use of each layer
-------------------------------

After the repair on global routes, from the global router's report.

=====  =========  =========  ======
Layer  Tracks     Demand     Use
=====  =========  =========  ======
M1     0          0          0.00%
M2     797,902    116,665    14.62%
M3     1,087,753  262,468    24.13%
M4     1,081,391  271,280    25.09%
M5     1,206,222  151,988    12.60%
M6     887,326    185,068    20.86%
M7     881,272    114,503    12.99%
Total  5,941,866  1,101,972  18.55%
=====  =========  =========  ======
