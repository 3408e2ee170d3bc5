# Partition global route

source flow/decode_part/settings.tcl
source flow/common/stage.tcl

# Time the slow and the fast corner together, with the tree built
set ::clock_tree_built 1
open_stage_corners $build_dir/11_hold_shift.odb {SS FF}
set_propagated_clock [all_clocks]

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Route on the grid of gcells, stopping on any overflow that remains
file mkdir $build_dir/reports
global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt

# Repair timing on the global routes, at both corners, and route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
foreach corner {SS FF} {
    puts "timing: $corner global route setup wns [format %.1f [worst_slack -max -scene $corner]] ps,\
        hold wns [format %.1f [worst_slack -min -scene $corner]] ps"
}

save_stage 12_route_global
