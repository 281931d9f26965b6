VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alkaid_wfq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 282960 141480 ) ;
TRACKS Y 16 DO 2211 STEP 64 LAYER M6 ;
TRACKS Y 12 DO 2948 STEP 48 LAYER M4 ;
COMPONENTS 8 ;
    - u_func_state.u_copy_g0.u_regfile fakeregfile_64x64 + FIXED ( 156870 1104 ) FN + HALO 5000 5000 5000 5000 ;
    - u_func_state.u_copy_g1.u_regfile fakeregfile_64x64 + FIXED ( 181278 1104 ) N + HALO 5000 5000 5000 5000 ;
    - u_func_state.u_copy_i0.u_regfile fakeregfile_64x64 + FIXED ( 2160 37536 ) FN + HALO 5000 5000 5000 5000 ;
    - u_func_state.u_copy_i1.u_regfile fakeregfile_64x64 + FIXED ( 2160 75600 ) FN + HALO 5000 5000 5000 5000 ;
    - u_hdr_store.g_bank\[0\].u_sram.u_ram fakeram_256x128 + FIXED ( 156870 56160 ) FN + HALO 5000 5000 5000 5000 ;
    - u_hdr_store.g_bank\[1\].u_sram.u_ram fakeram_256x128 + FIXED ( 189594 56160 ) N + HALO 5000 5000 5000 5000 ;
    - u_hdr_store.g_bank\[2\].u_sram.u_ram fakeram_256x128 + FIXED ( 216324 56160 ) FN + HALO 5000 5000 5000 5000 ;
    - u_hdr_store.g_bank\[3\].u_sram.u_ram fakeram_256x128 + FIXED ( 249048 56160 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS
PINS 377 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[0] + NET cr_cpld[0] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[10] + NET cr_cpld[10] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[11] + NET cr_cpld[11] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[1] + NET cr_cpld[1] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[2] + NET cr_cpld[2] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[3] + NET cr_cpld[3] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[4] + NET cr_cpld[4] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[5] + NET cr_cpld[5] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[6] + NET cr_cpld[6] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[7] + NET cr_cpld[7] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[8] + NET cr_cpld[8] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cpld[9] + NET cr_cpld[9] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[0] + NET cr_cplh[0] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[1] + NET cr_cplh[1] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[2] + NET cr_cplh[2] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[3] + NET cr_cplh[3] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[4] + NET cr_cplh[4] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[5] + NET cr_cplh[5] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[6] + NET cr_cplh[6] + DIRECTION INPUT + USE SIGNAL ;
    - cr_cplh[7] + NET cr_cplh[7] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[0] + NET cr_npd[0] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[10] + NET cr_npd[10] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[11] + NET cr_npd[11] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[1] + NET cr_npd[1] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[2] + NET cr_npd[2] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[3] + NET cr_npd[3] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[4] + NET cr_npd[4] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[5] + NET cr_npd[5] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[6] + NET cr_npd[6] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[7] + NET cr_npd[7] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[8] + NET cr_npd[8] + DIRECTION INPUT + USE SIGNAL ;
    - cr_npd[9] + NET cr_npd[9] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[0] + NET cr_nph[0] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[1] + NET cr_nph[1] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[2] + NET cr_nph[2] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[3] + NET cr_nph[3] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[4] + NET cr_nph[4] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[5] + NET cr_nph[5] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[6] + NET cr_nph[6] + DIRECTION INPUT + USE SIGNAL ;
    - cr_nph[7] + NET cr_nph[7] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[0] + NET cr_pd[0] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[10] + NET cr_pd[10] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[11] + NET cr_pd[11] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[1] + NET cr_pd[1] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[2] + NET cr_pd[2] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[3] + NET cr_pd[3] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[4] + NET cr_pd[4] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[5] + NET cr_pd[5] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[6] + NET cr_pd[6] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[7] + NET cr_pd[7] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[8] + NET cr_pd[8] + DIRECTION INPUT + USE SIGNAL ;
    - cr_pd[9] + NET cr_pd[9] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[0] + NET cr_ph[0] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[1] + NET cr_ph[1] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[2] + NET cr_ph[2] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[3] + NET cr_ph[3] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[4] + NET cr_ph[4] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[5] + NET cr_ph[5] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[6] + NET cr_ph[6] + DIRECTION INPUT + USE SIGNAL ;
    - cr_ph[7] + NET cr_ph[7] + DIRECTION INPUT + USE SIGNAL ;
    - eg_class[0] + NET eg_class[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_class[1] + NET eg_class[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_corr + NET eg_err_corr + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_drop + NET eg_err_drop + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[0] + NET eg_err_func[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[1] + NET eg_err_func[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[2] + NET eg_err_func[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[3] + NET eg_err_func[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[4] + NET eg_err_func[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[5] + NET eg_err_func[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[6] + NET eg_err_func[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_err_func[7] + NET eg_err_func[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[0] + NET eg_func[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[1] + NET eg_func[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[2] + NET eg_func[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[3] + NET eg_func[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[4] + NET eg_func[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[5] + NET eg_func[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[6] + NET eg_func[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_func[7] + NET eg_func[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[0] + NET eg_hdr[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[100] + NET eg_hdr[100] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[101] + NET eg_hdr[101] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[102] + NET eg_hdr[102] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[103] + NET eg_hdr[103] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[104] + NET eg_hdr[104] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[105] + NET eg_hdr[105] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[106] + NET eg_hdr[106] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[107] + NET eg_hdr[107] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[108] + NET eg_hdr[108] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[109] + NET eg_hdr[109] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[10] + NET eg_hdr[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[110] + NET eg_hdr[110] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[111] + NET eg_hdr[111] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[112] + NET eg_hdr[112] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[113] + NET eg_hdr[113] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[114] + NET eg_hdr[114] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[115] + NET eg_hdr[115] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[116] + NET eg_hdr[116] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[117] + NET eg_hdr[117] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[118] + NET eg_hdr[118] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[119] + NET eg_hdr[119] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[11] + NET eg_hdr[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[120] + NET eg_hdr[120] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[121] + NET eg_hdr[121] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[122] + NET eg_hdr[122] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[123] + NET eg_hdr[123] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[124] + NET eg_hdr[124] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[125] + NET eg_hdr[125] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[126] + NET eg_hdr[126] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[127] + NET eg_hdr[127] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[12] + NET eg_hdr[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[13] + NET eg_hdr[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[14] + NET eg_hdr[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[15] + NET eg_hdr[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[16] + NET eg_hdr[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[17] + NET eg_hdr[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[18] + NET eg_hdr[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[19] + NET eg_hdr[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[1] + NET eg_hdr[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[20] + NET eg_hdr[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[21] + NET eg_hdr[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[22] + NET eg_hdr[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[23] + NET eg_hdr[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[24] + NET eg_hdr[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[25] + NET eg_hdr[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[26] + NET eg_hdr[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[27] + NET eg_hdr[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[28] + NET eg_hdr[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[29] + NET eg_hdr[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[2] + NET eg_hdr[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[30] + NET eg_hdr[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[31] + NET eg_hdr[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[32] + NET eg_hdr[32] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[33] + NET eg_hdr[33] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[34] + NET eg_hdr[34] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[35] + NET eg_hdr[35] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[36] + NET eg_hdr[36] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[37] + NET eg_hdr[37] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[38] + NET eg_hdr[38] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[39] + NET eg_hdr[39] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[3] + NET eg_hdr[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[40] + NET eg_hdr[40] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[41] + NET eg_hdr[41] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[42] + NET eg_hdr[42] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[43] + NET eg_hdr[43] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[44] + NET eg_hdr[44] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[45] + NET eg_hdr[45] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[46] + NET eg_hdr[46] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[47] + NET eg_hdr[47] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[48] + NET eg_hdr[48] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[49] + NET eg_hdr[49] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[4] + NET eg_hdr[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[50] + NET eg_hdr[50] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[51] + NET eg_hdr[51] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[52] + NET eg_hdr[52] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[53] + NET eg_hdr[53] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[54] + NET eg_hdr[54] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[55] + NET eg_hdr[55] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[56] + NET eg_hdr[56] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[57] + NET eg_hdr[57] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[58] + NET eg_hdr[58] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[59] + NET eg_hdr[59] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[5] + NET eg_hdr[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[60] + NET eg_hdr[60] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[61] + NET eg_hdr[61] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[62] + NET eg_hdr[62] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[63] + NET eg_hdr[63] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[64] + NET eg_hdr[64] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[65] + NET eg_hdr[65] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[66] + NET eg_hdr[66] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[67] + NET eg_hdr[67] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[68] + NET eg_hdr[68] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[69] + NET eg_hdr[69] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[6] + NET eg_hdr[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[70] + NET eg_hdr[70] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[71] + NET eg_hdr[71] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[72] + NET eg_hdr[72] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[73] + NET eg_hdr[73] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[74] + NET eg_hdr[74] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[75] + NET eg_hdr[75] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[76] + NET eg_hdr[76] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[77] + NET eg_hdr[77] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[78] + NET eg_hdr[78] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[79] + NET eg_hdr[79] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[7] + NET eg_hdr[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[80] + NET eg_hdr[80] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[81] + NET eg_hdr[81] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[82] + NET eg_hdr[82] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[83] + NET eg_hdr[83] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[84] + NET eg_hdr[84] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[85] + NET eg_hdr[85] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[86] + NET eg_hdr[86] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[87] + NET eg_hdr[87] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[88] + NET eg_hdr[88] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[89] + NET eg_hdr[89] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[8] + NET eg_hdr[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[90] + NET eg_hdr[90] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[91] + NET eg_hdr[91] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[92] + NET eg_hdr[92] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[93] + NET eg_hdr[93] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[94] + NET eg_hdr[94] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[95] + NET eg_hdr[95] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[96] + NET eg_hdr[96] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[97] + NET eg_hdr[97] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[98] + NET eg_hdr[98] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[99] + NET eg_hdr[99] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_hdr[9] + NET eg_hdr[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - in_class[0] + NET in_class[0] + DIRECTION INPUT + USE SIGNAL ;
    - in_class[1] + NET in_class[1] + DIRECTION INPUT + USE SIGNAL ;
    - in_free_func[0] + NET in_free_func[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_func[1] + NET in_free_func[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_func[2] + NET in_free_func[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_func[3] + NET in_free_func[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_func[4] + NET in_free_func[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_func[5] + NET in_free_func[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_func[6] + NET in_free_func[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_func[7] + NET in_free_func[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_free_valid + NET in_free_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - in_func[0] + NET in_func[0] + DIRECTION INPUT + USE SIGNAL ;
    - in_func[1] + NET in_func[1] + DIRECTION INPUT + USE SIGNAL ;
    - in_func[2] + NET in_func[2] + DIRECTION INPUT + USE SIGNAL ;
    - in_func[3] + NET in_func[3] + DIRECTION INPUT + USE SIGNAL ;
    - in_func[4] + NET in_func[4] + DIRECTION INPUT + USE SIGNAL ;
    - in_func[5] + NET in_func[5] + DIRECTION INPUT + USE SIGNAL ;
    - in_func[6] + NET in_func[6] + DIRECTION INPUT + USE SIGNAL ;
    - in_func[7] + NET in_func[7] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[0] + NET in_hdr[0] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[100] + NET in_hdr[100] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[101] + NET in_hdr[101] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[102] + NET in_hdr[102] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[103] + NET in_hdr[103] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[104] + NET in_hdr[104] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[105] + NET in_hdr[105] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[106] + NET in_hdr[106] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[107] + NET in_hdr[107] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[108] + NET in_hdr[108] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[109] + NET in_hdr[109] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[10] + NET in_hdr[10] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[110] + NET in_hdr[110] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[111] + NET in_hdr[111] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[112] + NET in_hdr[112] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[113] + NET in_hdr[113] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[114] + NET in_hdr[114] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[115] + NET in_hdr[115] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[116] + NET in_hdr[116] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[117] + NET in_hdr[117] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[118] + NET in_hdr[118] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[119] + NET in_hdr[119] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[11] + NET in_hdr[11] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[120] + NET in_hdr[120] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[121] + NET in_hdr[121] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[122] + NET in_hdr[122] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[123] + NET in_hdr[123] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[124] + NET in_hdr[124] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[125] + NET in_hdr[125] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[126] + NET in_hdr[126] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[127] + NET in_hdr[127] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[12] + NET in_hdr[12] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[13] + NET in_hdr[13] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[14] + NET in_hdr[14] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[15] + NET in_hdr[15] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[16] + NET in_hdr[16] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[17] + NET in_hdr[17] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[18] + NET in_hdr[18] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[19] + NET in_hdr[19] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[1] + NET in_hdr[1] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[20] + NET in_hdr[20] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[21] + NET in_hdr[21] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[22] + NET in_hdr[22] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[23] + NET in_hdr[23] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[24] + NET in_hdr[24] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[25] + NET in_hdr[25] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[26] + NET in_hdr[26] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[27] + NET in_hdr[27] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[28] + NET in_hdr[28] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[29] + NET in_hdr[29] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[2] + NET in_hdr[2] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[30] + NET in_hdr[30] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[31] + NET in_hdr[31] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[32] + NET in_hdr[32] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[33] + NET in_hdr[33] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[34] + NET in_hdr[34] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[35] + NET in_hdr[35] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[36] + NET in_hdr[36] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[37] + NET in_hdr[37] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[38] + NET in_hdr[38] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[39] + NET in_hdr[39] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[3] + NET in_hdr[3] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[40] + NET in_hdr[40] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[41] + NET in_hdr[41] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[42] + NET in_hdr[42] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[43] + NET in_hdr[43] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[44] + NET in_hdr[44] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[45] + NET in_hdr[45] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[46] + NET in_hdr[46] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[47] + NET in_hdr[47] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[48] + NET in_hdr[48] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[49] + NET in_hdr[49] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[4] + NET in_hdr[4] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[50] + NET in_hdr[50] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[51] + NET in_hdr[51] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[52] + NET in_hdr[52] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[53] + NET in_hdr[53] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[54] + NET in_hdr[54] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[55] + NET in_hdr[55] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[56] + NET in_hdr[56] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[57] + NET in_hdr[57] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[58] + NET in_hdr[58] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[59] + NET in_hdr[59] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[5] + NET in_hdr[5] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[60] + NET in_hdr[60] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[61] + NET in_hdr[61] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[62] + NET in_hdr[62] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[63] + NET in_hdr[63] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[64] + NET in_hdr[64] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[65] + NET in_hdr[65] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[66] + NET in_hdr[66] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[67] + NET in_hdr[67] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[68] + NET in_hdr[68] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[69] + NET in_hdr[69] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[6] + NET in_hdr[6] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[70] + NET in_hdr[70] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[71] + NET in_hdr[71] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[72] + NET in_hdr[72] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[73] + NET in_hdr[73] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[74] + NET in_hdr[74] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[75] + NET in_hdr[75] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[76] + NET in_hdr[76] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[77] + NET in_hdr[77] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[78] + NET in_hdr[78] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[79] + NET in_hdr[79] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[7] + NET in_hdr[7] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[80] + NET in_hdr[80] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[81] + NET in_hdr[81] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[82] + NET in_hdr[82] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[83] + NET in_hdr[83] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[84] + NET in_hdr[84] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[85] + NET in_hdr[85] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[86] + NET in_hdr[86] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[87] + NET in_hdr[87] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[88] + NET in_hdr[88] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[89] + NET in_hdr[89] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[8] + NET in_hdr[8] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[90] + NET in_hdr[90] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[91] + NET in_hdr[91] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[92] + NET in_hdr[92] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[93] + NET in_hdr[93] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[94] + NET in_hdr[94] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[95] + NET in_hdr[95] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[96] + NET in_hdr[96] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[97] + NET in_hdr[97] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[98] + NET in_hdr[98] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[99] + NET in_hdr[99] + DIRECTION INPUT + USE SIGNAL ;
    - in_hdr[9] + NET in_hdr[9] + DIRECTION INPUT + USE SIGNAL ;
    - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
