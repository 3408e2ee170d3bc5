# Partition global placement

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
open_stage $build_dir/4_scan.odb

# Bar the cells that no step may use, which frees the hold cells that synthesis kept out
set_dont_use $dont_use_cells

# Place for timing and routes
# The density leaves room between cells for the routes of the macros' wide buses.
global_placement -timing_driven -routability_driven -density 0.62

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

# Join the supply pins of the new cells
global_connect

save_stage 5_place
