# Clock insertion delay and skew of the final layout at one corner (VIEW_CORNER) in one mode (CLOCK_MODE)
#
# Each corner gets a session of its own, because the latencies of several corners loaded together mix.
source flow/corners.tcl
set build $::env(BUILD_DIR)
set mode $::env(CLOCK_MODE)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set process [lindex [dict values $corners] 0]

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $build/final.spef

# The derates of the mode are taken off, so that the figures are those of the tree itself.
unset_timing_derate

# Clock pins of registers and macros
# The clock gates' own clock pins are nodes of the tree, not its leaves. A register file's write
# clock has no register behind it in its Liberty view, so the macros' pins are taken by pin type.
set block [ord::get_db_block]
set registers {}
set macros {}
set unclocked {}
proc take_pin {pin group} {
    set name [get_full_name $pin]
    if {[llength [get_property $pin clocks]] == 0} {
        lappend ::unclocked $name
    } else {
        dict set ::$group $name [get_property $pin arrival_max_rise]
    }
}
# Spare flip-flops have their clock pins on a tie cell, so they are left out.
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        take_pin $pin registers
    }
}

# The way from a macro clock pin back to the clock port, through buffers, inverters and the clock
# pins of clock gates: the gates passed, nearest first, or a fault where the way stops.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
proc trace_to_clock {pin} {
    set gates {}
    for {set step 0} {$step < 200} {incr step} {
        set net [get_nets -of_objects $pin]
        if {$net in {"" NULL}} {
            return [list fault "[get_full_name $pin] is on no net"]
        }
        set ports [get_ports -of_objects $net -filter "direction == input"]
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $ports] == 1 && [llength $drivers] == 0} {
            set port [get_full_name $ports]
            if {$port in $::clock_sources} {
                return [list gates $gates]
            }
            return [list fault "the port $port is no clock source"]
        }
        if {[llength $drivers] != 1 || [llength $ports]} {
            return [list fault "net [get_full_name $net] has [llength $drivers] drivers and [llength $ports] ports"]
        }
        set cell [get_property $drivers instance]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set pin $inputs
        } elseif {[get_property $cell is_clock_gate]} {
            lappend gates [get_full_name $cell]
            set pin {}
            foreach input $inputs {
                if {[get_property [get_property $input liberty_port] is_clock]} {
                    set pin $input
                }
            }
        } else {
            return [list fault "stops at [get_full_name $drivers] ([get_property $cell ref_name])"]
        }
        if {[llength $pin] != 1} {
            return [list fault "[get_full_name $cell] has no single clock input"]
        }
    }
    return [list fault "more than 200 cells before the clock port"]
}

set untraced {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        take_pin $pin macros
        set name [get_full_name $pin]
        lassign [trace_to_clock $pin] kind trace
        if {$kind eq "fault"} {
            lappend untraced "$name: $trace"
            dict set macro_gates $name ?
        } else {
            dict set macro_gates $name [expr {[llength $trace] ? [join $trace " "] : "-"}]
        }
    }
}

# Figures of a group of pins: count, min, max, mean, skew and the first and last pin
proc spread {arrivals} {
    set count [dict size $arrivals]
    if {$count == 0} {
        return [list 0 0 0 0 0 - -]
    }
    set first ""
    set last ""
    set sum 0.0
    dict for {name arrival} $arrivals {
        if {$first eq "" || $arrival < [dict get $arrivals $first]} {
            set first $name
        }
        if {$last eq "" || $arrival > [dict get $arrivals $last]} {
            set last $name
        }
        set sum [expr {$sum + $arrival}]
    }
    set low [dict get $arrivals $first]
    set high [dict get $arrivals $last]
    return [list $count $low $high [expr {$sum / $count}] [expr {$high - $low}] $first $last]
}

lassign [spread $registers] register_count register_min register_max register_mean register_skew register_first register_last
lassign [spread $macros] macro_count macro_min macro_max macro_mean macro_skew macro_first macro_last
set offset_min [expr {$macro_count ? $macro_min - $register_mean : 0}]
set offset_max [expr {$macro_count ? $macro_max - $register_mean : 0}]

# Verdict
set faults {}
if {$register_count == 0} {
    lappend faults "no clocked register"
}
if {$register_skew > $skew_limit} {
    lappend faults [format "register skew %.1f ps over %s ps" $register_skew $skew_limit]
}
if {$macro_skew > $skew_limit} {
    lappend faults [format "macro skew %.1f ps over %s ps" $macro_skew $skew_limit]
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] clock pins unclocked, such as [lindex $unclocked 0]"
}
foreach trace $untraced {
    lappend faults "macro clock pin not traced to the clock, $trace"
}
set result [expr {[llength $faults] ? "fail" : "pass"}]

# One row for the table, and the pins behind the figures in the log
set clock [get_name [lindex [all_clocks] 0]]
set out [open $build/clock_report/${process}_$mode.csv w]
puts $out [join [list $process $mode $clock \
    $register_count [format %.1f $register_min] [format %.1f $register_max] [format %.1f $register_mean] [format %.1f $register_skew] \
    $macro_count [format %.1f $macro_min] [format %.1f $macro_max] [format %.1f $macro_mean] [format %.1f $macro_skew] \
    [format %.1f $offset_min] [format %.1f $offset_max] [llength $unclocked] $skew_limit $result] ,]
close $out

# Each macro clock pin with the gate it comes through and its arrival
set out [open $build/clock_report/macro_pins_${process}_$mode.csv w]
dict for {name gates} $macro_gates {
    set arrival [expr {[dict exists $macros $name] ? [format %.1f [dict get $macros $name]] : "-"}]
    puts $out [join [list $process $mode $name $gates $arrival] ,]
}
close $out

puts [format "clock_report %s %s: registers %d, %.1f to %.1f ps, mean %.1f, skew %.1f (earliest %s, latest %s)" \
          $process $mode $register_count $register_min $register_max $register_mean $register_skew $register_first $register_last]
puts [format "clock_report %s %s: macros %d, %.1f to %.1f ps, mean %.1f, skew %.1f (earliest %s, latest %s)" \
          $process $mode $macro_count $macro_min $macro_max $macro_mean $macro_skew $macro_first $macro_last]
dict for {name gates} $macro_gates {
    set arrival [expr {[dict exists $macros $name] ? [format "%.1f ps" [dict get $macros $name]] : "unclocked"}]
    set way [expr {$gates eq "-" ? "without a clock gate" : $gates eq "?" ? "not traced" : "through $gates"}]
    puts "clock_report $process $mode: macro pin $name $way, $arrival"
}
foreach name [lrange $unclocked 0 19] {
    puts "clock_report $process $mode: unclocked $name"
}
foreach fault $faults {
    puts "clock_report $process $mode: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
