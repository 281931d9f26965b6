# Routed database with one setup path made to fail at the slow corner, for the ECO test
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
hook_session
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract_all {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $spef
    }
}

proc endpoint_slack {pin corner} {
    set path [lindex [find_timing_paths -path_delay max -to $pin -scenes $corner] 0]
    get_property $path slack
}

extract_all $build/eco_test_route.spef

# Worst setup path at the slow corner
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -scenes slow] 0]
set endpoint_pin [get_property $path endpoint]
set endpoint [get_full_name $endpoint_pin]
set before [dict create]
foreach corner [dict keys $corners] {
    dict set before $corner [endpoint_slack $endpoint_pin $corner]
}

# Its driver: of the gates on the path that have a smaller size, the one whose smallest size
# costs the path most, found by trying each on the extracted wires. The smallest size is the least
# area that is not dont_use, in the gate's own threshold where there is one.
set driver ""
set weakest [dict get $before slow]
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $inst]
    set area [get_property $master area]
    set flavour [lindex [split [get_name $master] _] end]
    set smaller {}
    foreach cell [sta::find_equiv_cells $master] {
        if {[get_property $cell dont_use] || [get_property $cell area] >= $area} continue
        set same [expr {[lindex [split [get_name $cell] _] end] eq $flavour}]
        lappend smaller [list [get_property $cell area] [expr {!$same}] [get_name $cell]]
    }
    if {![llength $smaller]} continue
    set smallest [lindex [lsort -real -index 0 [lsort -integer -index 1 $smaller]] 0 2]
    replace_cell $inst $smallest
    set slack [endpoint_slack $endpoint_pin slow]
    replace_cell $inst [get_name $master]
    if {$slack < $weakest} {
        set weakest $slack
        set driver_inst $inst
        set driver [get_full_name $inst]
        set old_master [get_name $master]
        set new_master $smallest
    }
}
if {$driver eq ""} {
    error "eco_weaken: unable to weaken, no gate on the path to $endpoint has a smaller size that costs slack"
}

# Downsizing and routing
# The smaller cell has its pins elsewhere, so the driver's nets lose their wires and are routed again.
global_route -start_incremental
replace_cell $driver_inst $new_master
set block [ord::get_db_block]
foreach iterm [[$block findInst $driver] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_test_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
set violations [detailed_route_num_drvs]
write_db $build/route.odb
write_def $build/route.def

# Slack of the weakened path on its new wires
extract_all $build/eco_test_route.spef
set out [open $build/eco_test_path.txt w]
puts $out "endpoint $endpoint"
puts $out "driver $driver"
puts $out "masters $old_master $new_master"
puts $out "router_violations $violations"
foreach corner [dict keys $corners] {
    set after [endpoint_slack $endpoint_pin $corner]
    dict set weakened $corner $after
    puts $out [format "slack %s %.1f %.1f" $corner [dict get $before $corner] $after]
    puts [format "eco_weaken: %s %s %s -> %s, slack at %s %.1f -> %.1f ps" \
              $endpoint $driver $old_master $new_master $corner [dict get $before $corner] $after]
}
close $out
if {[dict get $weakened slow] >= 0} {
    error "eco_weaken: unable to weaken, $endpoint still has [dict get $weakened slow] ps at the slow corner"
}
