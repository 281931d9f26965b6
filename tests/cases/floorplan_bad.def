VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alkaid_wfq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249480 124740 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 FS DO 1808 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 123390 FS DO 1808 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 237600 123390 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 53 ;
    - u_hdr_store.g_bank\[0\].u_sram fakeram_256x128 + FIXED ( 123390 39456 ) FN + HALO 5000 5000 5000 5000 ;
    - u_hdr_store.g_bank\[1\].u_sram fakeram_256x128 + FIXED ( 156114 39456 ) N + HALO 5000 5000 5000 5000 ;
    - u_hdr_store.g_bank\[2\].u_sram fakeram_256x128 + FIXED ( 182844 39456 ) N + HALO 5000 5000 5000 5000 ;
    - u_hdr_store.g_bank\[3\].u_sram fakeram_256x128 + FIXED ( 215568 39456 ) N + HALO 5000 5000 5000 5000 ;
    - u_func_state.u_copy_i0.u_regfile fakeregfile_64x64 + FIXED ( 12150 29184 ) FN + HALO 5000 5000 5000 5000 ;
    - u_func_state.u_copy_i1.u_regfile fakeregfile_64x64 + FIXED ( 12150 67248 ) FN + HALO 5000 5000 5000 5000 ;
    - u_func_state.u_copy_g0.u_regfile fakeregfile_64x64 + FIXED ( 123390 1104 ) FN + HALO 5000 5000 5000 5000 ;
    - u_func_state.u_copy_g1.u_regfile fakeregfile_64x64 + FIXED ( 147798 1104 ) N + HALO 5000 5000 5000 5000 ;
    - logic_0 BLOCKOFCELLS + PLACED ( 30000 2000 ) N ;
    - logic_1 BLOCKOFCELLS + PLACED ( 30000 19200 ) N ;
    - logic_2 BLOCKOFCELLS + PLACED ( 30000 36400 ) N ;
    - logic_3 BLOCKOFCELLS + PLACED ( 30000 53600 ) N ;
    - logic_4 BLOCKOFCELLS + PLACED ( 30000 70800 ) N ;
    - logic_5 BLOCKOFCELLS + PLACED ( 30000 88000 ) N ;
    - logic_6 BLOCKOFCELLS + PLACED ( 30000 105200 ) N ;
    - logic_7 BLOCKOFCELLS + PLACED ( 52000 2000 ) N ;
    - logic_8 BLOCKOFCELLS + PLACED ( 52000 19200 ) N ;
    - logic_9 BLOCKOFCELLS + PLACED ( 52000 36400 ) N ;
    - logic_10 BLOCKOFCELLS + PLACED ( 52000 53600 ) N ;
    - logic_11 BLOCKOFCELLS + PLACED ( 52000 70800 ) N ;
    - logic_12 BLOCKOFCELLS + PLACED ( 52000 88000 ) N ;
    - logic_13 BLOCKOFCELLS + PLACED ( 52000 105200 ) N ;
    - logic_14 BLOCKOFCELLS + PLACED ( 74000 2000 ) N ;
    - logic_15 BLOCKOFCELLS + PLACED ( 74000 19200 ) N ;
    - logic_16 BLOCKOFCELLS + PLACED ( 74000 36400 ) N ;
    - logic_17 BLOCKOFCELLS + PLACED ( 74000 53600 ) N ;
    - logic_18 BLOCKOFCELLS + PLACED ( 74000 70800 ) N ;
    - logic_19 BLOCKOFCELLS + PLACED ( 74000 88000 ) N ;
    - logic_20 BLOCKOFCELLS + PLACED ( 74000 105200 ) N ;
    - chain0_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 8741 ) N ;
    - chain0_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 8741 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 112000 8741 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 24064 ) N ;
    - chain1_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 24064 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 112000 24064 ) N ;
    - chain2_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 39386 ) N ;
    - chain2_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 39386 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 112000 39386 ) N ;
    - chain3_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 54709 ) N ;
    - chain3_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 54709 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 112000 54709 ) N ;
    - chain4_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 70031 ) N ;
    - chain4_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 70031 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 112000 70031 ) N ;
    - chain5_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 85354 ) N ;
    - chain5_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 85354 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 112000 85354 ) N ;
    - chain6_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 100676 ) N ;
    - chain6_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 100676 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 112000 100676 ) N ;
    - chain7_first SDFHx1_ASAP7_75t_L + PLACED ( 100000 115999 ) N ;
    - chain7_last SDFHx1_ASAP7_75t_L + PLACED ( 110000 115999 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 112000 115999 ) N ;
END COMPONENTS
PINS 19 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 62370 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8741 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 8741 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24064 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 24064 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 39386 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 39386 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 54709 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 54709 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70031 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 70031 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85354 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 85354 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100676 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 100676 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 115999 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 115999 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60000 124698 ) N ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249438 50000 ) N ;
END PINS
NETS 33 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - chain0_a ( chain0_first QN ) ( chain0_last SI ) + USE SIGNAL ;
    - chain0_b ( chain0_last QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - chain1_a ( chain1_first QN ) ( chain1_last SI ) + USE SIGNAL ;
    - chain1_b ( chain1_last QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) + USE SIGNAL ;
    - chain2_a ( chain2_first QN ) ( chain2_last SI ) + USE SIGNAL ;
    - chain2_b ( chain2_last QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_first SI ) + USE SIGNAL ;
    - chain3_a ( chain3_first QN ) ( chain3_last SI ) + USE SIGNAL ;
    - chain3_b ( chain3_last QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_first SI ) + USE SIGNAL ;
    - chain4_a ( chain4_first QN ) ( chain4_last SI ) + USE SIGNAL ;
    - chain4_b ( chain4_last QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_buffer_4 Y ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_first SI ) + USE SIGNAL ;
    - chain5_a ( chain5_first QN ) ( chain5_last SI ) + USE SIGNAL ;
    - chain5_b ( chain5_last QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_buffer_5 Y ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_first SI ) + USE SIGNAL ;
    - chain6_a ( chain6_first QN ) ( chain6_last SI ) + USE SIGNAL ;
    - chain6_b ( chain6_last QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_out_buffer_6 Y ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_first SI ) + USE SIGNAL ;
    - chain7_a ( chain7_first QN ) ( chain7_last SI ) + USE SIGNAL ;
    - chain7_b ( chain7_last QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - chain7_c ( scan_out_buffer_7 Y ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
