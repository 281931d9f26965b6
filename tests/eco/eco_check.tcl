# The weakened path of the ECO test after the ECO stage, timed on a fresh extraction of eco.odb
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

set in [open $build/eco_test_path.txt]
foreach line [split [read $in] \n] {
    switch -- [lindex $line 0] {
        endpoint { set endpoint [lindex $line 1] }
        slack { dict set weakened [lindex $line 1] [lindex $line 3] }
    }
}
close $in

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
hook_session

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_test_check.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/eco_test_check.spef
}

# Brackets in the name are escaped, so that they match themselves.
set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
if {[llength $pin] != 1} {
    error "eco_check: no single pin $endpoint in eco.odb"
}

set failures {}
set out [open $build/eco_test_result.txt w]
foreach corner [dict keys $corners] {
    set path [lindex [find_timing_paths -path_delay max -to $pin -scenes $corner] 0]
    set slack [get_property $path slack]
    set line [format "%s %s: setup slack %.1f ps (weakened %.1f ps), design %.1f ps" $endpoint $corner $slack \
                  [dict get $weakened $corner] [worst_slack -max -corner $corner]]
    puts $out $line
    puts "eco_check: $line"
    if {$slack < 0} {
        lappend failures "setup at $corner $slack ps"
    }
}

drt::check_drc -output_file $build/eco_test_drc_check.rpt
set violations [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
puts $out "router violations in eco.odb: $violations"
puts "eco_check: router violations in eco.odb: $violations"
if {$violations > 0} {
    lappend failures "$violations router violations"
}
close $out

if {[llength $failures]} {
    error "eco_check: FAIL at $endpoint: [join $failures {, }]"
}
puts "eco_check: PASS"
