# Top hold repair

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl
source flow/decode_part/clock.tcl
source flow/feeder_top/clock.tcl

# Time the slow and the fast corner together, with the tree built
set ::clock_tree_built 1
open_top_stage $build_dir/9_repair.odb {SS FF}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Repair hold at both corners, keeping setup
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Legalize and join the supply pins of the new cells
join_groups
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners hold {SS FF}

save_stage 10_hold

# Report the tree on the placement estimate, without derates, once the stage is saved
# The tree stage's own session times the new clock nets by the tree
# builder's model, which read 27 ps later than the routed tree at SS (run
# clock-correlation), so the tree is judged here, in a session of its own.
estimate_parasitics -placement
unset_timing_derate
report_balance placed {SS FF}
write_clock_arrivals placed {SS FF}

