# Top scan stitching

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/feeder_top/stage.tcl
read_liberty $partition_lib
open_stage $build_dir/5_place.odb
set_dont_use $dont_use_cells

# Stitch the top's chains by location
set chains [stitch_scan_chains $scan_chains scan_in scan_out 10.0 top]

# End every chain beside its scan output pin
# The chains run in stripes across the die, but their outputs leave from the
# west edge, and in mode func a chain end far from its pin misses the port's
# budget. The flop nearest each pin is moved from its own chain to the end of
# that pin's chain, so the long hop lies inside the chain, where only shift
# mode times it.
proc chain_input {chains chain position} {
    if {$position == 0} {
        return [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    }
    return [[[lindex $chains $chain [expr {$position - 1}]] findITerm QN] getNet]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set pin_x [[$out_port getBBox] xMin]
    set pin_y [[$out_port getBBox] yMin]
    set best ""
    for {set owner 0} {$owner < $scan_chains} {incr owner} {
        set position 0
        foreach flop [lindex $chains $owner] {
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {($best eq "" || $distance < [lindex $best 0]) && $flop ni $taken} {
                set best [list $distance $flop $owner $position]
            }
            incr position
        }
    }
    lassign $best distance nearest owner position
    lappend taken $nearest

    # Take the flop out of its chain
    set before [chain_input $chains $owner $position]
    set owner_flops [lindex $chains $owner]
    if {$position == [llength $owner_flops] - 1} {
        set owner_port [$block findBTerm "scan_out\[$owner\]"]
        $owner_port disconnect
        $owner_port connect $before
    } else {
        set after [[lindex $owner_flops [expr {$position + 1}]] findITerm SI]
        $after disconnect
        $after connect $before
    }
    lset chains $owner [lreplace $owner_flops $position $position]

    # Put it at the end of this chain
    set si [$nearest findITerm SI]
    $si disconnect
    $si connect [chain_input $chains $chain [llength [lindex $chains $chain]]]
    $out_port disconnect
    $out_port connect [[$nearest findITerm QN] getNet]
    lset chains $chain [concat [lindex $chains $chain] [list $nearest]]
    puts [format "scan: chain %d ends at %s, %.1f um from its pin" $chain [$nearest getName] \
        [expr {double($distance) / $dbu}]]
}

# Buffer every port
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Keep the tensor and completion port buffers with their registers
set group [$block findGroup tensor_ports]
foreach port [$block getBTerms] {
    if {[string match {tbuf_*} [$port getName]] || [string match {cpl_*} [$port getName]]} {
        foreach iterm [[$port getNet] getITerms] {
            $group addInst [$iterm getInst]
        }
    }
}

# Buffer the scan enable as a tree of short nets
# Placement prices every layer alike, and scan enable nets that it buffered
# over 250 um came out of the route with slews up to 1.6 ns. A tree of 60 um
# wires with a third of each limit in hand still reached 0.68 ns routed in
# the crowded north margin (run route-top-straps), so its wires are kept to
# 40 um with two fifths of each slew limit in hand. Hold buffers are barred
# from the tree, since a HB1xp67 chosen for it drove a 116 um net at 0.48 ns
# once routed (run route-top-fences).
estimate_parasitics -placement
set_dont_use {HB*}
repair_nets_alone [scan_enable_nets] {*}$layout_repair_case_ports -max_wire_length 40 \
    -slew_margin 40 -cap_margin 30
unset_dont_use {HB*}
set_dont_use $dont_use_cells

# Repair slew and load of the other nets
repair_design {*}$layout_repair_case_ports

# Legalize the placement
join_groups
detailed_placement

# Repair setup with ideal clocks
# The chains load every flop output with one more wire, and the top logic is
# spread thin along the channels, so the placed timing needs repair here.
estimate_parasitics -placement
repair_timing -setup
join_groups
detailed_placement
check_placement

save_stage 6_stitch

# Write the placed top and its netlist
write_def $build_dir/$design.def
write_verilog $build_dir/${design}_placed.v
