# Spare cells for metal-only changes, sourced by place.tcl after global placement and scan stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {int($spare_tile * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {([$core xMax] - $core_x + $tile - 1) / $tile}]

proc region_of {name} {
    foreach region $::spare_regions {
        foreach pattern [set ::spare_region_$region] {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    return ""
}

# Logic cells, and the named registers that mark each tile with their region
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set key [expr {($y - $core_y) / $tile * $columns + ($x - $core_x) / $tile}]
    lappend cells [list $x $y $key]
    set region [region_of [$inst getName]]
    if {$region ne ""} {
        lappend marks($key) $region
    }
}

# Each marked tile goes to the region with most registers in it, an unmarked one to the nearest
# marked tile.
set owners [dict create]
foreach key [array names marks] {
    set best_count 0
    foreach region $spare_regions {
        set count [llength [lsearch -all -exact $marks($key) $region]]
        if {$count > $best_count} {
            set best_count $count
            dict set owners $key $region
        }
    }
}
set marked [dict keys $owners]
foreach cell $cells {
    set key [lindex $cell 2]
    if {[dict exists $owners $key]} continue
    set best_distance inf
    foreach other $marked {
        set distance [expr {abs($other % $columns - $key % $columns) + abs($other / $columns - $key / $columns)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $other
        }
    }
    dict set owners $key [dict get $owners $nearest]
}
foreach region $spare_regions {
    set region_cells($region) {}
}
foreach cell $cells {
    lassign $cell x y key
    lappend region_cells([dict get $owners $key]) [list $x $y]
}

# Sites of a region's clusters
# The region's cells are cut in two along the longer side, in proportion to the clusters that each
# part gets, until one cluster is left. Its site is the cell nearest the medians of its part, so
# clusters follow the density of the logic and never land under a macro.
proc cluster_sites {cells count} {
    set by_x [lsort -integer -index 0 $cells]
    set by_y [lsort -integer -index 1 $cells]
    if {$count == 1} {
        set middle [expr {[llength $cells] / 2}]
        set median_x [lindex $by_x $middle 0]
        set median_y [lindex $by_y $middle 1]
        set best_distance inf
        foreach cell $cells {
            lassign $cell x y
            set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set site [list $x $y]
            }
        }
        return [list $site]
    }
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set left [expr {$count / 2}]
    set cut [expr {[llength $cells] * $left / $count}]
    return [concat [cluster_sites [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                [cluster_sites [lrange $sorted $cut end] [expr {$count - $left}]]]
}

# Clusters for each region, in proportion to its logic cells
set logic_cells [llength $cells]
set cluster_size [tcl::mathop::+ {*}[dict values $spare_cluster]]
set clusters [expr {max(1, round($spare_share * $logic_cells / $cluster_size))}]
set counted 0
set given 0
foreach region $spare_regions {
    incr counted [llength $region_cells($region)]
    set share [expr {round(double($clusters) * $counted / $logic_cells) - $given}]
    incr given $share
    set region_clusters($region) $share
}

# Cells side by side from the site, inputs on the cluster's tie cell
set tie_master [$db findMaster $spare_tie]
set spare_names {}
set tie_nets {}
foreach region $spare_regions {
    if {$region_clusters($region) == 0} continue
    set number 0
    foreach site [cluster_sites $region_cells($region) $region_clusters($region)] {
        lassign $site x y
        set prefix "spare_${region}_$number"
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spare_names ${prefix}_tie
        lappend tie_nets ${prefix}_low
        incr x [$tie_master getWidth]
        set index 0
        dict for {master_name count} $spare_cluster {
            set master [$db findMaster $master_name]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master ${prefix}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        [$inst findITerm [$mterm getName]] connect $low
                    }
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend spare_names ${prefix}_$index
                incr x [$master getWidth]
                incr index
            }
        }
        incr number
    }
}

# Kept from repair and resizing
# A dont_touch flip-flop on the clock net stops the tree builder. A spare one has its clock pin on
# the tie net, so the builder never sees it.
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_nets]
global_connect

set summary {}
foreach region $spare_regions {
    lappend summary "$region $region_clusters($region) ([llength $region_cells($region)] cells)"
}
puts [format "spares: %d clusters of %d cells for %d logic cells, %s" $clusters $cluster_size $logic_cells \
          [join $summary ", "]]
