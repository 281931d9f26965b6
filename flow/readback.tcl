# The block's hand-off views at one corner (VIEW_CORNER), read into a small top level as the chip would
set out $::env(READBACK_CASE_DIR)
set corner $::env(VIEW_CORNER)
set view $::env(READBACK_LIB)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]

set_thread_count $::env(THREADS)

# Abstract and timing view
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(READBACK_LEF)
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
read_liberty $view

read_verilog $out/top_$corner.v
link_design readback_top
read_sdc $out/top_$corner.sdc

# Worst slack through each top port (ps)
set file [open $out/view_$corner.csv w]
puts $file "port,direction,setup_ps,hold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    set figures {}
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        lappend figures [expr {$slack eq "INF" || abs($slack) > 1e20 ? "" : [format %.3f $slack]}]
    }
    puts $file [join [list [get_full_name $port] [get_property $port direction] {*}$figures] ,]
}
close $file
puts "readback view $corner: [llength [concat [all_inputs] [all_outputs]]] ports from $view"
