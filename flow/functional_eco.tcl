# Functional ECO on the spare cells of a signed-off layout, in metal and vias only
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set source $::env(FUNCTIONAL_ECO_SOURCE)
set description $::env(FUNCTIONAL_ECO)

proc fail {message} {
    puts "functional_eco: error: $message"
    exit 1
}

# Folders
# The new layout never lands on its source, nor on a layout that no functional ECO wrote.
if {![file exists $source/final.odb]} {
    fail "no signed-off database $source/final.odb"
}
if {[exec realpath -m $build] eq [exec realpath -m $source]} {
    fail "$build is the source folder, which the ECO never writes"
}
if {[file exists $build/final.odb] && ![file exists $build/functional_eco.txt]} {
    fail "$build holds a layout that no functional ECO wrote"
}
if {![file readable $description]} {
    fail "no ECO description $description"
}

# Description
# One change a line, # starts a comment:
#   net NAME                         a new net
#   split NET NEW_NET                the driver of NET moves to the new net NEW_NET, its loads stay
#   gate LABEL TYPE PIN=NET ...      a free spare of TYPE (INVx1 or INVx1_ASAP7_75t_L) nearest the
#                                    pins of those nets; inputs left out stay on the tie cell
#   connect INSTANCE/PIN NET         the pin moves to NET
#   disconnect INSTANCE/PIN          the pin is left open
set stream [open $description]
set number 0
set edits {}
set gates {}
set labels {}
foreach line [split [read $stream] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} continue
    set where "[file tail $description]:$number"
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        net - disconnect {
            if {[llength $arguments] != 1} {
                fail "$where: [lindex $words 0] takes one name"
            }
        }
        split - connect {
            if {[llength $arguments] != 2} {
                fail "$where: [lindex $words 0] takes two names"
            }
        }
        gate {
            if {[llength $arguments] < 3} {
                fail "$where: gate takes a label, a type and PIN=NET pairs"
            }
            set label [lindex $arguments 0]
            if {$label in $labels} {
                fail "$where: gate $label is named twice"
            }
            lappend labels $label
            set pins [dict create]
            foreach pair [lrange $arguments 2 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
                    fail "$where: $pair is no PIN=NET"
                }
                if {[dict exists $pins $pin]} {
                    fail "$where: pin $pin of gate $label is named twice"
                }
                dict set pins $pin $net
            }
            lappend gates [list $where $label [lindex $arguments 1] $pins]
            continue
        }
        default {
            fail "$where: unknown change [lindex $words 0]"
        }
    }
    lappend edits [list $where {*}$words]
}
close $stream
if {![llength $edits] && ![llength $gates]} {
    fail "$description holds no change"
}

read_db $source/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
hook_session
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

file mkdir $build
set report [open $build/functional_eco.txt w]
puts $report "Functional ECO of $source/final.odb by $description\n"

proc pin_name {pin} {
    if {[string match *dbBTerm $pin]} {
        return [$pin getName]
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
    return [expr {[string match spare_* [$inst getName]] && ![is_tie $inst]}]
}

proc find_net {name where} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "$where: no net $name"
    }
    if {[$net isSpecial]} {
        fail "$where: $name is a supply net"
    }
    if {[$net isDoNotTouch]} {
        fail "$where: net $name is dont_touch"
    }
    return $net
}

proc new_net {name where} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "$where: net $name exists already"
    }
    dict set ::touched $name 1
    return [odb::dbNet_create $::block $name]
}

proc find_pin {reference where} {
    set slash [string last / $reference]
    if {$slash < 1} {
        fail "$where: $reference is no INSTANCE/PIN"
    }
    set inst_name [string range $reference 0 [expr {$slash - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "$where: no instance $inst_name"
    }
    if {[is_spare $inst] || [is_tie $inst]} {
        fail "$where: $inst_name is a spare cell, which only a gate line takes"
    }
    if {[$inst isDoNotTouch]} {
        fail "$where: instance $inst_name is dont_touch"
    }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fail "$where: [[$inst getMaster] getName] has no signal pin [string range $reference [expr {$slash + 1}] end]"
    }
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        fail "$where: $reference is on the dont_touch net [[$iterm getNet] getName]"
    }
    return $iterm
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::touched [$net getName] 1
    }
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found $bterm
        }
    }
    return $found
}

# The incremental router follows every change from here on.
global_route -start_incremental
set touched [dict create]

