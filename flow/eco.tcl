# Timing ECO on the routed layout: sizing and buffering, then routing of the changed nets
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]

read_db $build/route.odb
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
source $platform/setRC.tcl
hook_session
set_routing_layers -signal $signal_layers -clock $clock_layers

# The DEF as read stands for an unchanged database, and is written again after any change.
write_def $build/eco.def

# Shift mode
# Each corner gets a shift scene with that corner's libraries. The SRAMs' one view is read for
# both corners under the same library name, so either copy serves.
set_mode shift
dict for {corner process} $corners {
    set libraries [list $bank_master $state_master]
    foreach library [get_libs *_${process}_*] {
        lappend libraries [get_name $library]
    }
    define_scene shift_$corner -mode shift -liberty [lsort -unique $libraries]
}
read_sdc -mode shift constraints/shift.sdc
set_mode func

# Hold margin at the macros
# The macros' clock pins get eco_macro_hold_extra of hold uncertainty on top of the constraints',
# in both modes, because our hold slack at their inputs reads furthest above sign-off's.
proc hold_uncertainty {sdc} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    if {![regexp {set_clock_uncertainty -hold (\S+)} $text -> value]} {
        error "eco: $sdc sets no hold uncertainty"
    }
    return $value
}
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[llength [get_property $pin clocks]]} {
            lappend macro_clock_pins $pin
        }
    }
}
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {[hold_uncertainty constraints/$mode.sdc] + $eco_macro_hold_extra}] $macro_clock_pins
}
set_mode func
puts "eco: [llength $macro_clock_pins] macro clock pins with $eco_macro_hold_extra ps more hold uncertainty"

set scenes {}
foreach mode {func shift} prefix {"" shift_} {
    foreach corner [dict keys $corners] {
        lappend scenes [list $mode $corner $prefix$corner]
    }
}

# Parasitics
# One SPEF serves every scene, as in the final stage.
proc extract_all {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $spef
    }
}

# {mode corner} -> {setup_wns setup_tns hold_wns hold_tns slew cap fanout}, in ps and violations
proc measure {} {
    set figures [dict create]
    foreach entry $::scenes {
        lassign $entry mode corner scene
        set values [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        foreach limit {-max_slew -max_capacitance -max_fanout} {
            with_output_to_variable text {report_check_types -scenes $scene $limit -violators}
            lappend values [regexp -all {\(VIOLATED\)} $text]
        }
        dict set figures "$mode $corner" $values
    }
    return $figures
}

# What misses the margins or a limit, as {check mode corner}
proc misses {figures} {
    set found {}
    dict for {key values} $figures {
        lassign $values setup_wns setup_tns hold_wns hold_tns slew cap fanout
        if {$setup_wns < $::eco_setup_margin} { lappend found "setup $key" }
        if {$hold_wns < $::eco_hold_margin} { lappend found "hold $key" }
        if {$slew + $cap + $fanout > 0} { lappend found "electrical $key" }
    }
    return $found
}

proc slack_table {out title figures} {
    puts $out $title
    puts $out [format "  %-6s %-6s %10s %12s %10s %12s %6s %6s %7s" mode corner setup_wns setup_tns hold_wns hold_tns slew cap fanout]
    dict for {key values} $figures {
        puts $out [format "  %-6s %-6s %10.1f %12.1f %10.1f %12.1f %6d %6d %7d" {*}$key {*}$values]
    }
}

# {instance -> {master x y orient}} and {net -> {its pins, whether it has wires}}
proc layout_state {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [list [lsort $pins] [expr {[$net getWire] ne "NULL"}]]
    }
    return [list $cells $nets]
}

# An unchanged database is passed on byte for byte. The copy gets the time of writing, since make
# compares it with the stamp.
proc pass_through {report reason} {
    file copy -force $::build/route.odb $::build/eco.odb
    file mtime $::build/eco.odb [clock seconds]
    puts $report "\nNo change: $reason. eco.odb is route.odb unchanged, and no net was routed again."
    close $report
    puts "eco: no change, $reason"
    exit
}

# Timing before
extract_all $build/eco.spef
set before [measure]
set to_fix [misses $before]
set report [open $build/eco_changes.txt w]
puts $report "ECO on route.odb, margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps, and $eco_macro_hold_extra ps more at the macros' clock pins\n"
slack_table $report "Before, on extracted wires of route.odb (ps, and violations of the limits)" $before
if {![llength $to_fix]} {
    pass_through $report "nothing to fix"
}
puts "eco: to fix: [join $to_fix {, }]"
puts $report "\nTo fix: [join $to_fix {, }]"

