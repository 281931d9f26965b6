# Settings of the level alkaid_wfq128, 128 functions

# Fixed at this level's RTL freeze: 532 rows give the 287.28 x 143.64 um core that 50% gives its
# frozen scan netlist (14,064.9 um2 of cells, 6,554.2 um2 of macros); die 291.60 x 145.80 um.
set core_rows 532
set outline_cell_area 14065

set pin_file flow/levels/alkaid_wfq128_pins.csv
