# Floorplan: the fixed outline, rows and taps
source flow/setup.tcl
set build $::env(BUILD_DIR)

foreach lef $lef_files { read_lef $lef }
read_verilog $build/synth.v
link_design alkaid_wfq

# Cell area of the scan netlist
# Flip-flops are counted at the area of the scan twins that scan_swap.tcl gives them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# Rounded up to whole rows; twice the height is also a whole number of sites.
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set derived_rows [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_height))}]

# The outline has been fixed since RTL freeze, so that the bump feed points and the macro places
# stay put. A netlist that has grown by more than two rows' worth stops here for a new outline.
set rows $core_rows
if {$derived_rows > $rows + 2} {
    error "the scan netlist needs $derived_rows rows at [expr {100 * $core_utilization}]% and the fixed outline has $rows"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_aspect * $core_height / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows, %d derived), utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height $rows $derived_rows [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks
source $platform/openRoad/make_tracks.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/floorplan.odb
write_def $build/floorplan.def
