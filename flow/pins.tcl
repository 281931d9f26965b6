# Pins: intake, clock, reset and scan-in on the west edge, egress, credit return and scan-out on the east edge
source flow/setup.tcl
set build $::env(BUILD_DIR)

read_db $build/macros.odb

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set west [ports_matching $west_pins]
set east [ports_matching $east_pins]
set placed [llength [concat $west $east]]
set signals [llength [ports_matching *]]
if {$placed != $signals} {
    error "$signals ports, but only $placed of them belong to the west or east edge"
}

# No pins north or south, nor on the west edge in front of copy I and its halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
exclude_io_pin_region -region top:* -region bottom:*
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $state_master || ![string match $copy_i_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set low [expr {double([$box yMin]) / $dbu - $macro_halo}]
    set high [expr {double([$box yMax]) / $dbu + $macro_halo}]
    exclude_io_pin_region -region left:$low-$high
}

# The clock enters at mid-height, and each scan chain's pins face the middle of its band. These
# pins take the upper pin layer, which passes over copy I.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set layer [lindex $pin_layers end]
place_pin -pin_name clk -layer $layer -location [list 0 [expr {$core_ly + $core_height / 2}]] -force_to_die_boundary
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set y [expr {$core_ly + ($chain + 0.5) * $core_height / $scan_chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# Every other pin
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/pins.odb
write_def $build/pins.def
