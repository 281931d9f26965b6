# Timing view of the final block at one corner, VIEW_CORNER, for integration
#
# Each corner has a session of its own, because a model written with several corners loaded can
# take the slow clock-to-output into the fast view. The constraints come without set_driving_cell,
# which the model would otherwise count into every arc from the clock port.
source flow/corners.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/views.sdc
read_spef $build/final.spef

write_timing_model -corner $corner -library_name alkaid_wfq_$corner -cell_name alkaid_wfq $build/alkaid_wfq_$corner.lib
