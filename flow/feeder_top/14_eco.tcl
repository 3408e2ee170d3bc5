# Top ECO on the routed database

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl
source tools/layout_eco.tcl
source flow/decode_part/clock.tcl
source flow/feeder_top/clock.tcl

# Time the slow and the fast corner together
set ::clock_tree_built 1
open_top_stage $build_dir/13_route_detail.odb {SS FF}
set_propagated_clock [all_clocks]

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Note every cell's place and master, so that the nets of changed cells can be found
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Find the signal nets of every new, moved or resized cell
proc changed_nets {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    return $changed
}

# Extract the wires, and read them back for both corners, since repairs time by what they read
extract_wires $build_dir/13_route_detail.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/13_route_detail.spef
}
report_corners extracted {SS FF}

# Report the clock arrivals without derates, then constrain again for the repairs
unset_timing_derate
report_balance extracted {SS FF}
write_clock_arrivals extracted {SS FF}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the nets that the router left with a violation
set report [open $build_dir/reports/route_drc.rpt]
set text [read $report]
close $report
set markers_before [regexp -all -line {^violation type:} $text]
set faulty {}
foreach {match name} [regexp -all -inline {net:([^\s,]+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set faulty [$net getName] $net
    }
}
puts "route: [dict size $faulty] nets with a router violation"

# Open the routes for edits, as a trial that can be taken back
# On a route that does not close, rerouting the changed nets can leave more
# markers than before; the ECO is then taken back whole.
layout_begin_trial
remove_fillers
global_route -start_incremental

# Repair slew and load on every net that breaks a limit once extracted, the scan enable's included
# Placement prices every layer alike, and nets that the placement stages
# buffered over 100 um came out of the route with slews up to 0.57 ns. The
# scan enable is held at 0 in mode func, where the timer reports no slew on
# its nets (72 pins over a limit against 245 with the case lifted, run
# route-top-fences), so the case is lifted while the violators are found and
# repaired. Clock nets are left to the tree. Hold buffers are barred from
# this repair, because a HB1xp67 that the repair chose drove 116 um of the
# scan enable at 0.48 ns.
proc repair_limited_nets {label} {
    global dont_use_cells layout_repair_case_ports
    set block [ord::get_db_block]
    set scan_enable [scan_enable_nets]
    unset_case_analysis [get_ports scan_en]
    set limited {}
    foreach limit {-max_slew -max_capacitance} {
        with_output_to_variable text {report_check_types $limit -violators}
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
                continue
            }
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            if {$inst eq "NULL"} {
                error "route: no instance $inst_name of a pin over its $limit"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                dict set limited [$net getName] $net
            }
        }
    }
    set on_scan_enable [llength [lmap name [dict keys $limited] {expr {[dict exists $scan_enable $name] ? 1 : [continue]}}]]
    set_dont_use {HB*}
    repair_nets_alone $limited {*}$layout_repair_case_ports
    unset_dont_use {HB*}
    set_dont_use $dont_use_cells
    set_case_analysis 0 [get_ports scan_en]
    puts "route: [dict size $limited] nets over a slew or load limit repaired $label, $on_scan_enable of them on the scan enable"
}
repair_limited_nets "before hold repair"

# Repair hold, and setup only where it fails, changing as few cells as it can
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$layout_eco_setup_moves
}

# Repair the nets that hold buffers left over a limit, then hold again
# A hold buffer on a scan input drove its wire at 0.41 ns after the repair
# above (run route-top-fences).
repair_limited_nets "after hold repair"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# Repair the nets of the last hold buffers
# With 12 ps of hold in hand, a HB1xp67 of the second round stood 169 um
# from the scan input that it drove, at 0.45 ns (run ir-top-grid).
repair_limited_nets "after the last hold repair"
join_groups
detailed_placement

# Take the wires off every net of a new, moved or resized cell, and off every net with a violation
set changed [dict merge $faulty [changed_nets $before]]
set rewired 0
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "route: [dict size $changed] nets changed or faulty, $rewired of them unrouted again"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 {*}[layout_route_time_limit 1800] -verbose 1

# Mend the markers that the router left where pins crowd, while the count falls
set left [layout_finish_route]
for {set call 1} {$call < 3} {incr call} {
    set now [layout_finish_route]
    if {$now >= $left} {
        set left $now
        break
    }
    set left $now
}
puts "route: $left router violations left after mending"

# Fill the rows again
filler_placement $filler_cells
check_placement
global_connect

# Count what is left, and keep the ECO unless it broke the route
# A route that ends a few dozen markers over the one before still keeps the
# hold, setup and slew repairs, which are worth more while the route has
# markers either way: the ECO on route-top-mesh-offset was taken back for 41
# markers against 38 and left hold at FF 7.9 ps short, and again for 83
# with 296 nets over their slew limits repaired. A rise to over twice the
# markers before, and of more than 50, takes the ECO back.
set markers [layout_count_violations $build_dir/reports/eco_drc.rpt]
if {$markers > max(2 * $markers_before, $markers_before + 50)} {
    layout_end_trial 0
    set markers [layout_count_violations $build_dir/reports/eco_drc.rpt]
    puts "route: the ECO left more router violations than the $markers_before before it, and is taken back"
} else {
    layout_end_trial 1
}

# Repair the nets that the ECO's own route left over a limit, and route them again
# Nets of new repair buffers are judged on estimated wires before they are
# routed. A BUFx10 that the setup repair added drove 131 um of new wire on a
# low layer, so two pins of the gather units' chain came out 0.1 and 1.1 ps
# over the 320 ps slew limit at SS once extracted (run release-1.3). Each
# round extracts the routed ECO and stops when no net is over a limit.
for {set round 1} {$round <= 2} {incr round} {
    extract_wires $build_dir/14_eco_round$round.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/14_eco_round$round.spef
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    global_route -start_incremental
    repair_limited_nets "after the ECO's route, round $round"
    set repaired [dict size [changed_nets $before]]
    if {$repaired} {
        join_groups
        detailed_placement
    }
    set changed [changed_nets $before]
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {$repaired} {
        puts "route: [dict size $changed] nets changed in round $round, routed again"
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 {*}[layout_route_time_limit 1800] -verbose 1
        layout_finish_route
    }
    filler_placement $filler_cells
    check_placement
    global_connect
    if {!$repaired} {
        break
    }
}
set markers [layout_count_violations $build_dir/reports/eco_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
puts "route: $markers router violations, $antennas antenna violations after the ECO"

save_stage 14_eco
