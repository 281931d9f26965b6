# Port slack of the routed block at one corner (VIEW_CORNER), in functional mode as signed off
source flow/corners.tcl
set out $::env(READBACK_DIR)
set corner $::env(VIEW_CORNER)

read_db $::env(READBACK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(READBACK_SPEF)

# Reference edge of the port budgets
# The SDC takes the budgets from the register nearest the mean clock arrival. Its name is read
# back from the constraints as set, because the choice is made before the parasitics are read.
write_sdc -no_timestamp $out/block_$corner.sdc
set file [open $out/block_$corner.sdc]
set constraints [read $file]
close $file
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints -> reference]} {
    error "no input delay with a reference pin in the functional constraints"
}
set reference_pin [get_pins $reference]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set file [open $out/block_$corner.txt w]
puts $file "corner $corner"
puts $file "reference_pin $reference"
puts $file [format "reference_late_ps %.3f" [get_property $reference_pin arrival_max_rise]]
puts $file [format "reference_early_ps %.3f" [get_property $reference_pin arrival_min_rise]]
puts $file [format "die_um %.4f %.4f %.4f %.4f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
}]]
close $file

# Worst slack through each port, with and without the credit for the common clock path
# The output budgets count from a register inside the block, whose clock path shares the tree's
# trunk with the launching register. A timing view can't carry that credit.
proc slack_figure {port side} {
    set slack [get_property $port slack_$side]
    if {$slack eq "INF" || abs($slack) > 1e20} {
        return ""
    }
    return [format %.3f $slack]
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set figures {}
foreach name $ports {
    set port [get_ports $name]
    dict set figures $name [list [slack_figure $port max] [slack_figure $port min]]
}
set ::sta_crpr_enabled 0
foreach name $ports {
    set port [get_ports $name]
    dict lappend figures $name [slack_figure $port max] [slack_figure $port min]
}
set ::sta_crpr_enabled 1

# Pins as placed, and the slack figures (ps)
set file [open $out/block_$corner.csv w]
puts $file "port,direction,layer,xmin_um,ymin_um,xmax_um,ymax_um,setup_ps,hold_ps,setup_without_credit_ps,hold_without_credit_ps"
foreach name $ports {
    set bterm [$block findBTerm $name]
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set box_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.4f [expr {double($value) / $dbu}]
            }]
            puts $file [join [list $name $direction [[$box getTechLayer] getName] {*}$box_um {*}[dict get $figures $name]] ,]
        }
    }
}
close $file
puts "readback block $corner: [llength $ports] ports, reference $reference"
