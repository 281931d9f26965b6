# Settings of the level alkaid_wfq, 96 functions

# Fixed at the RTL freeze of release 1.3: 498 rows give the 268.92 x 134.46 um core. The scan
# netlist of release 1.7's frozen RTL (11,486.6 um2 of cells and 6,554.2 um2 of macros) starts
# there at 49.9%.
set core_rows 498
set outline_cell_area 11486.6

set pin_file flow/pins.csv
