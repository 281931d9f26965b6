# Synthesis of alkaid_wfq with gatesyn: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [NAME=VALUE..]
# The words after OUT_DIR are the level's defines.
lassign $argv top file_list sdc out_dir
set defines [lrange $argv 4 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Slow corner, LVT and SLVT cells, and the RVT clock gate that wfq_clock_gate names
foreach vt {LVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_64x64.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Cells left out
# DFFHQx4 has no scan twin, and only the instantiated ICGx1 may gate clocks.
set_dont_use {*/DFFHQx4_* */DFFLQ* */DFFASR* */DHLx* */DLLx* */SDF* */ICG* */*xp*_ASAP7_75t_*}
set_dont_use {*/*_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -per_port

# A higher leakage price keeps SLVT to the late paths, well under a third of the cells.
set_layout_estimate -figures {leak_price 0.25}

# Registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set files {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
set read_options {}
foreach define $defines { lappend read_options -define $define }
read_rtl -top $top {*}$read_options {*}$files
link_design

# Instantiated clock gates stay, also one whose enable synthesis finds constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat $out_dir/synth.v
