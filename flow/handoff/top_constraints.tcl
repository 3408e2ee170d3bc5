# Top hand-off constraints

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl
set mode $::env(SIGNOFF_MODE)
set out_file $::env(HANDOFF_SDC)

# Read the final layout with the tree built, so that the budgets count from the registers' mean arrival
set ::clock_tree_built 1
open_top_stage $::env(HANDOFF_DB) {SS}
set_propagated_clock [all_clocks]

# Write the constraints of this mode as the timer holds them, with every budget resolved
write_sdc -digits 3 $out_file
puts "views: $design $mode constraints in $out_file"
