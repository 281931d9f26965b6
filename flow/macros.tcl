# Macro placement from the data flow: header banks east, function state copy I west and copy G under the banks
source flow/setup.tcl
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Instances of a master whose names match, in the order of their names
proc macros_of {block master pattern} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc size_of {inst dbu} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Snap down to the site grid of the core, then place
proc put {inst x y orient} {
    global core_lx core_ly site_width row_height
    set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set banks [macros_of $block $bank_master $bank_pattern]
set copy_i [macros_of $block $state_master $copy_i_pattern]
set copy_g [macros_of $block $state_master $copy_g_pattern]
if {[llength $banks] != 4 || [llength $copy_i] != 2 || [llength $copy_g] != 2} {
    error "expected 4 banks and 2 + 2 function state macros, found [llength $banks], [llength $copy_i] and [llength $copy_g]"
}

# Header banks
# Two pairs stand flush with the north core edge. In each pair the first is mirrored (MY), so its pins
# (all on the macro's west edge) face the second's across a shared channel for the hold buffers.
lassign [size_of [lindex $banks 0] $dbu] bank_width bank_height
set field_width [expr {4 * $bank_width + 2 * $bank_channel + 2 * $macro_halo}]
set x [expr {$core_ux - $east_margin - $field_width}]
set bank_y [expr {$core_uy - $bank_height}]
set bank_field_x $x
set channels {}
foreach {first second} $banks {
    put $first $x $bank_y MY
    lappend channels [expr {$x + $bank_width + $bank_channel / 2}]
    set x [expr {$x + $bank_width + $bank_channel}]
    put $second $x $bank_y R0
    set x [expr {$x + $bank_width + 2 * $macro_halo}]
}

# Function state copy G
# Flush with the south core edge as a facing pair under the first bank pair. A core too low for
# that puts one macro under each pin channel instead, where only the banks' halos overlap it.
lassign [size_of [lindex $copy_g 0] $dbu] state_width state_height
if {$core_uy - $core_ly >= $bank_height + $macro_halo + $state_height} {
    put [lindex $copy_g 0] $bank_field_x $core_ly MY
    put [lindex $copy_g 1] [expr {$bank_field_x + $state_width + $bank_channel}] $core_ly R0
} else {
    foreach inst $copy_g center $channels orient {MY R0} {
        put $inst [expr {$center - $state_width / 2}] $core_ly $orient
    }
}

# Function state copy I
# Stacked at mid-height against the west core edge, pins facing east towards the intake tag path.
# pins.tcl keeps the intake pins off the edge in front of it.
set y [expr {($core_ly + $core_uy) / 2 - $state_height - $macro_halo}]
put [lindex $copy_i 0] [expr {$core_lx + $copy_i_x}] $y MY
put [lindex $copy_i 1] [expr {$core_lx + $copy_i_x}] [expr {$y + $state_height + 2 * $macro_halo}] MY

# Halos
# The rows within the halo are cut and the taps laid again, so no cell can stand there.
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst [concat $banks $copy_i $copy_g] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
tapcell_ripup
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach inst [concat $banks $copy_i $copy_g] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $build/macros.odb
write_def $build/macros.def
