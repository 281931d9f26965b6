# Hold slack of every endpoint at one corner in functional mode, for comparison with sign-off
#
# HOLD_DB names the database, HOLD_PARASITICS a SPEF file, extract for the routed wires, or
# placement or global_routing for the layout tool's estimate, HOLD_OUT the table written, and VIEW_CORNER the corner loaded alone.
source flow/corners.tcl
set corner $::env(VIEW_CORNER)

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
if {$::env(HOLD_PARASITICS) in {placement global_routing}} {
    estimate_parasitics -$::env(HOLD_PARASITICS)
} elseif {$::env(HOLD_PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(HOLD_OUT).spef
    read_spef -corner $corner $::env(HOLD_OUT).spef
} else {
    read_spef -corner $corner $::env(HOLD_PARASITICS)
}

# One line per endpoint: slack, endpoint, startpoint, then the path's parts in ps
set out [open $::env(HOLD_OUT) w]
puts $out "slack\tendpoint\tstartpoint\tdata_arrival\tlaunch_latency\tcapture_latency\tcrpr\thold_time"
foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "%.2f\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" \
        [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [$path_end pin]] \
        [get_full_name [$path_end startpoint]] \
        [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end source_clk_latency]] \
        [sta::time_sta_ui [$path_end target_clk_delay]] \
        [sta::time_sta_ui [$path_end check_crpr]] \
        [sta::time_sta_ui [$path_end margin]]]
}
close $out
