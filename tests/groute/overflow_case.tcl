# Tiny case for the overflow check of global routing (GROUTE_CASE clean, first or incremental)
set case $::env(GROUTE_CASE)
set scratch $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)
source flow/route_overflow.tcl

# Netlist
# A chain of 300 buffers, which placement lays out short, so that the routes fit on a few tracks.
set netlist [open $scratch/overflow_case.v w]
puts $netlist "module overflow_case (input in, output out);"
set previous in
for {set index 0} {$index < 300} {incr index} {
    puts $netlist "  wire n$index;"
    puts $netlist "  BUFx2_ASAP7_75t_L b$index (.A($previous), .Y(n$index));"
    set previous n$index
}
puts $netlist "  assign out = $previous;"
puts $netlist "endmodule"
close $netlist

# Floorplan and placement
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog $scratch/overflow_case.v
link_design overflow_case
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 1 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement

# Layers
# M2 and M3 alone, with most of their tracks taken off, and fewer still in the case whose first
# route must overflow
set_routing_layers -signal M2-M3
set adjustment [expr {$case eq "first" ? 0.95 : 0.8}]
set_global_routing_layer_adjustment M2 $adjustment
set_global_routing_layer_adjustment M3 $adjustment

global_route_checked "global routing" $scratch/overflow_congestion.rpt

# Edit
# Cells trade places in random pairs, which stretches the chain across the die: a few pairs in
# the clean case, and enough in the other to overflow the incremental route.
global_route -start_incremental
set instances [[ord::get_db_block] getInsts]
expr {srand(3)}
set pairs [expr {$case eq "incremental" ? 150 : 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set first [lindex $instances [expr {int(rand() * [llength $instances])}]]
    set second [lindex $instances [expr {int(rand() * [llength $instances])}]]
    set location [$first getLocation]
    $first setLocation {*}[$second getLocation]
    $second setLocation {*}$location
}
detailed_placement
global_route_checked "incremental global routing" $scratch/overflow_incremental_congestion.rpt \
    -end_incremental
