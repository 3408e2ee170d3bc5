# Top global placement

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
if {[file exists $partition_lib]} {
    read_liberty $partition_lib
}
open_stage $build_dir/4_scan.odb

# Free the hold cells, which synthesis kept out, for the repairs that follow
set_dont_use $dont_use_cells

# Fence each link stage's registers in front of its partition's pins
# The fence is 12 rows deep across the partition's width. Cells outside a
# group may not enter its fence, so the fence is kept shallow and the rest
# of the channel stays open to the stage's logic and to other units.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y
set depth [expr {round((12 * 0.27 + $halo_y) * $dbu)}]
set halo_dbu [expr {round($halo_y * $dbu)}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set middle_y [[$blockage getBBox] yMin]
    }
}
foreach partition_inst [$block getInsts] {
    if {![regexp {^u_dec([0-9]+)$} [$partition_inst getName] -> decoder]} {
        continue
    }
    set box [$partition_inst getBBox]
    if {[$box yMax] < $middle_y} {
        set edges [list [$box xMin] [expr {[$box yMax] + $halo_dbu}] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
        set edges [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [expr {[$box yMin] - $halo_dbu}]]
    }
    set region [odb::dbRegion_create $block link$decoder]
    odb::dbBox_create $region {*}$edges
    set group [odb::dbGroup_create $region link$decoder]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "g_link\\\[$decoder\\\]*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: link $decoder fenced with $members registers"
}

# Place for timing and routes
# The top logic needs about half of the rows in the channels and strips, so a
# target just above that spreads it evenly and leaves room for growth.
global_placement -timing_driven -routability_driven -density $place_density

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

save_stage 5_place
