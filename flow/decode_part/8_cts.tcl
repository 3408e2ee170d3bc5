# Partition clock tree

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
source flow/decode_part/clock.tcl
open_stage_corners $build_dir/6_stitch.odb {SS FF}

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Price clock wires as M5, where the tree runs, not by the platform's far higher figure
set_wire_rc -clock -layer M5

# Find each macro's registers while the netlist is whole
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list $inst [macro_registers $inst]]
    }
}

# Take the macros' clock pins off the clock
# Left on it, the tree builder gives them a branch of their own, so that the
# lookup macros are clocked apart from the symbol loop's registers.
set clock_net [[$block findBTerm clk] getNet]
foreach macro $macros {
    foreach iterm [macro_clock_pins [lindex $macro 0]] {
        $iterm disconnect
    }
}

# Build the tree of the registers
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[layout_tree_skew $clock_max_skew] -sink_clustering_size $clock_leaf_size

# Give each macro a leaf buffer of its own, fed like the nearest leaf of the register tree
# A macro's clock pin loads as much as 50 register pins, so it can't share a
# leaf. Its buffer stands at the macro's clock pin and takes the input of the
# nearest leaf, so that it sits at the level of the tree that clocks the
# registers and both its wires stay short, which keeps the estimate of its
# delay close to the routed one. The registers that a macro exchanges data
# with may lie 100 um away, on leaves of their own. A leaf behind the clock
# gate is never taken.
set leaves {}
foreach net [ungated_clock_nets clk] {
    if {$net eq $clock_net} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isSequential]} {
            dict set leaves $net 1
            break
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
foreach macro $macros {
    lassign $macro inst registers
    set pins [macro_clock_pins $inst]
    lassign [iterm_centre [lindex $pins 0]] pin_x pin_y
    set ranked {}
    foreach net [dict keys $leaves] {
        lassign [iterm_centre [net_driver $net]] driver_x driver_y
        lappend ranked [list $net [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
    }
    lassign [lindex [lsort -integer -index 1 $ranked] 0] leaf distance
    set sibling [[net_driver $leaf] getInst]

    # Add the buffer at the macro's clock pin, fed like the leaf
    set name [string map {. _} [regsub {\.u_macro$} [$inst getName] {}]]
    set buffer [odb::dbInst_create $block [$sibling getMaster] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED

    # List the leaf's input and the nets up to two levels above it as places to feed from
    set feeds {}
    set level $sibling
    for {set up 0} {$up < 3} {incr up} {
        set feed [[$level findITerm A] getNet]
        lappend feeds $feed
        set driver [net_driver $feed]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set level [$driver getInst]
    }
    lappend macro_buffers [list $buffer $feeds \
        [lmap register $registers {register_clock_pin $register}] $pins]
    puts [format "clock: %s fed beside %s, %.1f um away, against %d registers" [$inst getName] \
        [$sibling getName] [expr {$distance / double($dbu)}] [llength $registers]]
}
global_connect
detailed_placement

# Feed and size each macro's buffer so that the macro is clocked amid its registers at both corners
# The buffer is fed from the leaf's input where some size comes within the
# tolerance. Where even the largest buffer leaves the macro late, it is fed
# one level higher, and at most two. The aim is halfway
# between the registers' earliest and latest arrival, which keeps the widest
# gap to any of them least. The wire's delay is the same at both corners
# while the cells' is not, so the worse corner decides.
set_propagated_clock [all_clocks]
foreach entry $macro_buffers {
    lassign $entry buffer feeds registers pins
    set input [$buffer findITerm A]
    set best {}
    foreach feed $feeds level {leaf parent grandparent} {
        if {$feed eq ""} break
        if {[llength $best] && [lindex $best 3] <= $macro_clock_tolerance} break
        $input disconnect
        $input connect $feed
        foreach master $macro_clock_buffers {
            replace_cell [$buffer getName] $master
            estimate_parasitics -placement
            lassign [macro_gaps $pins $registers {SS FF}] worst gaps
            if {![llength $best] || $worst < [lindex $best 3]} {
                set best [list $feed $level $master $worst $gaps]
            }
        }
    }
    lassign $best feed level master worst gaps
    $input disconnect
    $input connect $feed
    replace_cell [$buffer getName] $master
    puts [format "clock: %s is %s fed at %s level, %+.1f ps (SS) and %+.1f ps (FF) from its registers" \
        [$buffer getName] $master $level {*}$gaps]
}
detailed_placement

# Report the tree, with the port budgets still on the ideal clock until the next stage
estimate_parasitics -placement
report_clock_latency -digits 1
foreach corner {SS FF} {
    puts "timing: $corner tree setup wns [format %.1f [worst_slack -max -scene $corner]] ps,\
        hold wns [format %.1f [worst_slack -min -scene $corner]] ps"
}

save_stage 8_cts
