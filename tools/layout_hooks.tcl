# laypnr's own commands for the stages after placement, sourced by flow/cts.tcl to flow/final.tcl
# and flow/eco.tcl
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
