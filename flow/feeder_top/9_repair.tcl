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

# Keep the partitions' output nets within the partitions' output load budget
# The partitions' timing views allow 23.04 fF on a beat pin, and routed beat
# nets that placement had kept within it came out at up to 26.7 fF, so these
# nets are repaired with a fifth of each limit in hand. The partition's
# constraints time its outputs at 20 fF.
set block [ord::get_db_block]
set partition_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set partition_outputs [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
estimate_parasitics -placement
repair_nets_alone $partition_outputs -cap_margin 20 -slew_margin 20

# Repair slew and load, then setup
# The repair stops early by default when the worst end looks out of reach,
# which left a thousand ends short here, so it is told to close every end it
# can and to spend more area on the period.
estimate_parasitics -placement
repair_design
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