# Repair
# Fillers and decaps give way to new and larger cells, and come back once the cells stand.
proc fill_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}
set fill_before [fill_count]
remove_fillers
lassign [layout_state] cells_before nets_before
global_route -start_incremental

# The repair works on the scenes of the mode of commands, so each mode with misses gets its own
# round. Setup repair keeps to threshold swaps, larger sizes and buffers. Hold repair is the
# layout tool's own, so that only the ends under the margin get cells.
if {$repair} {
    foreach mode {func shift} {
        set_mode $mode
        if {[lsearch -glob $to_fix "electrical $mode *"] >= 0} {
            repair_design
        }
        if {[lsearch -glob $to_fix "setup $mode *"] >= 0} {
            repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap,sizeup,buffer
        }
        if {[lsearch -glob $to_fix "hold $mode *"] >= 0} {
            hook_eco_hold_repair $eco_hold_margin
        }
    }
    set_mode func
}

# Placement of new and resized cells
# Every other cell is locked meanwhile, so that no unchanged cell moves and loses its wires.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Changes
lassign [layout_state] cells_after nets_after
set inserted {}
set resized {}
set moved {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend inserted $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    } elseif {[dict get $cells_before $name] ne $cell} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]

set touched [dict create]
foreach name [concat $inserted $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name net} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $net} {
        dict set touched $name 1
    }
}
set touched [lsort [dict keys $touched]]
if {![llength $touched] && ![llength $removed]} {
    pass_through $report [expr {$repair ? "the repair changed nothing" : "the repair was skipped"}]
}

# Routing of the changed nets
# Their old wires no longer meet the pins, so they are destroyed and the nets routed anew.
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The router writes its congestion report only where some gcell edge is left over its adjusted
# capacity. Unlike the global routing stage, the ECO goes on then, and the detailed router's
# violations judge the result.
set congestion $build/eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [file exists $congestion]
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/eco_antenna.rpt]

# Fill, as in the route stage
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
set fill_after [fill_count]
global_connect
check_placement -verbose -report_file_name $build/eco_placement.rpt

write_db $build/eco.odb
write_def $build/eco.def

# Timing after, on the new wires
extract_all $build/eco.spef
set after [measure]
set left [misses $after]

# Report
set summary "[llength $resized] resized, [llength $inserted] inserted, [llength $removed] removed, [llength $moved] moved,\
             [llength $touched] nets routed again, $violations router violations, $antennas antenna violations"
puts $report "\nChanges: $summary"
puts $report "Fill: $fill_before fillers and decaps removed, $fill_after placed again"
if {$overflow} {
    puts $report "Incremental global routing left overflow, listed in eco_congestion.rpt."
    puts "eco: incremental global routing left overflow, listed in $congestion"
}
puts $report "\nResized (instance, old master -> new master)"
foreach name $resized {
    puts $report "  $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
}
puts $report "\nInserted (instance, master, input nets -> output net)"
foreach name $inserted {
    set inst [$block findInst $name]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend outputs [$net getName]
        } else {
            lappend inputs [$net getName]
        }
    }
    puts $report "  $name [[$inst getMaster] getName] [join $inputs ,] -> [join $outputs ,]"
}
puts $report "\nRemoved (instance, master)"
foreach name $removed {
    puts $report "  $name [lindex [dict get $cells_before $name] 0]"
}
puts $report "\nMoved (instance, master, old x y -> new x y in DBU)"
foreach name $moved {
    puts $report "  $name [lindex [dict get $cells_after $name] 0] [lrange [dict get $cells_before $name] 1 2] -> [lrange [dict get $cells_after $name] 1 2]"
}
puts $report "\nNets routed again"
foreach name $touched {
    puts $report "  $name"
}
puts $report ""
slack_table $report "After, on extracted wires of eco.odb (ps, and violations of the limits)" $after
puts $report "\nLeft: [expr {[llength $left] ? [join $left {, }] : "nothing"}]"
close $report

puts "eco: $summary"
dict for {key values} $after {
    puts [format "eco: %-12s setup %7.1f -> %7.1f, hold %7.1f -> %7.1f ps" $key \
              [lindex [dict get $before $key] 0] [lindex $values 0] [lindex [dict get $before $key] 2] [lindex $values 2]]
}
puts "eco: left: [expr {[llength $left] ? [join $left {, }] : "nothing"}]"
