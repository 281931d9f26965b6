Run 11 excerpts (alkaid_wfq128)
===============================

Written by scripts/signoff_excerpts.py from build/signoff/alkaid_wfq128 and build/alkaid_wfq128. Slacks in ps.

Ten worst setup endpoints, functional mode, SS
----------------------------------------------

=====  =====================================  ==========================================
Slack  Endpoint                               Startpoint
=====  =====================================  ==========================================
+50.1  u_grant_loop.vtime[1]$_SDFFE_PP0P_/D   u_grant_loop.g6_tag[0]$_DFF_P_/QN
+50.6  u_tag_intake.t5_step[23]$_DFF_P_/D     u_tag_intake.t4_cost[2]$_DFF_P_/QN
+51.0  u_grant_loop.vtime[7]$_SDFFE_PP0P_/D   u_grant_loop.g6_tag[0]$_DFF_P_/QN
+51.1  u_grant_loop.vtime[6]$_SDFFE_PP0P_/D   u_grant_loop.g6_tag[0]$_DFF_P_/QN
+51.4  u_grant_loop.vtime[30]$_SDFFE_PP0P_/D  u_grant_loop.g6_step_granted[0]$_DFF_P_/QN
+51.7  u_grant_loop.vtime[24]$_SDFFE_PP0P_/D  u_grant_loop.g6_step_granted[0]$_DFF_P_/QN
+53.2  u_grant_loop.vtime[2]$_SDFFE_PP0P_/D   u_grant_loop.g6_tag[0]$_DFF_P_/QN
+53.4  u_tag_intake.t5_step[22]$_DFF_P_/D     u_tag_intake.t4_cost[2]$_DFF_P_/QN
+53.7  u_grant_loop.vtime[23]$_SDFFE_PP0P_/D  u_grant_loop.g6_step_granted[0]$_DFF_P_/QN
+54.5  u_grant_loop.vtime[5]$_SDFFE_PP0P_/D   u_grant_loop.g6_tag[0]$_DFF_P_/QN
=====  =====================================  ==========================================

Ten worst hold endpoints, functional mode, FF
---------------------------------------------

