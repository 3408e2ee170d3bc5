# Partition hold repair in shift mode

source flow/decode_part/settings.tcl
source flow/common/stage.tcl

# Time the scan chains in shift mode, at the slow and the fast corner together
# Functional mode holds the scan enable, so only this mode times the paths
# from one scan flop to the next, which have no logic between them.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
open_stage_corners $build_dir/10_hold.odb {SS FF}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Repair hold at both corners, keeping setup
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Legalize and join the supply pins of the new cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
foreach corner {SS FF} {
    puts "timing: $corner setup wns [format %.1f [worst_slack -max -scene $corner]] ps,\
        hold wns [format %.1f [worst_slack -min -scene $corner]] ps"
}

save_stage 11_hold_shift
