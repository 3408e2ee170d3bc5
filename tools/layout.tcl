# Layout tool options beyond OpenROAD's

# Buffer port nets under case analysis too, such as the scan enable
set layout_repair_case_ports {-case_ports}

# Let setup repair in an ECO change only a few cells at a time
set layout_repair_few_cells {-few_cells}

# Price period in area for setup repair, and close every end within reach
proc layout_setup_effort {area_per_period} {
    set_opt_config -area_per_period $area_per_period -close_reachable 1
}

# Keep global routes to the real tracks of the upper layers
# Without this option an overfull die is given closer tracks on the upper
# layers, which the detailed router cannot use.
set layout_route_tracks {-keep_to_tracks}

# Route a copy of the placement and write where it is crowded; return 1 if it should route clean
proc layout_check_routability {report} {
    global layout_route_tracks
    check_routability {*}$layout_route_tracks -report_file $report
}

# Bound the skew that the tree builder may spend on timing, in ps
proc layout_tree_skew {skew} {
    list -max_skew $skew
}

# Copy clock gates so that gated branches stay local
set layout_tree_gate_copies {-clone_clock_gates}

# Stop a detailed route that does not close after a wall time, in seconds
proc layout_route_time_limit {seconds} {
    list -droute_time_limit $seconds
}

# Check the routed design against the rules, write the markers and return their count
proc layout_count_violations {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $markers
}

# Check the wiring for opens, dead ends and loops by metal alone; return the fault count
proc layout_count_wiring_faults {} {
    check_wiring
}

# Open an edit that can be taken back with its wiring
proc layout_begin_trial {} {
    begin_trial
}

# Close the newest trial, keeping its edits or taking them back
proc layout_end_trial {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
