# Settings of the level alkaid_wfq, 96 functions

# Fixed at RTL freeze: 516 rows give the 278.64 x 139.32 um core that 50% gives the frozen scan netlist.
# Release 1.1 keeps this outline, so that a chip can take it in place of 1.0, and its smaller
# netlist starts below 50%.
set core_rows 516
set outline_cell_area 12808

set pin_file flow/pins.csv
