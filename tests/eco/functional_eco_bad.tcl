# A layout that no metal-only ECO may give: the ECO's inverter moved four sites to the right, and a
# new inverter eight sites to the left of its old place, from the test's ECO result
set build $::env(BUILD_DIR)
set bad $::env(FUNCTIONAL_ECO_BAD)

read_db $build/final.odb
set block [ord::get_db_block]

set gate ""
foreach iterm [[$block findNet eg_err_corr] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set gate [$iterm getInst]
    }
}
if {$gate eq "" || ![string match spare_* [$gate getName]]} {
    error "functional_eco_bad: no spare drives eg_err_corr in $build/final.odb"
}

lassign [$gate getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$gate setDoNotTouch 0
$gate setLocation [expr {$x + 4 * $site}] $y

set added [odb::dbInst_create $block [$gate getMaster] functional_eco_added]
$added setOrient [$gate getOrient]
$added setLocation [expr {$x - 8 * $site}] $y
$added setPlacementStatus PLACED

file mkdir $bad
write_def $bad/final.def
puts "functional_eco_bad: [$gate getName] moved from $x $y by 4 sites, functional_eco_added placed 8 sites left of it"
