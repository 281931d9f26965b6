# Settings of the level alkaid_wfq, 96 functions

# Fixed at the RTL freeze of release 1.3: 498 rows give the 268.92 x 134.46 um core. The scan
# netlist of release 1.6's frozen RTL (11,452.4 um2 of cells and 6,554.2 um2 of macros) starts
# there at 49.8%.
set core_rows 498
set outline_cell_area 11452.4

set pin_file flow/pins.csv
