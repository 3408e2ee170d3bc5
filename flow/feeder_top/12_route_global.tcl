# Top global route

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl

# Time the slow and the fast corner together, with the tree built
set ::clock_tree_built 1
open_top_stage $build_dir/11_hold_shift.odb {SS FF}
set_propagated_clock [all_clocks]

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Route on the grid of gcells, and go on with the overflow that remains
# A few gcells at the notch's corner stay short of tracks, where the line
# chain and the western links' beats enter the band, and the detailed router
# settles them.
file mkdir $build_dir/reports
global_route -verbose -congestion_iterations 100 -allow_congestion {*}$layout_route_tracks \
    -congestion_report_file $build_dir/reports/congestion.rpt

# Leave the repairs to the ECO on extracted wires
# Repair on the global routes buffered 23,000 nets that run over the
# partitions for sharper edges, and the routes then overflowed on 43,000
# gcell edges, so the routes stay as the placement left them.
estimate_parasitics -global_routing
report_corners "global route" {SS FF}

save_stage 12_route_global
