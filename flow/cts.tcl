# Clock tree: root at the sorter's centre, SRAM clocks on the register tree, then timing repair
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

read_db $build/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
hook_session

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 to M7, which have 12 to
# 20, so its wires are priced as M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clocks
# Each macro clock pin sits behind its own clock gate, which the tree builder balances like the
# gates of the register groups, so the macros need no tree of their own.
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        error "cts: [[$pin getInst] getName] has its clock pin on the clock net, without its clock gate"
    }
}

# Root
# The sorter holds half of the registers and the longest paths, so the clock enters the tree
# at the centre of its registers.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match $sorter_pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set root_x [expr {$sum_x / $count / $dbu}]
set root_y [expr {$sum_y / $count / $dbu}]
insert_buffer -net [$clock_net getName] -buffer_cell $clock_buffer_cell -location [list $root_x $root_y] \
    -buffer_name clock_root -net_name clock_root
set root [[lindex [$clock_net getITerms] 0] getInst]
set_dont_touch [get_cells [$root getName]]
puts [format "cts: root %s at %.1f %.1f um, the centre of %d sorter registers" [$root getName] $root_x $root_y $count]

# Tree
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_max_slew

detailed_placement

# Constraints again, with the tree
# The SDC now propagates the clock and counts the port delays from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The scan enable is left free, so that shift paths get hold repair as well.
unset_case_analysis [get_ports scan_en]

# Timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# Reports, in functional mode as signed off
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_corners cts $build/cts_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/cts_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/cts_electrical.txt

# Clock figures: arrival and skew at the registers, and the slowest edge on any clock net
set slowest 0.0
set slowest_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set sta_pin [get_pins $name]
        set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin $name
        }
    }
}
set out [open $build/cts_clock.txt w]
puts $out [format "root %s %.1f %.1f" [$root getName] $root_x $root_y]
puts $out "registers (clock, first, last, skew, slew in ps): [hook_clock_figures]"
puts $out [format "slowest clock pin: %.1f ps at %s" $slowest $slowest_pin]
close $out
puts [format "cts: slowest clock edge %.1f ps at %s" $slowest $slowest_pin]

write_db $build/cts.odb
write_def $build/cts.def
