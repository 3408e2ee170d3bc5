# Top clock tree

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl
source flow/decode_part/clock.tcl
source flow/feeder_top/clock.tcl
source flow/common/scan.tcl
source flow/feeder_top/scan_order.tcl
open_top_stage $build_dir/6_stitch.odb {SS FF}

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Price clock wires as M5, not by the platform's far higher figure
set_wire_rc -clock -layer M5

# Place the clock gates among their registers, with copies for registers far apart
place_clock_gates $clock_gate_region
detailed_placement

# Build the tree from the clock pin, balancing the top's registers against the partitions' through their views
# A root buffer placed by hand in the middle channel was taken as a sink of
# its own, and the tree builder then padded the port's wire to it by 480 ps,
# so the builder places the trunk itself. Copies of the clock gates keep
# the gated branches local.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[layout_tree_skew $clock_max_skew] \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance {*}$layout_tree_gate_copies
fence_clock_buffers
detailed_placement
check_placement
global_connect

# Print the trunk from the clock pin to the middle channel
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set net [[$block findBTerm clk] getNet]
for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        puts [format "clock: level %d %s (%s) at %.1f, %.1f um" $level [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        if {$next eq "NULL" && [$inst findITerm Y] ne "NULL"} {
            set next [[$inst findITerm Y] getNet]
        }
    }
    set net $next
}

# Order the chains by clock arrival
# Stitched by place alone, neighbouring flops hang on different clock gates,
# and shift mode needed a hold buffer at most hops (11,000 of them). Within
# runs of 32 flops each hop now goes to an equal or earlier clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
order_chains_by_clock scan_in $scan_chains $scan_run FF

# Report the tree, with the port budgets still on the ideal clock until the next stage
estimate_parasitics -placement
report_corners tree {SS FF}

save_stage 8_cts
