# Alkaid-WFQ scan shift mode (times in ps, capacitances in fF)

# Shift clock on the main clock port
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks shift_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so they carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Shift mode holds the scan enable, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
