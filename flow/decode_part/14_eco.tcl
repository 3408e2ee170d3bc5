# Partition ECO on the routed database

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
source flow/decode_part/clock.tcl

# Time the slow and the fast corner together
set ::clock_tree_built 1
open_stage_corners $build_dir/13_route_detail.odb {SS FF}
set_propagated_clock [all_clocks]

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Note every cell's place and master, so that the nets of changed cells can be found
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Extract the wires, and read them back for both corners, since repairs time by what they read
extract_wires $build_dir/13_route_detail.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/13_route_detail.spef
}
foreach corner {SS FF} {
    puts "timing: $corner extracted setup wns [format %.1f [worst_slack -max -scene $corner]] ps,\
        hold wns [format %.1f [worst_slack -min -scene $corner]] ps"
}

# Open the routes for edits
remove_fillers
global_route -start_incremental

# Size each macro's clock buffer again on the extracted wires
# The tree stage sized them on estimated wires, which put the macros up to
# 10 ps early. The wires stay as they are while only the cell changes, so
# the extracted load times each size well.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [macro_clock_pins $inst]
    set buffer [[net_driver [[lindex $pins 0] getNet]] getInst]
    set registers [lmap register [macro_registers $inst] {register_clock_pin $register}]
    set start [macro_gaps $pins $registers {SS FF}]
    set best [list [[$buffer getMaster] getName] {*}$start]
    foreach master $macro_clock_buffers {
        replace_cell [$buffer getName] $master
        lassign [macro_gaps $pins $registers {SS FF}] worst gaps
        if {$worst < [lindex $best 1]} {
            set best [list $master $worst $gaps]
        }
    }
    lassign $best master worst gaps
    replace_cell [$buffer getName] $master
    puts [format "clock: %s is %s, %+.1f ps (SS) and %+.1f ps (FF) from its registers, was %+.1f and %+.1f" \
        [$buffer getName] $master {*}$gaps {*}[lindex $start 1]]
}

# Repair hold, and setup only where it fails, changing as few cells as it can
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 {*}$layout_repair_few_cells
}
detailed_placement

# Take the wires off every net of a new, moved or resized cell, so that the router lays them again
set changed {}
foreach inst [$block getInsts] {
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
set rewired 0
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "route: [dict size $changed] nets of changed cells, $rewired of them unrouted again"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again
filler_placement $filler_cells
check_placement
global_connect

# Count what is left
set markers [layout_count_violations $build_dir/reports/eco_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
puts "route: $markers router violations, $antennas antenna violations after the ECO"

save_stage 14_eco
