# Alkaid-WFQ layout settings, by stage

# Floorplan
set core_utilization 0.50
set core_aspect 2.0
# The outline of each level (core_rows, outline_cell_area) is in its own settings below.
# The x margin is twice the y margin, so that die and core are both twice as wide as tall.
set core_margin_x 2.16
set core_margin_y 1.08
set tap_distance 25

# Macros
set macro_halo 5.0
set bank_master fakeram_256x128
set state_master fakeregfile_64x64
set bank_pattern {*}
set copy_i_pattern {*copy_i*}
set copy_g_pattern {*copy_g*}
# A pin channel keeps 6 um of rows between the two halos for the SRAM inputs' hold buffers.
set bank_channel 16.0
set east_margin 15.0
set copy_i_x 0.0

# Pins
set pin_layers {M4 M6}
set west_pins {clk rst_n scan_en scan_in* in_*}
set east_pins {eg_* cr_* scan_out*}
set pin_min_distance 2

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 7.2
set m6_width 0.288
set m6_pitch 7.2
set m7_width 0.544
set m7_pitch 10.8
set m8_width 2.0
set m8_pitch 10.0
set m9_width 2.0
set m9_pitch 10.0
set sram_m5_pitch 2.4
set regfile_m5_pitch 1.2
set regfile_m6_pitch 2.4
set regfile_m7_pitch 3.6
set bump_pitch 40.0
set bump_pad 16.0

# Placement
set place_density 0.62
set scan_chains 8
set scan_column 10.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Spare cells
# Each cluster holds the masters below with their counts, all LVT as most of the logic is, and one
# tie cell for their inputs. The library has no two-input multiplexer, so AO22 with a spare inverter
# on the select stands in for one. A register goes to the first region whose pattern it matches,
# so the grant loop's share of the function state is named ahead of intake's.
set spare_share 0.015
set spare_cluster {INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tile 10.0
set spare_regions {grant sorter intake egress}
set spare_region_grant {u_grant_loop.* u_queue_ctrl.* u_func_state.u_copy_g* u_func_state.pend_*}
set spare_region_sorter {u_sorter.*}
set spare_region_intake {u_intake.* u_config.* u_tag_intake.* u_func_state.*}
set spare_region_egress {u_egress.* u_credit_gate.* u_hdr_store.*}

# The level's outline, pin file and any setting of its own, over those above
source flow/levels/$::env(LEVEL).tcl