=====  ==================================================================  ===================================================================
Slack  Endpoint                                                            Startpoint
=====  ==================================================================  ===================================================================
+6.3   u_sorter.g_s1[16].u_s1.o_tag[12]$_DFF_P_/SI                         u_sorter.g_s1[16].u_s1.o_tag[11]$_DFF_P_/QN
+6.8   u_hdr_store.g_bank[2].u_queue.g_entry[5].entry_word[3]$_DFF_P_/SI   u_hdr_store.g_bank[2].u_queue.g_entry[5].entry_word[56]$_DFF_P_/QN
+6.9   u_func_state.u_copy_g1.u_regfile/wdata_in[6]                        u_func_state.store_code[6]$_SDFF_PP0_/QN
+7.1   u_hdr_store.g_bank[3].u_sram.u_ram/wd_in[102]                       u_hdr_store.g_bank[3].u_queue.g_entry[4].entry_word[102]$_DFF_P_/QN
+7.9   u_config.wt_func[6]$_DFFE_PP_/SI                                    u_func_state.g_pend[124].pend_entry[2]$_DFF_P_/QN
+8.2   u_hdr_store.g_bank[2].u_queue.g_entry[5].entry_word[32]$_DFF_P_/SI  u_hdr_store.g_bank[2].u_queue.g_entry[5].entry_word[51]$_DFF_P_/QN
+8.3   u_sorter.g_s1[19].u_s1.o_dcred[6]$_DFF_P_/SI                        u_sorter.g_s1[18].u_s1.o_short[0]$_SDFF_PP0_/QN
+8.4   u_hdr_store.g_bank[0].u_sram.u_ram/wd_in[113]                       u_hdr_store.g_bank[0].u_queue.g_entry[0].entry_word[113]$_DFF_P_/QN
+8.4   u_hdr_store.g_bank[1].u_queue.g_entry[3].entry_word[27]$_DFF_P_/SI  u_hdr_store.g_bank[1].u_queue.g_entry[3].entry_word[12]$_DFF_P_/QN
+8.5   u_grant_loop.g2_tag[12]$_DFF_P_/SI                                  u_sorter.u_root.gr_class[0]$_DFF_P_/QN
=====  ==================================================================  ===================================================================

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
         1   12.7577    0.0493    0.0260    0.0260 ^ clk (in)
         1   11.4331    0.0203    0.0296    0.0556 ^ clock_root6307/Y (BUFx12f_ASAP7_75t_L)
         3   27.7239    0.0324    0.0381    0.0937 ^ clkbuf_0_clock_root5637/Y (BUFx16f_ASAP7_75t_L)
         4   22.3724    0.0326    0.0427    0.1363 ^ clkbuf_2_2__f_clock_root5637/Y (BUFx12f_ASAP7_75t_L)
         8   35.6170    0.0397    0.0446    0.1810 ^ clkbuf_leaf_1_clock_root5637/Y (BUFx16f_ASAP7_75t_L)
         1    2.3685    0.0173    0.0273    0.2082 ^ u_hdr_store.g_bank[1].u_queue.g_entry[3].u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
         8   33.2191    0.0441    0.0310    0.2392 ^ clkbuf_0__018592_/Y (BUFx12f_ASAP7_75t_L)
        22   14.2969    0.0358    0.0476    0.2868 ^ clkbuf_leaf_0__018592_/Y (BUFx6f_ASAP7_75t_L)
                        0.0362    0.0023    0.2892 ^ u_hdr_store.g_bank[1].u_queue.g_entry[3].entry_word[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  4.0000    4.2892 v input external delay
         1    1.3491    0.0141    0.0023    4.2915 v in_valid (in)
         1   12.5927    0.0270    0.0259    4.3174 v input183/Y (BUFx6f_ASAP7_75t_L)
         1   11.5817    0.0364    0.0466    4.3640 v remap8258/Y (AND2x4_ASAP7_75t_L)
         1   14.6448    0.0446    0.0318    4.3958 ^ rebuffer4813/Y (INVx6_ASAP7_75t_L)
         5   17.5068    0.0461    0.0362    4.4320 v rebuffer4812/Y (INVx6_ASAP7_75t_L)
        12   21.5157    0.0411    0.0447    4.4767 v rebuffer8813/Y (BUFx6f_ASAP7_75t_L)
        12   22.2536    0.1019    0.0496    4.5263 ^ rebuffer8171/Y (INVx3_ASAP7_75t_L)
         1    1.0313    0.0171    0.0655    4.5917 ^ _154249_/Y (MAJx2_ASAP7_75t_L)
         1    0.6255    0.0192    0.0322    4.6240 ^ _154251_/Y (AND4x1_ASAP7_75t_L)
                        0.0192    0.0000    4.6240 ^ u_intake.in_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            4.6240   data arrival time
    
                                 10.0000   10.0000   clock shift_clk (rise edge)
                                  0.0000   10.0000   clock source latency
         1   12.2255    0.0475    0.0226   10.0226 ^ clk (in)
         1   10.8220    0.0201    0.0263   10.0489 ^ clock_root6307/Y (BUFx12f_ASAP7_75t_L)
         3   26.0128    0.0307    0.0334   10.0823 ^ clkbuf_0_clock_root5637/Y (BUFx16f_ASAP7_75t_L)
         4   29.3039    0.0306    0.0388   10.1211 ^ clkbuf_2_1_0_clock_root5637/Y (BUFx24_ASAP7_75t_L)
         1    1.7953    0.0093    0.0296   10.1507 ^ clkbuf_3_6_0_clock_root5637/Y (BUFx12f_ASAP7_75t_L)
         3    7.3358    0.0137    0.0176   10.1683 ^ clkbuf_5_14_0_clock_root5637/Y (BUFx12f_ASAP7_75t_L)
         5   13.5946    0.0210    0.0223   10.1906 ^ clkbuf_6_7__f_clock_root5637/Y (BUFx12f_ASAP7_75t_L)
        12   17.2627    0.0253    0.0281   10.2187 ^ clkbuf_7_0__f_clock_root5637/Y (BUFx12f_ASAP7_75t_L)
        20    9.9312    0.0352    0.0327   10.2514 ^ clkbuf_leaf_368_clock_root5637/Y (BUFx4f_ASAP7_75t_L)
                        0.0353    0.0013   10.2527 ^ u_intake.in_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300   10.2227   clock uncertainty
                                  0.0000   10.2227   clock reconvergence pessimism
                                 -0.0231   10.1996   library setup time
                                           10.1996   data required time
    -------------------------------------------------------------------------------------
                                           10.1996   data required time
                                           -4.6240   data arrival time
    -------------------------------------------------------------------------------------
                                            5.5756   slack (MET)

Clock tree
----------

Arrival at the clock pins from the ``clk`` pin (``make clock-report``).

======  =====  =========  ==============  ====  ==========  ==========  ================
Corner  Mode   Registers  Arrival         Skew  Macro pins  Macro skew  Macros from mean
======  =====  =========  ==============  ====  ==========  ==========  ================
SS      func   17813      263.5 to 287.2  23.6  12          13.8        -7.0 to 6.8
SS      shift  17813      263.5 to 287.2  23.6  12          13.8        -7.0 to 6.8
TT      func   17813      194.6 to 214.4  19.8  12          13.5        -5.9 to 7.6
TT      shift  17813      194.6 to 214.4  19.8  12          13.5        -5.9 to 7.6
FF      func   17813      153.8 to 174.8  21.0  12          14.3        -5.4 to 8.9
FF      shift  17813      153.8 to 174.8  21.0  12          14.3        -5.4 to 8.9
======  =====  =========  ==============  ====  ==========  ==========  ================

Global route, use of each layer
-------------------------------

After the repair on global routes, from the global router's report.

=====  =========  =========  ======
Layer  Tracks     Demand     Use
=====  =========  =========  ======
M1     0          0          0.00%
M2     925,339    144,924    15.66%
M3     1,270,426  323,913    25.50%
M4     1,267,164  337,225    26.61%
M5     1,380,677  190,308    13.78%
M6     1,013,426  239,257    23.61%
M7     1,005,635  142,206    14.14%
Total  6,862,667  1,377,833  20.08%
=====  =========  =========  ======
