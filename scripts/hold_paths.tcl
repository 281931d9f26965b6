# Full hold paths through chosen pins, in the set-up of flow/hold_endpoints.tcl
#
# HOLD_PINS lists the pins, one a line, and HOLD_PATHS names the report written. The other
# variables are those of flow/hold_endpoints.tcl, which also writes its endpoint table.
source flow/hold_endpoints.tcl
set_cmd_units -time ps -capacitance fF

set report $::env(HOLD_PATHS)
file delete $report
foreach pin [split [string trim $::env(HOLD_PINS)] \n] {
    set stream [open $report a]
    puts $stream "=== $pin"
    close $stream
    report_checks -path_delay min -corner $corner -through [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 4 >> $report
}
