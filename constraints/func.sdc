# Alkaid-WFQ functional mode (times in ps, capacitances in fF)

# Main clock: 1,000 ps, or the period that a level's settings give as clk_period_ps (the speed
# grade alkaid_wfq_1g2 sets 833; the sign-off configuration passes it as a mode variable)
set clk_period 1000
if {[info exists ::clk_period_ps]} {
    set clk_period $::clk_period_ps
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so they carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Scan shift is off in functional mode; shift.sdc times the other value.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Credit return, east edge
set credit_inputs [get_ports cr_*]
set_input_delay {*}$outside -max 500 $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs

# Intake, configuration, reset and scan, west edge
set other_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match cr_* [get_name $port]]} {
        lappend other_inputs $port
    }
}
set_input_delay {*}$outside -max 400 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# Egress, slot return and scan outputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
