# Top scan stitching

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
if {[file exists $partition_lib]} {
    read_liberty $partition_lib
}
open_stage $build_dir/5_place.odb
set_dont_use $dont_use_cells

# Stitch the top's chains by location
stitch_scan_chains $scan_chains scan_in scan_out 10.0 top

# Buffer every port, and the scan enable, which case analysis holds in this mode
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design -case_ports

# Legalize the placement
detailed_placement

# Repair setup with ideal clocks
# The chains load every flop output with one more wire, and the top logic is
# spread thin along the channels, so the placed timing needs repair here.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage 6_stitch

# Write the placed top and its netlist
write_def $build_dir/$design.def
write_verilog $build_dir/${design}_placed.v
