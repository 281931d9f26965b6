# Constraints of one mode, VIEW_MODE, as the block was signed off, with every command resolved
#
# The port budgets count from the registers' mean clock arrival, which needs the extracted clock
# tree. The slow corner, where setup is judged, chooses the reference register.
source flow/corners.tcl
set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)

read_db $build/final.odb
set ::clock_tree_built 1
read_spef $build/final.spef
read_sdc constraints/$mode.sdc

file mkdir $build/handoff
write_sdc -no_timestamp $build/handoff/$::env(HANDOFF_NAME)_$mode.sdc.raw
