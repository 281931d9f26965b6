# The overflow hook on stub outputs of a route: one track left, none left, and no table
source $::env(LAYOUT_HOOKS)

set header {[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
M4             1081391        271280           25.09%             1 /  0 /  1
---------------------------------------------------------------------------------------}
set cases [list \
    "$header\nTotal          5941866       1101972           18.55%             1 /  0 /  1\n" 1 \
    "$header\nTotal          5941866       1101972           18.55%             0 /  0 /  0\n" 0 \
    "\[INFO GRT-0009\] rerouting 8 nets.\n\[INFO GRT-0014\] Routed nets: 301\n" ""]

set failed 0
foreach {output expected} $cases {
    set overflow [hook_route_overflow $output]
    if {$overflow ne $expected} {
        puts "overflow-stub: FAIL read '$overflow', expected '$expected'"
        set failed 1
    }
}
if {$failed} {
    error "overflow-stub: the hook misread a stub"
}
puts "overflow-stub: PASS"
