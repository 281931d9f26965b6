# Global route that stops the flow on overflow

# Each route is judged by the overflow in the router's final congestion table, and the congestion
# report file lists the crowded gcells. A route that prints no table stops the flow as well,
# since its overflow is then unknown.
proc global_route_checked {step report args} {
    file delete $report
    tee -variable output [list global_route -verbose -congestion_report_file $report {*}$args]
    set overflow [hook_route_overflow $output]
    if {$overflow eq ""} {
        error "groute: $step printed no congestion table, so its overflow is unknown"
    }
    if {$overflow > 0} {
        error "groute: $step left $overflow tracks of overflow, and the crowded gcells are listed\
               in $report"
    }
    if {[file exists $report]} {
        error "groute: $step wrote the congestion report $report, though its table shows no\
               overflow"
    }
    puts "groute: $step left no overflow"
}
