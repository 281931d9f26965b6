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

# Gates on a path that have a smaller size, each with the smallest one: the least area that is
# not dont_use, in the gate's own threshold where there is one
proc smallest_size {master} {
    set area [get_property $master area]
    set flavour [lindex [split [get_name $master] _] end]
    set smaller {}
    foreach cell [sta::find_equiv_cells $master] {
        if {[get_property $cell dont_use] || [get_property $cell area] >= $area} continue
        set same [expr {[lindex [split [get_name $cell] _] end] eq $flavour}]
        lappend smaller [list [get_property $cell area] [expr {!$same}] [get_name $cell]]
    }
    if {![llength $smaller]} {
        return ""
    }
    return [lindex [lsort -real -index 0 [lsort -integer -index 1 $smaller]] 0 2]
}

# The same gate in a slower threshold voltage, with the same footprint and pins: SLVT to LVT, LVT
# to RVT
proc slower_threshold {master} {
    set name [get_name $master]
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set cell [get_lib_cells -quiet [string range $name 0 end-[string length $from]]$to]
            return [expr {[llength $cell] ? [get_name [lindex $cell 0]] : ""}]
        }
    }
    return ""
}

# Gates are made smaller (ECO_WEAKEN_MODE=size, the default) or moved to a slower threshold
# voltage (threshold), which keeps every pin where the router left it.
set weaker_cell smallest_size
if {[info exists ::env(ECO_WEAKEN_MODE)] && $::env(ECO_WEAKEN_MODE) eq "threshold"} {
    set weaker_cell slower_threshold
}

# Greedy downsizing of one path's gates on the extracted wires, the costliest first, until the
# path fails by 5 ps or no gate is left. Returns {slack {instance old new} ...}; the cells stay
# downsized only when the path fails.
proc weaken {endpoint_pin start_slack} {
    set path [lindex [find_timing_paths -path_delay max -to $endpoint_pin -scenes slow] 0]
    set cells {}
    set weakest $start_slack
    while {$weakest > -5.0} {
        set best ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            if {[lsearch -exact [lmap cell $cells {lindex $cell 0}] [get_full_name $inst]] >= 0} continue
            set master [get_lib_cells -of_objects $inst]
            set smallest [$::weaker_cell $master]
            if {$smallest eq ""} continue
            replace_cell $inst $smallest
            set slack [endpoint_slack $endpoint_pin slow]
            replace_cell $inst [get_name $master]
            if {$best eq "" || $slack < [lindex $best 0]} {
                set best [list $slack $inst [get_name $master] $smallest]
            }
        }
        if {$best eq "" || [lindex $best 0] >= $weakest} break
        lassign $best weakest inst old_master new_master
        replace_cell $inst $new_master
        lappend cells [list [get_full_name $inst] $old_master $new_master]
        set path [lindex [find_timing_paths -path_delay max -to $endpoint_pin -scenes slow] 0]
    }
    if {$weakest > -5.0} {
        foreach cell [lreverse $cells] {
            replace_cell [get_cells [string map {[ \\[ ] \\]} [lindex $cell 0]]] [lindex $cell 1]
        }
        return [list $weakest]
    }
    return [list $weakest {*}$cells]
}

# The first of the 20 worst setup paths at the slow corner that the downsizing makes fail, after
# ECO_WEAKEN_SKIP such paths whose downsized cells the router could not reach cleanly
set skip 0
if {[info exists ::env(ECO_WEAKEN_SKIP)] && $::env(ECO_WEAKEN_SKIP) ne ""} {
    set skip $::env(ECO_WEAKEN_SKIP)
}
set weakened_cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow] {
    set endpoint_pin [get_property $path endpoint]
    set endpoint [get_full_name $endpoint_pin]
    set before [dict create]
    foreach corner [dict keys $corners] {
        dict set before $corner [endpoint_slack $endpoint_pin $corner]
    }
    set result [weaken $endpoint_pin [dict get $before slow]]
    if {[llength $result] > 1} {
        if {$skip > 0} {
            foreach cell [lreverse [lrange $result 1 end]] {
                replace_cell [get_cells [string map {[ \\[ ] \\]} [lindex $cell 0]]] [lindex $cell 1]
            }
            incr skip -1
            continue
        }
        set weakened_cells [lrange $result 1 end]
        break
    }
}
if {![llength $weakened_cells]} {
    error "eco_weaken: unable to weaken, no gate sizes make any of the 20 worst paths fail"
}

# Downsizing and routing
# The smaller cells have their pins elsewhere, so their nets lose their wires and are routed again.
# The sizes go back first and change again inside the incremental routing, which follows them.
set block [ord::get_db_block]
foreach cell $weakened_cells {
    [$block findInst [lindex $cell 0]] swapMaster [[ord::get_db] findMaster [lindex $cell 1]]
}
global_route -start_incremental
foreach cell $weakened_cells {
    replace_cell [get_cells [string map {[ \\[ ] \\]} [lindex $cell 0]]] [lindex $cell 2]
    foreach iterm [[$block findInst [lindex $cell 0]] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_test_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "eco_weaken: router violations, $violations left after routing the downsized cells of $endpoint"
}
write_db $build/route.odb
write_def $build/route.def

# Slack of the weakened path on its new wires
extract_all $build/eco_test_route.spef
set out [open $build/eco_test_path.txt w]
puts $out "endpoint $endpoint"
foreach cell $weakened_cells {
    puts $out "driver [join $cell { }]"
}
puts $out "router_violations $violations"
foreach corner [dict keys $corners] {
    set after [endpoint_slack $endpoint_pin $corner]
    dict set weakened $corner $after
    puts $out [format "slack %s %.1f %.1f" $corner [dict get $before $corner] $after]
    puts [format "eco_weaken: %s, %d gates downsized, slack at %s %.1f -> %.1f ps" \
              $endpoint [llength $weakened_cells] $corner [dict get $before $corner] $after]
}
close $out
if {[dict get $weakened slow] >= 0} {
    error "eco_weaken: unable to weaken, $endpoint still has [dict get $weakened slow] ps at the slow corner"
}
