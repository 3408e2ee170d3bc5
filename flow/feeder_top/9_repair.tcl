# Top repair after the clock tree

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl

# Read the constraints with the tree built, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
open_top_stage $build_dir/8_cts.odb {SS}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Repair slew and load, then setup
# The repair stops early by default when the worst end looks out of reach,
# which left a thousand ends short here, so it is told to close every end it
# can and to spend more area on the period.
# Routed nets on the thin layers came out far slower than placement prices
# them (539 pins over the slew limit in run route-top-straps), so a quarter
# of each slew limit and a fifth of each load limit are kept in hand.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
layout_setup_effort 20
repair_timing -setup -setup_margin $setup_margin

# Legalize and join the supply pins of the new cells
join_groups
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners repaired {SS}

save_stage 9_repair
