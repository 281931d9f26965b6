# Static IR drop of the final layout at the typical corner, at IR_SCALE times the power of the peak workload
source flow/corners.tcl
set build $::env(BUILD_DIR)
set out_dir $build/ir_map
set scale $::env(IR_SCALE)
set limit_pct $::env(IR_LIMIT_PCT)
set corner [lindex [dict keys $corners] 0]
# TT supply (V)
set supply 0.70

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/final.spef
source $platform/setRC.tcl

# M8 and M9 resistance
# setRC.tcl leaves them out, and the grid solver stops on a layer without resistance. The
# extraction rules give both at their minimum width, in the same unit as setRC.tcl.
set rules [open $platform/rcx_patterns.rules]
set metal ""
set lines_left 0
while {[gets $rules line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> number]} {
        set metal M$number
        set lines_left 2
    } elseif {$lines_left > 0 && [incr lines_left -1] == 0 && $metal in {M8 M9}} {
        set resistance [lindex $line 3]
        set_layer_rc -layer $metal -resistance $resistance
        puts "ir_map: $metal resistance $resistance per um from the extraction rules"
    }
}
close $rules

# Workload activity over its steady window
# read_vcd takes the window in the dump's own time steps, which its header gives.
set file [open $::env(IR_VCD)]
set header ""
while {[gets $file line] >= 0 && ![string match {*$enddefinitions*} $line] && [string length $header] < 4000} {
    append header " " $line
}
close $file
regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit
set steps_per_ns [expr {[dict get {s 1e-9 ms 1e-6 us 1e-3 ns 1.0 ps 1e3 fs 1e6} $unit] / $step}]
lassign $::env(IR_WINDOW_NS) begin_ns end_ns
set begin [expr {round($begin_ns * $steps_per_ns)}]
set end [expr {round($end_ns * $steps_per_ns)}]
puts "ir_map: activity from $begin_ns to $end_ns ns of the workload"
read_vcd -scope $::env(IR_VCD_SCOPE) -begin_time $begin -end_time $end $::env(IR_VCD)
report_activity_annotation > $out_dir/annotation.txt
set file [open $out_dir/annotation.txt]
set annotation [read $file]
close $file
regexp {vcd\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "ir_map: activity of %.1f%% of the pins from the workload" $annotated_pct]

# Instance power
# Each SRAM instance gets the power that the limits give it at the peak workload's rate on top of
# its Liberty power, as sign-off counts it.
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set peak_watts 0.0
foreach cell [get_cells *] {
    set watts [lindex [sta::instance_power $cell $corner] 3]
    set master [get_property $cell ref_name]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
    }
    set peak_watts [expr {$peak_watts + $watts}]
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$scale * $watts}] -corner $corner
}
puts [format "ir_map: peak workload %.2f mW, analysed at %.2f mW" [expr {1e3 * $peak_watts}] [expr {1e3 * $scale * $peak_watts}]]

# Outline and macros for the picture
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_dir/outline.csv w]
puts $out "kind,name,x0,y0,x1,y1"
set die [$block getDieArea]
puts $out [format "die,%s,%.3f,%.3f,%.3f,%.3f" [$block getName] \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

# Bump feed points
# Each point stands on an M9 strap under a bump pad, and is as wide as the strap.
set file [open $build/bumps.toml]
set bumps [read $file]
close $file
set rails [dict create VDD $supply VSS 0.0]
dict for {rail volts} $rails {
    regexp -line "^$rail = (.*)\$" $bumps -> points
    set out [open $out_dir/$rail.sources w]
    set count 0
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $out "$x, $y, $m9_width, $volts"
        incr count
    }
    close $out
    puts "ir_map: $rail fed at $count points"
}

# Drop on each rail
set results {}
dict for {rail volts} $rails {
    analyze_power_grid -net $rail -corner $corner -vsrc $out_dir/$rail.sources -voltage_file $out_dir/$rail.voltage.csv
    set file [open $out_dir/$rail.voltage.csv]
    gets $file
    set worst -1.0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [list $x $y $inst]
        }
    }
    close $file
    lassign $worst_at x y inst
    set pct [expr {100.0 * $worst / $supply}]
    set result [expr {$pct > $limit_pct ? "fail" : "pass"}]
    lappend results [list $rail [format %.2f [expr {1e3 * $scale * $peak_watts}]] [format %.2f [expr {1e3 * $worst}]] \
                         [format %.3f $pct] $x $y $inst $limit_pct $result]
    puts [format "ir_map: %s worst drop %.2f mV (%.3f%% of %.2f V) at %s %s, %s; limit %s%%: %s" \
              $rail [expr {1e3 * $worst}] $pct $supply $x $y $inst $limit_pct $result]
}

set out [open $out_dir/ir_map.csv w]
puts $out "rail,power_mw,worst_drop_mv,worst_drop_pct,x_um,y_um,instance,limit_pct,result"
foreach row $results {
    puts $out [join $row ,]
}
close $out

if {$annotated_pct < 95.0} {
    puts [format "ir_map: FAIL the workload gives the activity of only %.1f%% of the pins" $annotated_pct]
    exit 1
}
foreach row $results {
    if {[lindex $row end] ne "pass"} {
        exit 1
    }
}
