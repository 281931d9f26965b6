# Placement: global placement, scan stitching, then detailed placement and timing repair
source flow/setup.tcl
set build $::env(BUILD_DIR)

read_db $build/scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is left free here, so that shift paths are timed and repaired too; the
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Global placement
global_placement -timing_driven -density $place_density -skip_io
source flow/scan_stitch.tcl
source flow/spares.tcl

# Port buffers
# Each port gets a buffer of its own, so that the outside driver and load meet one pin.
buffer_ports -inputs -outputs

# Buffering and legal placement
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Supplies of the new buffers
global_connect
set open_supplies [open $build/place_supply.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            puts $open_supplies "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
close $open_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/place_grid_$net.rpt
}

# Reports, in functional mode as signed off
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place_paths.txt
report_wns -digits 1
report_tns -digits 1
check_setup -verbose > $build/place_check_setup.txt
check_placement -verbose -report_file_name $build/place_check_placement.rpt
report_check_types -max_slew -max_capacitance -violators > $build/place_electrical.txt

# Threshold mix of the logic cells (taps aside)
set vt_counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} { dict incr vt_counts $vt }
}
set logic_cells [tcl::mathop::+ {*}[dict values $vt_counts]]
puts [format "vt: LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $vt_counts L] [dict get $vt_counts SL] \
          [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}] [dict get $vt_counts R]]

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
