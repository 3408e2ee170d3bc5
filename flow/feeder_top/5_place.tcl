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
    if {[regexp {^u_dec([0-9]+)$} [$inst getName] -> decoder]} {
        lappend partitions [list $decoder [$inst getBBox]]
    }
}

# Fence the tensor and completion port registers under their pins
# The fence takes the band's upper ten rows below the middle line.
set fence_floor [expr {$middle_y - 11 * $row_dbu}]
set region [odb::dbRegion_create $block tensor_ports]
odb::dbBox_create $region $notch_x $fence_floor [$core xMax] $middle_y
set group [odb::dbGroup_create $region tensor_ports]
foreach inst [$block getInsts] {
    if {[regexp {^u_writer\.(tbuf|cpl)_} [string map {\\ {}} [$inst getName]]]} {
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

# Place for timing and routes
# The top logic needs about half of the rows in the channels and strips, so a
# target just above that spreads it evenly and leaves room for growth.
global_placement -timing_driven -routability_driven -density $place_density

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

save_stage 5_place
