# Power grid: rails, straps up to M9, a macro grid over the SRAMs and the bump feed points
source flow/setup.tcl
set build $::env(BUILD_DIR)

read_db $build/pins.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps stand on a checkerboard of bump_pitch, centred on the outline with every pad inside it,
# VDD and VSS alternating.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Core grid
# M5 and M7 run north-south, M6 and M8 east-west, M9 north-south under the bumps.
#
# The pitches come from the drop budget, 2.4% of the supply per rail at peak power (3% at 1.25 times
# peak). The placed netlist at a toggle rate of 0.2, with the SRAMs at 3.0 and 1.2 mW, takes 62 mW at
# the slow corner. The clock tree and the bench's own activity are still to come, so we size the grid
# for twice that, 124 mW, or J = 4.5 uA/um2 over the outline. A strap of r ohm/um that collects a band
# p wide drops J p r L^2 / 8 midway between the straps above it, L apart, and a bump spreads its
# current I into the M8/M9 mesh of sheet resistance Rs with I Rs / 2pi (ln(b/a) - 1/2), for a pad
# of radius a and a feed area of radius b:
#
#   level     width  pitch  r or Rs        drop at 124 mW
#   M1+M2     0.018  0.54   28 ohm/um      0.4 mV  (between M5 straps 7.2 um apart)
#   M5        0.12   7.2    3.9 ohm/um     0.8 mV  (M6 7.2 um apart)
#   M6        0.288  7.2    1.3 ohm/um     0.6 mV  (M7 10.8 um apart)
#   M7        0.544  10.8   0.74 ohm/um    0.5 mV  (M8 10 um apart)
#   M8, M9    2.0    10     1.7 ohm/sq     3.4 mV  (a = 8 um, b = 32 um)
#
# That is 5.7 mV, or 0.9% of 0.63 V. The closed forms leave out vias, cut rows and the macros'
# shadows. With M6 at 10.8 um the placed design read a third more drop, so M5 and M6 stay at
# 7.2 um. The first routed layout read 2.9% (VDD) and 3.0% (VSS) at 77 mW with 1.6 um M8 and M9
# straps, worst at the register files. Straps of the layers' maximum width of 2.0 um and the
# register files' own grid below brought the same layout to 1.7% and 1.9%. M8 and M9 carry no
# signals, so they are dense at no cost in tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 2.0 -extend_to_boundary
# Each bump column gets a VDD strap a quarter pitch west of it and a VSS strap a quarter pitch east.
set m9_offset [expr {fmod($bump_x0 - $m9_pitch / 4 - $core_lx + 10 * $m9_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 stand 34 nm apart, and the deck wants 45 nm between V6 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Cuts of V8 closer than this break the wide-wire rule of M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# Dense M5 straps cross the horizontal M4 supply pins of every bank and reach the core's M6.
define_pdn_grid -name sram -macro -cells $bank_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing [expr {$sram_m5_pitch / 2 - $m5_width}] -pitch $sram_m5_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Register file grid
# A register file draws about as much as a bank (its two clock pins toggle in every cycle, and the
# limits add 1.2 mW) from a tenth of the area. With only the core's M6 and M7 over it, its M5-M6
# and M6-M7 via rows carried the current of the whole macro, and copy I read 2.9% at peak power.
# Its own M5, M6 and M7 straps spread that current over more vias before it reaches M8.
define_pdn_grid -name regfile -macro -cells $state_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width $m5_width -spacing [expr {$regfile_m5_pitch / 2 - $m5_width}] -pitch $regfile_m5_pitch -offset 0.3
add_pdn_stripe -grid regfile -layer M6 -width $m6_width -spacing [expr {$regfile_m6_pitch / 2 - $m6_width}] -pitch $regfile_m6_pitch -offset 0.3
add_pdn_stripe -grid regfile -layer M7 -width $m7_width -spacing [expr {$regfile_m7_pitch / 2 - $m7_width}] -pitch $regfile_m7_pitch -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen

# Bump feed points
# Each bump feeds the M9 straps of its own net that pass under its pad.
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        }
    }
}
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
        set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
        foreach x [lsort -unique -real [dict get $straps $net]] {
            if {abs($x - $bump_x) > $bump_pad / 2} continue
            for {set dy [expr {2 - $bump_pad / 2}]} {$dy <= $bump_pad / 2 - 2} {set dy [expr {$dy + 3}]} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $dy}]]
            }
        }
    }
}
set out [open $build/bumps.toml w]
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
    if {![llength [dict get $sources $net]]} { error "no M9 strap of $net lies under its bumps" }
    puts $out "$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
puts "bumps: $columns x $rows on a $bump_pitch um checkerboard, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
write_def $build/pdn.def
