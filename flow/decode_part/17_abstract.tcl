# Partition abstract and hand-off constraints

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
set mode $::env(SIGNOFF_MODE)

# Read the final layout with the tree built, so that the budgets count from the registers' mean arrival
set ::clock_tree_built 1
open_stage $build_dir/15_final.odb
set_propagated_clock [all_clocks]

# Write the constraints of this mode as the timer holds them, with every budget resolved
write_sdc -digits 3 $build_dir/${design}_$mode.sdc
puts "views: $mode constraints in $build_dir/${design}_$mode.sdc"

# Write the abstract once, from the functional session
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    puts "views: abstract in $build_dir/$design.lef"
}
