# Pins: every signal pin where the pin file puts it, the same in every layout
source flow/setup.tcl
set build $::env(BUILD_DIR)

read_db $build/macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin file
set plan [dict create]
set faults {}
set columns {}
set stream [open $pin_file]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [lmap field [split $line ,] { string trim $field }]
    if {$columns eq ""} {
        set columns $fields
        foreach column {port edge layer x y width height} {
            if {$column ni $columns} { error "$pin_file:$number: the column line lacks $column" }
        }
        continue
    }
    if {[llength $fields] != [llength $columns]} {
        lappend faults "line $number has [llength $fields] fields, expected [llength $columns]"
        continue
    }
    set row [dict create]
    foreach column $columns field $fields { dict set row $column $field }
    set port [dict get $row port]
    if {![string is double -strict [dict get $row x]] || ![string is double -strict [dict get $row y]] ||
        ![string is double -strict [dict get $row width]] || ![string is double -strict [dict get $row height]]} {
        lappend faults "$port has a position or size that is no number (line $number)"
        continue
    }
    if {[dict exists $plan $port]} {
        lappend faults "$port is listed twice (line $number)"
        continue
    }
    dict set plan $port $row
}
close $stream

# Every signal port of the design exactly once
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] $bterm }
}
set missing [lmap port [lsort -dictionary [dict keys $ports]] { if {[dict exists $plan $port]} continue; set port }]
set unknown [lmap port [dict keys $plan] { if {[dict exists $ports $port]} continue; set port }]
if {[llength $missing]} {
    lappend faults "[llength $missing] ports of the design are missing: [join [lrange $missing 0 7] {, }]"
}
if {[llength $unknown]} {
    lappend faults "[llength $unknown] ports are no ports of the design: [join [lrange $unknown 0 7] {, }]"
}

# Each pin on a track of its layer and against the west or east edge of the die
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set tracks [dict create]
foreach layer $pin_layers {
    dict set tracks $layer [dict create]
    foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] { dict set tracks $layer $y 1 }
}
dict for {port row} $plan {
    set layer [dict get $row layer]
    set y [expr {round([dict get $row y] * $dbu)}]
    set west [expr {round(([dict get $row x] - [dict get $row width] / 2) * $dbu)}]
    set east [expr {round(([dict get $row x] + [dict get $row width] / 2) * $dbu)}]
    if {![dict exists $tracks $layer]} {
        lappend faults "$port is on $layer, not on [join $pin_layers { or }]"
    } elseif {![dict exists $tracks $layer $y]} {
        lappend faults "$port at y [dict get $row y] is off the $layer tracks"
    }
    if {$west != [$die xMin] && $east != [$die xMax]} {
        lappend faults "$port at x [dict get $row x] is not against the west or east edge"
    }
}
if {[llength $faults]} {
    error "pin file $pin_file does not fit the design:\n  [join $faults "\n  "]"
}

# Placement
dict for {port row} $plan {
    place_pin -pin_name $port -layer [dict get $row layer] -location [list [dict get $row x] [dict get $row y]] \
        -pin_size [list [dict get $row width] [dict get $row height]]
}

# The tool must not have moved a pin off its place, nor changed its layer.
set moved {}
dict for {port row} $plan {
    set box [lindex [[lindex [[dict get $ports $port] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$box getTechLayer] getName] ne [dict get $row layer] ||
        abs($x - [dict get $row x]) > 1.0 / $dbu || abs($y - [dict get $row y]) > 1.0 / $dbu} {
        lappend moved [format "%s at (%.3f, %.3f) on %s" $port $x $y [[$box getTechLayer] getName]]
    }
}
if {[llength $moved]} {
    error "[llength $moved] pins are not where $pin_file puts them: [join [lrange $moved 0 7] {, }]"
}
puts "pins: [dict size $plan] pins placed from $pin_file"

write_db $build/pins.odb
write_def $build/pins.def
