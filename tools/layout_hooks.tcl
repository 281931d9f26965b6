# laypnr's own commands and messages for the stages after placement, sourced by flow/cts.tcl to
# flow/final.tcl and flow/eco.tcl
# through LAYOUT_HOOKS. Another OpenROAD-compatible tool gets its own file with these procedures.

# Session settings
# laypnr's repairs also buffer nets against crosstalk, which no limit of ours asks for. The
# setting is kept in the database.
proc hook_session {} {
    set_signoff_parts -noise_cures 0
}

# Clock figures: {clock first_arrival last_arrival skew largest_slew} in ps, derates included
proc hook_clock_figures {} {
    return [cts::measure -by_clock]
}

# Hold repair of the ECO stage
# Only the ends under the margin get cells; the plain repair also pads ends that meet it narrowly.
proc hook_eco_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Overflow of a global route, from what the route printed
# Under -verbose laypnr ends each route, an incremental one too, with its final congestion table
# (GRT-0096), whose Total row ends in the overflow in tracks. Empty when no table was printed.
proc hook_route_overflow {output} {
    set total_row {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
    set overflow ""
    set in_table 0
    foreach line [split $output \n] {
        if {[string match {*GRT-0096*} $line]} {
            set overflow ""
            set in_table 1
        } elseif {$in_table && [regexp $total_row $line -> total]} {
            set overflow $total
            set in_table 0
        }
    }
    return $overflow
}
