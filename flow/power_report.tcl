# Power of a final layout at the typical corner in functional mode, on the activity of one workload
source flow/corners.tcl
set name $::env(POWER_NAME)
set out_dir $::env(POWER_DIR)
set corner [lindex [dict keys $corners] 0]

read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(POWER_SPEF)

# The constraints take clk's period from the level's settings and the simulation from its design
# description, and the two must agree.
set clock_ps [get_property [get_clocks clk] period]
set bench_ps [expr {1e3 * $::env(POWER_PERIOD_NS)}]
if {abs($clock_ps - $bench_ps) > 0.5} {
    puts [format "power: FAIL clk is at %.1f ps in the constraints and %.1f ps in the simulation" $clock_ps $bench_ps]
    exit 1
}
puts [format "power: clk at %.1f ps" $clock_ps]

# Activity over the workload's window
# read_vcd takes the window in the dump's own time steps, which its header gives.
set file [open $::env(POWER_VCD)]
set header ""
while {[gets $file line] >= 0 && ![string match {*$enddefinitions*} $line] && [string length $header] < 4000} {
    append header " " $line
}
close $file
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
    puts "power: FAIL no time scale in the first lines of $::env(POWER_VCD)"
    exit 1
}
set steps_per_ns [expr {[dict get {s 1e-9 ms 1e-6 us 1e-3 ns 1.0 ps 1e3 fs 1e6} $unit] / $step}]
lassign $::env(POWER_WINDOW_NS) begin_ns end_ns
set begin [expr {round($begin_ns * $steps_per_ns)}]
set end [expr {round($end_ns * $steps_per_ns)}]
puts "power: $name activity from $begin_ns to $end_ns ns"

# The dump holds the nets of the flat netlist, so each pin takes the activity of its net.
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)
report_activity_annotation > $out_dir/$name.annotation.txt
set file [open $out_dir/$name.annotation.txt]
set annotation [read $file]
close $file
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "power: FAIL the annotation report of $name cannot be read"
    exit 1
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {100.0 * $annotated / max(1, $pins)}]
puts [format "power: activity of %.1f%% of %d pins from the dump" $annotated_pct $pins]

report_power -corner $corner -digits 6 > $out_dir/$name.power.txt
set file [open $out_dir/$name.power.txt]
set report [read $file]
close $file
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> report_internal report_switching report_leakage report_total]} {
    puts "power: FAIL no total in the power report of $name"
    exit 1
}

# Instance table
# The table has sign-off's columns, in watts. Each SRAM instance also gets the power that the limits
# give it, on top of its Liberty power, as sign-off counts it.
set macro_mw [dict create {*}$::env(POWER_MACRO_MW)]
set out [open $out_dir/$name.tsv w]
puts $out [join {instance cell internal_w switching_w leakage_w total_w} \t]
set sums {0.0 0.0 0.0 0.0}
set cells 0
set macros 0
set macro_watts 0.0
foreach cell [get_cells *] {
    set power [sta::instance_power $cell $corner]
    set master [get_property $cell ref_name]
    puts $out [join [list [get_full_name $cell] $master {*}$power] \t]
    set sums [lmap sum $sums value $power {expr {$sum + $value}}]
    incr cells
    if {[dict exists $macro_mw $master]} {
        set macro_watts [expr {$macro_watts + 1e-3 * [dict get $macro_mw $master]}]
        incr macros
    }
}
close $out
lassign $sums internal switching leakage table_watts
set total_watts [expr {$table_watts + $macro_watts}]

set out [open $out_dir/$name.summary w]
puts $out "workload,begin_ns,end_ns,pins,annotated_pct,internal_mw,switching_mw,leakage_mw,table_mw,report_mw,macros,macro_limits_mw,total_mw"
puts $out [join [list $name $begin_ns $end_ns $pins [format %.2f $annotated_pct] \
                     [format %.4f [expr {1e3 * $internal}]] [format %.4f [expr {1e3 * $switching}]] \
                     [format %.4f [expr {1e3 * $leakage}]] [format %.4f [expr {1e3 * $table_watts}]] \
                     [format %.4f [expr {1e3 * $report_total}]] $macros [format %.4f [expr {1e3 * $macro_watts}]] \
                     [format %.4f [expr {1e3 * $total_watts}]]] ,]
close $out
puts [format "power: %s %.2f mW, of which %.2f mW in %d cells (%.2f mW of it leakage) and %.2f mW for %d SRAMs by the limits" \
          $name [expr {1e3 * $total_watts}] [expr {1e3 * $table_watts}] $cells [expr {1e3 * $leakage}] \
          [expr {1e3 * $macro_watts}] $macros]

set status 0
if {$annotated_pct < 95.0} {
    puts [format "power: FAIL the dump gives the activity of only %.1f%% of the pins" $annotated_pct]
    set status 1
}
if {abs($table_watts - $report_total) > 1e-3 * $report_total} {
    puts [format "power: FAIL the instances add up to %.4f mW, report_power gives %.4f mW" \
              [expr {1e3 * $table_watts}] [expr {1e3 * $report_total}]]
    set status 1
}
if {$macros == 0} {
    puts "power: FAIL no SRAM instance of the limits' masters ([dict keys $macro_mw])"
    set status 1
}
exit $status
