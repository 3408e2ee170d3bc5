# Top global placement

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
read_liberty $partition_lib
open_stage $build_dir/4_scan.odb

# Free the hold cells, which synthesis kept out, for the repairs that follow
set_dont_use $dont_use_cells

# Find the notch and the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set notch [$blockage getBBox]
    }
}
set middle_y [$notch yMin]
set notch_x [$notch xMin]
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set row_dbu [expr {round(0.27 * $dbu)}]
set partitions {}
foreach inst [$block getInsts] {
    if {[regexp $::partition_pattern [$inst getName] -> decoder]} {
        lappend partitions [list $decoder [$inst getBBox]]
    }
}

# Fence the tensor and completion port registers under their pins
# The fence takes the band's upper sixteen rows below the middle line, for the
# output registers and the skid register of the tensor port, and the finish
# and notice registers, which the completion register serves.
set fence_floor [expr {$middle_y - 16 * $row_dbu}]
set region [odb::dbRegion_create $block tensor_ports]
odb::dbBox_create $region $notch_x $fence_floor [$core xMax] $middle_y
set group [odb::dbGroup_create $region tensor_ports]
foreach inst [$block getInsts] {
    if {[regexp {^u_writer\.(tbuf|cpl|skid|finish|held|notice)_} [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
    }
}
puts "floorplan: [llength [$group getInsts]] tensor port registers fenced under their pins"

# Fence each link stage's registers beside its partition
# A fence is 12 rows deep across the partition's width, along its north edge. Cells outside a group
# may not enter its fence, so the fences are kept shallow and the rest of the
# channel stays open to the stages' logic and to other units. A bottom-row
# link stands in front of its partition's pins, in the middle channel or in
# the band under the notch, below the port fence. A top-row link stands in the
# north margin above its partition: in front of the pins the middle channel
# would hold 70% of its area in cells, over the 60% that the floorplan allows.
foreach partition $partitions {
    lassign $partition decoder box
    set region [odb::dbRegion_create $block link$decoder]
    odb::dbBox_create $region [$box xMin] [expr {[$box yMax] + $halo_y}] \
        [$box xMax] [expr {[$box yMax] + $halo_y + 12 * $row_dbu}]
    set group [odb::dbGroup_create $region link$decoder]
    foreach inst [$block getInsts] {
        if {[string match "g_link\\\[$decoder\\\]*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
        }
    }
    puts "floorplan: link $decoder fenced with [llength [$group getInsts]] registers"
}

# Fence each gather unit beside its partition
# The units are kept out of the channel between columns 3 and 4, whose mouth
# at the notch carries the chain into the band. The bottom row's western
# units stand west of their partitions at the far end from the middle line,
# so that the scheduler keeps the west strip and the first channels around
# the middle line, and the bottom run passes straight along the bottom of the
# die to the chain's pipeline register. With the third unit against the
# middle line, the run came up its channel to it and went down again to the
# register, and the router left 5,846 of its 6,218 markers there.
# The top row's units stand in the north margin
# above their partitions, beside their link stages, as the middle channel
# can't hold them. The two eastern units stand east of their partitions,
# against the middle line, below the band. A channel fence holds about
# 1,150 um2, twice a unit's cells, and so does a margin fence across its
# partition. The margin's rows above the fences stay open to the buffers of
# the scan enable, the clock and the repairs: with the fences up to the die's
# edge, those buffers could stand only in the 12 um gaps between them, and
# the gap between partitions 6 and 7 became the die's most crowded place.
set unit_places {
    0 {west far} 1 {west far} 2 {west far}
    5 {north} 6 {north} 7 {north}
    3 {east near} 4 {east near}
}
set unit_area 1150.0
set core_x0 [$core xMin]
set core_x1 [$core xMax]
foreach partition $partitions {
    lassign $partition decoder box
    lassign [dict get $unit_places $decoder] side span
    # Find the channel's edges: the neighbouring partition's halo, or the core's edge
    if {$side eq "north"} {
        set x0 [$box xMin]
        set x1 [$box xMax]
    } elseif {$side eq "west"} {
        set x1 [expr {[$box xMin] - $halo_x}]
        set x0 $core_x0
        foreach other $partitions {
            set other_box [lindex $other 1]
            if {[$other_box yMin] == [$box yMin] && [$other_box xMax] <= [$box xMin]} {
                set x0 [expr {max($x0, [$other_box xMax] + $halo_x)}]
            }
        }
    } else {
        set x0 [expr {[$box xMax] + $halo_x}]
        set x1 $core_x1
        foreach other $partitions {
            set other_box [lindex $other 1]
            if {[$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax]} {
                set x1 [expr {min($x1, [$other_box xMin] - $halo_x)}]
            }
        }
    }
    set rows [expr {int(ceil($unit_area * $dbu * $dbu / ($x1 - $x0) / $row_dbu))}]
    set depth [expr {$rows * $row_dbu}]
    # The port edge faces the middle line: north in the bottom row, south in the top row
    set bottom_row [expr {[$box yMax] <= $middle_y}]
    if {$side eq "north"} {
        set y0 [expr {[$box yMax] + $halo_y + 12 * $row_dbu}]
        set y1 [expr {$y0 + $depth}]
    } elseif {$bottom_row == ($span eq "near")} {
        set y1 [expr {[$box yMax] - $halo_y}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [expr {[$box yMin] + $halo_y}]
        set y1 [expr {$y0 + $depth}]
    }
    set region [odb::dbRegion_create $block unit$decoder]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region unit$decoder]
    foreach inst [$block getInsts] {
        if {[string match "u_writer.g_link\\\[$decoder\\\].u_link/*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
        }
    }
    puts [format "floorplan: gather unit %d fenced with %d cells in %.1f x %.1f um at (%.1f, %.1f)" \
        $decoder [llength [$group getInsts]] [expr {double($x1 - $x0) / $dbu}] [expr {double($depth) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# Fence the chain's pipeline register where the two western runs meet
# Left free, the placement puts it in the channel between columns 3 and 4,
# halfway to the eastern run, which crowds the notch's mouth again. Fenced in
# the middle channel, its 532 outputs all left the fence eastward along the
# channel and crowded it there. Fenced against the middle line in the channel
# between columns 2 and 3, the top run's 532 wires came down that channel to
# it and the router stopped at 21,000 markers around the crossing; fenced at
# that channel's far end, the top run's wires and the outputs crossed the
# same partition edge on M6, and global routing left 3,278 gcell edges short
# there. The fence takes the far end of the channel between columns 3 and 4,
# well below the notch's mouth: the bottom run comes in from the west, the
# top run from the north over the partitions of column 3 on M7, and the
# outputs leave east toward gather unit 3.
foreach partition $partitions {
    lassign $partition decoder box
    if {$decoder == 2} {
        set x0 [expr {[$box xMax] + $halo_x}]
        set y0 [expr {[$box yMin] + $halo_y}]
    }
    if {$decoder == 3} {
        set x1 [expr {[$box xMin] - $halo_x}]
    }
}
set y1 [expr {$y0 + 408 * $row_dbu}]
set region [odb::dbRegion_create $block chain_pipe]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region chain_pipe]
foreach inst [$block getInsts] {
    if {[regexp {^u_writer\.(pipe_data|pipe_addr|gathered_record)} [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
    }
}
puts [format "floorplan: %d pipeline registers fenced in %.1f x %.1f um at (%.1f, %.1f)" \
    [llength [$group getInsts]] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]

# Place for timing and routes
# The top logic needs about half of the rows in the channels and strips, so a
# target just above that spreads it evenly and leaves room for growth.
global_placement -timing_driven -routability_driven -density $place_density

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

save_stage 5_place
