# Setup slack by group of endpoints, and the SLVT share, at one corner in functional mode
#
# GROUP_DB names the database, GROUP_PARASITICS a SPEF file, or placement or global_routing for the
# layout tool's estimate, GROUP_OUT the table written, and VIEW_CORNER the corner loaded alone. The
# period is the level's (clk_period_ps in its settings), so a layout of one level can be timed at
# another level's period by naming that level.
source flow/corners.tcl
set corner $::env(VIEW_CORNER)

read_db $::env(GROUP_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clock_root]] > 0}]
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
if {$::env(GROUP_PARASITICS) in {placement global_routing}} {
    estimate_parasitics -$::env(GROUP_PARASITICS)
} else {
    read_spef -corner $corner $::env(GROUP_PARASITICS)
}

# Unit of a register, by its name
proc unit_of {name} {
    foreach {unit patterns} {
        "sorter leaves"        {u_sorter.g_leaf*}
        "sorter stage 1"       {u_sorter.g_s1*}
        "sorter stage 2"       {u_sorter.g_s2*}
        "sorter stage 3, root" {u_sorter.g_s3* u_sorter.u_root*}
        "sorter, other"        {u_sorter.*}
        "grant loop"           {u_grant_loop.* u_queue_ctrl.* u_func_state.*}
        "intake tag path"      {u_tag_intake.*}
        "intake, configuration" {u_intake.* u_config.*}
        "egress, headers, credits" {u_egress.* u_hdr_store.* u_credit_gate.*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return "other"
}

# Group of a path: ports by their name, clock gate enables, SRAM inputs, then the capturing unit
proc group_of {endpoint startpoint} {
    if {[string first / $endpoint] < 0} {
        foreach prefix {eg_ in_ cr_ scan_} {
            if {[string match ${prefix}* $endpoint]} { return "outputs ${prefix}*" }
        }
        return "outputs, other"
    }
    if {[string first / $startpoint] < 0} {
        foreach prefix {in_ cr_ scan_ rst_} {
            if {[string match ${prefix}* $startpoint]} { return "inputs ${prefix}*" }
        }
        return "inputs, other"
    }
    set inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {[string match ICG* [$master getName]]} {
        return "clock gate enables"
    }
    if {[$master isBlock]} {
        return "SRAM inputs"
    }
    return [unit_of $inst]
}

set worst [dict create]
set count [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set group [group_of [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]]
    dict incr count $group
    if {![dict exists $failing $group]} { dict set failing $group 0 }
    if {$slack < 0} { dict incr failing $group }
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
    }
}

set out [open $::env(GROUP_OUT) w]
puts $out [format "# setup at %s in func, clk at %s ps, database %s, parasitics %s" $corner $::clk_period \
               $::env(GROUP_DB) $::env(GROUP_PARASITICS)]
puts $out [format "%-26s %10s %10s %10s" group endpoints worst_ps failing]
foreach group [lsort [dict keys $worst]] {
    puts $out [format "%-26s %10d %10.1f %10d" $group [dict get $count $group] [dict get $worst $group] \
                   [dict get $failing $group]]
}

# Threshold voltage of the logic cells (taps aside), and of the flip-flops among them. Synthesis
# names its combinational cells without their unit, so the share is given for the whole block.
set cells 0
set slvt 0
set flops 0
set slvt_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} continue
    incr cells
    set flop [string match SDFH* $master]
    incr flops $flop
    if {$vt eq "SL"} {
        incr slvt
        incr slvt_flops $flop
    }
}
puts $out ""
puts $out [format "logic cells %d, SLVT %d (%.1f%%); flip-flops %d, SLVT %d" $cells $slvt \
               [expr {100.0 * $slvt / $cells}] $flops $slvt_flops]
close $out
puts "group-slack: wrote $::env(GROUP_OUT)"
