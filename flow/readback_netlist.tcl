# A flat netlist and its parasitics linked as the top of a timing session, in functional mode
#
# READBACK_CELL names the module to link. The figures go to READBACK_FIGURES; with READBACK_REFERENCE,
# the figures of the build's own netlist and parasitics, the session also compares the two.
source flow/corners.tcl
set cell $::env(READBACK_CELL)
set netlist $::env(READBACK_NETLIST)
set spef $::env(READBACK_NETLIST_SPEF)
set figures_file $::env(READBACK_FIGURES)
set failures {}

# Netlist, linked from Liberty alone
read_verilog $netlist
if {[catch {link_design $cell} message]} {
    puts "FAIL link: module $cell of $netlist does not link ($message)"
    exit 1
}

# Parasitics, named for the linked cell
set file [open $spef]
set design ""
for {set count 0} {$count < 20 && [gets $file line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN "([^"]*)"} $line -> design]} {
        break
    }
}
close $file
if {$design ne $cell} {
    lappend failures "design: $spef is for design \"$design\", the linked cell is $cell"
}

# Both sessions read constraints/func.sdc, whose port budgets count from a register chosen by its
# clock arrival, so the parasitics are read first. The hand-off constraints were resolved in a
# session of the slow corner alone, and under them the fast setup slack reads 3.3 ps higher.
set ::clock_tree_built 1
read_spef $spef
read_sdc constraints/func.sdc

# Drivers without parasitics
# The SPEF leaves out the nets without wires, those of outputs that drive nothing (the adders'
# unused carries, the spares), so only a driver with a load counts against it.
set annotation_file [file rootname $figures_file]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set report [read $file]
close $file
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    set partial 0
}
set unloaded 0
set loaded {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
if {[llength $loaded]} {
    lappend failures "annotation: [llength $loaded] drivers with loads have no parasitics, [lrange $loaded 0 4] ..."
}
if {$partial} {
    lappend failures "annotation: $partial drivers have parasitics in part"
}

# Figures at both corners (ps)
set figures [dict create cell $cell design $design cells [llength [get_cells *]] nets [llength [get_nets *]] \
    unannotated_loaded [llength $loaded] unannotated_unloaded $unloaded partial $partial]
foreach corner [dict keys $corners] {
    dict set figures ${corner}_setup_wns_ps [format %.3f [worst_slack -max -corner $corner]]
    dict set figures ${corner}_setup_tns_ps [format %.3f [total_negative_slack -max -corner $corner]]
    dict set figures ${corner}_hold_wns_ps [format %.3f [worst_slack -min -corner $corner]]
    dict set figures ${corner}_hold_tns_ps [format %.3f [total_negative_slack -min -corner $corner]]
}
set file [open $figures_file w]
dict for {name value} $figures {
    puts $file "$name $value"
}
close $file

# Against the build's own netlist and parasitics
if {[info exists ::env(READBACK_REFERENCE)]} {
    set file [open $::env(READBACK_REFERENCE)]
    set reference [dict create {*}[read $file]]
    close $file
    set tolerance $::env(READBACK_NETLIST_TOLERANCE_PS)
    dict for {name value} $reference {
        if {$name in {cell design}} continue
        set ours [dict get $figures $name]
        if {[string match *_ps $name]} {
            if {abs($ours - $value) > $tolerance} {
                lappend failures "slack: $name $ours against $value in the build's own, over $tolerance ps apart"
            }
        } elseif {$ours != $value} {
            lappend failures "count: $name $ours against $value in the build's own"
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts [format "readback netlist: %s, %s linked with %d cells and %d nets, %d drivers with loads lack parasitics, %d without loads, setup %s ps, hold %s ps" \
    [expr {[llength $failures] ? "FAIL" : "pass"}] $cell [dict get $figures cells] [dict get $figures nets] \
    [llength $loaded] $unloaded [dict get $figures slow_setup_wns_ps] [dict get $figures fast_hold_wns_ps]]
if {[llength $failures]} {
    exit 1
}
