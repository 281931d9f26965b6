# Session set-up for the stages after placement: settings, threads and the Liberty of both corners
#
# Setup is repaired at the slow corner and hold at both, so each session holds the slow (SS, 0.63 V,
# 100 C) and the fast (FF) views. The SRAMs have one typical view, which serves every corner.

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Clock tree and repair, in ps
set sorter_pattern u_sorter.*
set clock_buffer_cell BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set setup_margin 20

# Hold is repaired before routing on estimated wires, whose error on a path is up to 10 ps either
# way (over 20 ps on some SRAM inputs), so a margin there buys buffers where none are needed. The
# stage after routing repairs hold on extracted wires instead, with the ECO margin below.
set hold_margin 0

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# A session for one corner's timing view names it in VIEW_CORNER.
set corners [dict create slow SS fast FF]
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [dict filter [dict create slow SS typical TT fast FF] key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# RVT is only there for the instantiated clock gate, and DFFHQx4 has no scan twin.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFASR* *xp*_ASAP7_75t_*}
# A level may keep further cells out of its repairs (level_dont_use in its settings).
if {[info exists level_dont_use]} {
    set_dont_use $level_dont_use
}

# Slack at both corners, written to a file and the log (ps)
proc report_corners {stage file} {
    set out [open $file w]
    puts $out [format "%-8s %-6s %10s %12s %10s %12s" stage corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner [dict keys $::corners] {
        set line [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $corner \
                      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $out $line
        puts $line
    }
    close $out
}

# ECO
# Repair margins of the stage after detailed routing, in ps. On the same routed layout and
# extracted wires, our FF hold slack read up to 6.4 ps above sign-off's at the macros' inputs and
# up to 4.6 ps elsewhere, so hold is repaired to 6 ps and to 10 ps at the macros. Make passes
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN from its command line to try other values.
set eco_setup_margin 0
set eco_hold_margin 6
set eco_macro_hold_extra 4
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