# Net changes
foreach edit $edits {
    set arguments [lassign $edit where command]
    switch -- $command {
        net {
            new_net [lindex $arguments 0] $where
            puts $report "$where: new net [lindex $arguments 0]"
        }
        split {
            lassign $arguments name new_name
            set net [find_net $name $where]
            set driver [drivers $net]
            if {[llength $driver] != 1} {
                fail "$where: net $name has [llength $driver] drivers, and split takes one"
            }
            if {![string match *dbITerm $driver]} {
                fail "$where: net $name is driven by the port [$driver getName], and split moves only a cell's pin"
            }
            if {[[$driver getInst] isDoNotTouch]} {
                fail "$where: net $name is driven by the dont_touch instance [[$driver getInst] getName]"
            }
            if {[llength [$net getBTerms]] + [llength [$net getITerms]] == 1} {
                fail "$where: net $name has no load"
            }
            move_pin $driver [new_net $new_name $where]
            puts $report "$where: [pin_name $driver] moves from $name to the new net $new_name"
        }
        connect {
            lassign $arguments reference name
            set iterm [find_pin $reference $where]
            set net [find_net $name $where]
            if {[$iterm getNet] eq $net} {
                fail "$where: $reference is on $name already"
            }
            set old [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
            move_pin $iterm $net
            puts $report "$where: $reference moves from $old to $name"
        }
        disconnect {
            set reference [lindex $arguments 0]
            set iterm [find_pin $reference $where]
            if {[$iterm getNet] eq "NULL"} {
                fail "$where: $reference is open already"
            }
            set old [[$iterm getNet] getName]
            move_pin $iterm NULL
            puts $report "$where: $reference leaves $old"
        }
    }
}

# Spare cells
# A spare is free while every input is on a tie cell and no output is connected.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL"} {
            return 0
        } else {
            foreach driver [drivers $net] {
                if {![string match *dbITerm $driver] || ![is_tie [$driver getInst]]} {
                    return 0
                }
            }
        }
    }
    return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
if {![dict size $spares]} {
    fail "$source/final.odb has no spare cells"
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_nets [dict create]
set outputs {}

# Each gate takes the free spare of its type with the least Manhattan distance summed over the
# pins of its nets, in the order of the description.
foreach gate $gates {
    lassign $gate where label type pins
    set masters [lsearch -all -inline -exact [dict keys $spares] $type]
    if {![llength $masters]} {
        set masters [lsearch -all -inline -glob [dict keys $spares] ${type}_*]
    }
    if {[llength $masters] != 1} {
        fail "$where: no spare type matches $type; spares are [join [lsort [dict keys $spares]] {, }]"
    }
    set master [lindex $masters 0]

    set nets [dict create]
    set points {}
    set output 0
    dict for {pin name} $pins {
        set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
            fail "$where: $master has no signal pin $pin"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output 1
        }
        set net [find_net $name $where]
        dict set nets $pin $net
        foreach iterm [$net getITerms] {
            if {![is_tie [$iterm getInst]]} {
                lappend points [centre $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend points [centre $bterm]
        }
    }
    if {!$output} {
        fail "$where: gate $label drives no net"
    }

    set best ""
    set best_cost inf
    foreach inst [dict get $spares $master] {
        if {![free_spare $inst]} continue
        lassign [centre $inst] x y
        set cost 0
        foreach point $points {
            incr cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        }
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        fail "$where: no free spare $master is left for gate $label"
    }

    # Spares and their tie nets are dont_touch, which odb enforces on every connection; the flag
    # is lifted for the change and set again afterwards.
    $best setDoNotTouch 0
    set connections {}
    dict for {pin net} $nets {
        set iterm [$best findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old isDoNotTouch]} {
            $old setDoNotTouch 0
            dict set tie_nets [$old getName] $old
        }
        move_pin $iterm $net
        lappend connections $pin=[$net getName]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend outputs [pin_name $iterm]
        }
    }
    $best setDoNotTouch 1
    lassign [$best getLocation] x y
    set average [expr {[llength $points] ? double($best_cost) / [llength $points] / $dbu : 0.0}]
    puts $report [format "%s: gate %s is %s (%s) at %.3f %.3f um, %s, %.1f um on average to %d pins" \
                      $where $label [$best getName] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                      [join $connections " "] $average [llength $points]]
}

# Drivers
# Every changed net keeps one driver, unless it has lost all its pins.
set changed [lsort [dict keys $touched]]
foreach name $changed {
    set net [$block findNet $name]
    set driver [drivers $net]
    set count [expr {[llength [$net getBTerms]] + [llength [$net getITerms]]}]
    if {[llength $driver] > 1} {
        fail "net $name would have [llength $driver] drivers: [join [lmap pin $driver {pin_name $pin}] {, }]"
    }
    if {![llength $driver] && $count} {
        fail "net $name would have no driver for its $count pins"
    }
    if {[llength $driver] && $count == 1 && ![dict exists $tie_nets $name]} {
        puts $report "Note: net $name drives nothing now."
    }
}

# Routing of the changed nets
# Their old wires no longer meet the pins, so they are destroyed and the nets routed anew. The
# tie nets are among them, since their wires still reach the inputs that left them.
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set congestion $build/functional_eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [file exists $congestion]
detailed_route -output_drc $build/functional_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/functional_eco_antenna.rpt]
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}

# Database, DEF and netlists as in the final stage, written ahead of extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $build/final_pg.v

# Timing on the new wires, with the paths through each gate
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/final.spef
}
report_corners eco $build/functional_eco_timing.txt
foreach pin $outputs {
    report_checks -through [get_pins $pin] -path_delay min_max -digits 1 >> $build/functional_eco_timing.txt
}

set summary "[llength $gates] gates on spares, [llength $changed] nets routed again, $violations router violations,\
             $antennas antenna violations"
puts $report "\nNets routed again"
foreach name $changed {
    puts $report "  $name"
}
if {$overflow} {
    puts $report "\nIncremental global routing left overflow, listed in functional_eco_congestion.rpt."
}
puts $report "\n$summary"
close $report
puts "functional_eco: $summary"
