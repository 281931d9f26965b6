# Scan chains stitched by location, sourced by place.tcl after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {int($scan_column * $dbu)}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc pin_y {block name} {
    lassign [[$block findBTerm $name] getFirstPinLocation] ok x y
    return $y
}

# Flip-flops and their places
# A flip-flop behind a clock gate is ordered by the centre of its gate's group, so that each group
# is stitched as one run. Hops between registers of one gate see no clock skew and need no hold
# buffer, which hops between gates placed apart in the tree would.
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set group [$inst getName]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set group [[$driver getInst] getName]
    }
    dict lappend groups $group [list $inst $x $y]
}
set flops {}
set group_index 0
dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    foreach member $members {
        lappend flops [list {*}$member $centre_x $centre_y $group_index]
    }
    incr group_index
}
set count [llength $flops]
set flops [lsort -integer -index 4 $flops]

# Ports, south to north
set inputs {}
set outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend inputs [list "scan_in\[$chain\]" [pin_y $block "scan_in\[$chain\]"]]
    lappend outputs [list "scan_out\[$chain\]" [pin_y $block "scan_out\[$chain\]"]]
}
set inputs [lsort -integer -index 1 $inputs]
set outputs [lsort -integer -index 1 $outputs]

# The flip-flops are cut into bands of equal count from south to north. Each band is walked west to
# east in columns, up one column and down the next, so chain i runs from the i-th scan_in pin on the
# west edge to the i-th scan_out pin on the east edge, both counted from the south.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set out [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $flops $first $last]

    # Serpentine order
    set order {}
    foreach flop $band {
        lassign $flop inst x y centre_x centre_y group
        set column [expr {$centre_x / $column_width}]
        set own_column [expr {$x / $column_width}]
        lappend order [list $inst $column [expr {$column % 2 ? -$centre_y : $centre_y}] $group \
            $own_column [expr {$own_column % 2 ? -$y : $y}]]
    }
    set order [lsort -integer -index 5 $order]
    set order [lsort -integer -index 4 $order]
    set order [lsort -integer -index 3 $order]
    set order [lsort -integer -index 2 $order]
    set order [lsort -integer -index 1 $order]

    # Stitch from scan_in to scan_out
    set in_port [lindex $inputs $chain 0]
    set out_port [lindex $outputs $chain 0]
    set previous [port_net $block $in_port]
    puts $out "chain $chain $in_port $out_port [llength $order]"
    foreach item $order {
        set inst [lindex $item 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        puts $out "  [$inst getName]"
    }

    # The RTL ties scan_out low; the tie goes and a buffer drives the port from the last flip-flop.
    set port_net [port_net $block $out_port]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {[$tie getMaster] ne $tie_low} { error "$out_port is driven by [$tie getName], not by a tie cell" }
        odb::dbInst_destroy $tie
    }
    set last_flop [lindex $order end 0]
    set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$drive findITerm A] connect $previous
    [$drive findITerm Y] connect $port_net
    lassign [$last_flop getLocation] x y
    $drive setLocation $x $y
    $drive setPlacementStatus PLACED
}
close $out
puts "scan: $count flip-flops in $scan_chains chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}]"
global_connect
