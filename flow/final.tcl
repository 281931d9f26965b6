# Final database for sign-off: DEF, netlist, parasitics, abstract, constraints and timing at both corners
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
hook_session

# Sign-off reads the DEF; both are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# The hand-off netlist leaves out the cells without logic: fillers, decaps and taps.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

# The netlist for the chip's LVS keeps the supply pins and every cell with devices, taps and
# decaps too; fillers hold none.
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $build/final_pg.v
write_abstract_lef -bloat_occupied_layers $build/final.lef
write_sdc -no_timestamp $build/final.sdc

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. It is read once for
# each corner, so that both time the extracted wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/final.spef
}

# Reports, in functional mode as signed off
report_design_area
report_corners final $build/final_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
report_clock_skew -setup > $build/final_clock.txt
report_clock_latency >> $build/final_clock.txt

# Clock pins of registers and macros
# Sign-off allows 60 ps at the typical corner; the tree is built to meet that at the slow one,
# whose edges are the slowest of the session.
set slowest 0.0
set slowest_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
        incr over
    }
}
set out [open $build/final_clock.txt a]
puts $out "registers (clock, first, last, skew, slew in ps): [hook_clock_figures]"
puts $out [format "slowest clock pin: %.1f ps at %s, %d pins over 60 ps" $slowest $slowest_pin $over]
close $out
puts [format "final: slowest clock pin %.1f ps at %s, %d pins over 60 ps" $slowest $slowest_pin $over]
