# Partition detailed route

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage $build_dir/12_route_global.odb
set_propagated_clock [all_clocks]

# Route on the tracks and write what breaks the rules
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows, so that every well and rail runs through
filler_placement $filler_cells
check_placement
global_connect

# Count what is left for the ECO
set markers [layout_count_violations $build_dir/reports/route_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $markers router violations, $antennas antenna violations"

save_stage 13_route_detail
