# Partition timing views

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
open_stage $build_dir/6_stitch.odb $corner

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Build a trial clock tree in this session alone, so that the view carries a clock latency
# The saved layout has no tree yet, so the views are estimates until the partition's own tree is built.
clock_tree_synthesis
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "views: $corner trial tree setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps"

# Write the view of this corner alone, since a session with several gives every view the slow clock-to-output
write_timing_model -library_name ${design}_$role $build_dir/${design}_$role.lib
