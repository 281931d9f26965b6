# Setup and hold slack at the enable and test pins of every clock gate, at one corner (VIEW_CORNER) in one mode (GATE_MODE)
source flow/corners.tcl
set mode $::env(GATE_MODE)
set out_dir $::env(GATE_TIMING_DIR)
set process [lindex [dict values $corners] 0]

read_db $::env(GATE_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(GATE_TIMING_SDC_DIR)/$mode.sdc
read_spef $::env(GATE_TIMING_SPEF)

# Slack of a gate pin in ps. A pin held by case analysis (scan_en at the test pins) has no path
# and is written as held at its value; one that is neither timed nor held is written as untimed.
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        return [format %.1f $slack]
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value eq "0" || $value eq "1"} {
        return "held $value"
    }
    return untimed
}

# Macro clock pins behind a gate, through the buffers and inverters of its tree
proc macro_clock_pins {gate_output} {
    set found {}
    set drivers [list $gate_output]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set net [get_nets -of_objects $driver]
        if {$net in {"" NULL}} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_property $load instance]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]
                      && [get_property [get_property $load liberty_port] is_clock]} {
                lappend found [get_full_name $load]
            }
        }
    }
    return [lsort $found]
}

# One row a gate. The table takes its name only when it is complete, so that a session that
# stops halfway leaves none.
set gates [get_cells -filter "ref_name =~ ICG*" *]
set table $out_dir/${process}_$mode.csv
set out [open $table.part w]
puts $out "corner,mode,gate,cell,macro_pin,ena_setup_ps,ena_hold_ps,se_setup_ps,se_hold_ps"
set macro_gates 0
foreach gate $gates {
    set pins [dict create]
    foreach pin [get_pins -of_objects $gate] {
        dict set pins [get_property $pin name] $pin
    }
    set macro_pins [macro_clock_pins [dict get $pins GCLK]]
    if {[llength $macro_pins]} {
        incr macro_gates
    }
    set row [list $process $mode [get_full_name $gate] [get_property $gate ref_name] \
                 [expr {[llength $macro_pins] ? [join $macro_pins " "] : "-"}]]
    foreach name {ENA SE} {
        foreach side {max min} {
            lappend row [pin_slack [dict get $pins $name] $side]
        }
    }
    puts $out [join $row ,]
}
close $out
file rename -force $table.part $table

puts "gate_timing $process $mode: [llength $gates] clock gates, $macro_gates of them before macro clock pins"
if {[llength $gates] == 0} {
    puts "gate_timing $process $mode: FAIL no clock gate (ICG*) in the design"
    exit 1
}
