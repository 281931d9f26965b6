# Timing view of the final block at one corner and mode, for integration
#
# VIEW_CORNER and VIEW_MODE choose the view. Each corner has a session of its own, because a model
# written with several corners loaded can take the slow clock-to-output into the fast view. The
# constraints come without set_driving_cell, which the model would otherwise count into every arc
# from the clock port.
source flow/corners.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set process [string tolower [dict get $corners $corner]]

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/views_$mode.sdc
read_spef $build/final.spef

file mkdir $build/handoff
set name $::env(HANDOFF_NAME)
write_timing_model -corner $corner -library_name ${name}_${mode}_$process -cell_name $name \
    $build/handoff/${name}_${mode}_$process.lib.raw
