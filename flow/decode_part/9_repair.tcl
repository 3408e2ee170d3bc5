# Partition repair after the clock tree

source flow/decode_part/settings.tcl
source flow/common/stage.tcl

# Read the constraints with the tree built, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
open_stage $build_dir/8_cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Repair slew and load, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalize and join the supply pins of the new cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "timing: repaired setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts "timing: repaired hold wns [format %.1f [worst_slack -min]] ps"

save_stage 9_repair
