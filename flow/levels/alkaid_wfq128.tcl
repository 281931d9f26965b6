# Settings of the level alkaid_wfq128, 128 functions

# Fixed at this level's RTL freeze of release 1.2: 532 rows give the 287.28 x 143.64 um core and
# the die of 291.60 x 145.80 um. The scan netlist of release 1.7's frozen RTL (14,171.4 um2 of
# cells, 6,554.2 um2 of macros) starts there at 50.2%.
set core_rows 532
set outline_cell_area 14171.4

set pin_file flow/levels/alkaid_wfq128_pins.csv
