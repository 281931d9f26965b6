# Global routing, then timing repair on the global routes
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
hook_session
unset_case_analysis [get_ports scan_en]

# Layers
# Signals stay on M2 to M7 and clocks on M4 to M7, so M8 and M9 carry power alone. Without any
# adjustment the routes fill 12 to 27% of each layer, and the one crowded spot is the pin edge of
# function state copy G, which stays with every adjustment. A quarter off every layer, as the
# platform sets it, or any cut on M4, whose tracks carry the header buses west to east, left
# overflow beside it. Only M2 and M3 therefore keep a fifth of their tracks, for the detailed
# router's ways into the cell pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2

# A route with overflow stops the flow here, before detailed routing.
source flow/route_overflow.tcl
global_route_checked "global routing" $build/groute_congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
report_corners unrepaired $build/groute_timing_before.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers on long register-file data nets can leave a slow edge behind.
repair_design
detailed_placement
global_route_checked "incremental global routing" $build/groute_incremental_congestion.rpt \
    -end_incremental
global_connect

# Reports, in functional mode as signed off
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_design_area
report_corners groute $build/groute_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/groute_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/groute_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/groute_electrical.txt

write_db $build/groute.odb
write_def $build/groute.def
