# Settings of the level alkaid_wfq_1g2: alkaid_wfq at 1.2 GHz

# Release 1.3's outline and pins: 498 rows give the 268.92 x 134.46 um core in which alkaid_wfq's
# frozen scan netlist of release 1.7 (11,486.6 um2 of cells and 6,554.2 um2 of macros) starts at
# 49.9%. The grade places that same netlist, so that its floorplan, grid and bump map are
# alkaid_wfq's and it stays a drop-in.
set core_rows 498
set outline_cell_area 11486.6

set pin_file flow/pins.csv

# Period of clk in functional mode, in ps, which constraints/func.sdc takes in place of 1,000
set clk_period_ps 833

# Threshold voltage: the repairs may use SLVT in logic, not in the scan flip-flops. Two SLVT
# flip-flops next to each other on a chain lose 7 to 8 ps of hold on their scan link at FF, where
# release 1.3's worst scan-input slacks were +7.8 to +8.7 ps.
set level_dont_use {SDFH*_ASAP7_75t_SL}
