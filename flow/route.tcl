# Detailed routing, antenna check and fill
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
hook_session
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
# Every row is filled before detailed routing, so the router sees the M1 shapes of the decaps.
# Each threshold flavour has its own fillers, which continue its implant next to its cells.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $build/route_placement.rpt

# Detailed routing
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
set violations [detailed_route_num_drvs]

# Antennas
# The ASAP7 technology LEF has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $build/route_antenna.rpt]

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def

# Reports on extracted wires, in functional mode as signed off
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -for_timing
report_design_area
report_corners route $build/route_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/route_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/route_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/route_electrical.txt
puts "route: $violations router violations, $antennas antenna violations"
