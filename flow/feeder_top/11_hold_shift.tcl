# Top hold repair in shift mode

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl

# Time the scan chains in shift mode, at the slow and the fast corner together
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
open_top_stage $build_dir/10_hold.odb {SS FF}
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
report_corners shift {SS FF}

save_stage 11_hold_shift
