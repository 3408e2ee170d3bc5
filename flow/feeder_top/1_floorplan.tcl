# Top floorplan

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
    read_lef $lef
}
foreach lib [concat $slow_libs $driver_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Read the partition outline
set part_master [[ord::get_db] findMaster $partition]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# Size the die
# Five partitions stand in the bottom row and three in the top row. With the
# partition's 113.184 x 164.16 um, channels of at most 12 um and the strips:
#   column step  = 113.184 + 12, rounded down to 0.432       = 124.848 um
#   array height = 2 x 164.16 + 12, rounded down to 0.54      = 340.2 um
#   array width  = 2 x 13.824 strips + 4 x 124.848 + 113.184 = 640.224 um
#   die          = array + 2 x 4.32 margin, and 24.3 um north = 648.864 x 368.82 um, 1.759:1
# A step of 0.432 um is a whole number of sites (0.054) and of M5 tracks
# (0.048), so the partitions' M5 pins land on the top's tracks. An even number
# of rows (0.54 um) puts the middle line on a row boundary. The partitions
# stand 4.32 um (16 rows) in from the die edge, and that margin holds rows
# too, because the top logic needs more room than the channels and strips.
set column_step [snap [expr {$part_width + $column_channel}] 0.432]
set column_gap [expr {$column_step - $part_width}]
set part_sites [expr {ceil($part_width / 0.054 - 1e-6) * 0.054}]
set array_height [snap [expr {2 * $part_height + $row_channel}] 0.54]
set row_gap [expr {$array_height - 2 * $part_height}]
set die_height [expr {$array_height + $edge_margin + $north_margin}]

# Fit the strips
# The top logic needs both strips, and they may not take the box past 1.8:1,
# so the east strip gives way where the partition's outline leaves less room.
set strip_west [snap $strip_west 0.432]
set strip_east [snap $strip_east 0.432]
set widest [expr {1.8 * $die_height - 2 * $edge_margin - 4 * $column_step - $part_sites - $strip_west}]
if {$strip_east > $widest} {
    set strip_east [expr {max(0.0, [snap $widest 0.432])}]
    puts [format "floorplan: east strip cut to %.3f um to keep the box within 1.8:1" $strip_east]
}
set array_width [expr {$strip_west + $strip_east + 4 * $column_step + $part_sites}]
set die_width [expr {$array_width + 2 * $edge_margin}]
set aspect [expr {$die_width / $die_height}]
puts [format "floorplan: die %.3f x %.3f um, %.3f:1, column channels %.3f um, row channel %.3f um" \
    $die_width $die_height $aspect $column_gap $row_gap]
puts [format "floorplan: west strip %.3f um, east strip %.3f um" $strip_west $strip_east]
if {$aspect < 1.7 || $aspect > 1.8} {
    error "floorplan: aspect ratio [format %.3f $aspect] is outside 1.7 to 1.8"
}
if {$column_gap > 12.0 || $row_gap > 12.0} {
    error "floorplan: a channel is wider than 12 um"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Find the notch
# It takes the east 40% of the width above the middle line. The middle line is
# the centre of the row channel, so a band of half that channel (about 6 um)
# lies between the two eastern bottom partitions and the notch.
set middle_y [expr {$die_height / 2}]
set notch_x [snap [expr {0.6 * $die_width}] 0.054]
set column_x {}
for {set column 0} {$column < 5} {incr column} {
    lappend column_x [expr {$edge_margin + $strip_west + $column * $column_step}]
}
set third_east [expr {[lindex $column_x 2] + $part_width}]
if {$notch_x < $third_east || $notch_x > [lindex $column_x 3]} {
    error "floorplan: the notch edge at $notch_x um is not in the channel beside it"
}
puts [format "floorplan: middle line at y %.3f um, notch from x %.3f um, band %.3f um" \
    $middle_y $notch_x [expr {$middle_y - $edge_margin - $part_height}]]

# Place the partitions
# The bottom row is R0, with its pins facing north. The top row is MX, so its
# pins face south and all eight port edges face the middle line.
set top_y [expr {$edge_margin + $part_height + $row_gap}]
set instance 0
foreach column {0 1 2 3 4} {
    place_macro -macro_name [partition_instance $instance] -location [list [lindex $column_x $column] $edge_margin] \
        -orientation R0 -exact
    incr instance
}
foreach column {0 1 2} {
    place_macro -macro_name [partition_instance $instance] -location [list [lindex $column_x $column] $top_y] \
        -orientation MX -exact
    incr instance
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Block the notch for placement and on every layer
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($middle_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
create_blockage -region [list $notch_x $middle_y $die_width $die_height]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}

# Trim the rows under the notch
# The tap step cuts rows around macros but not around blockages, so rows that
# reach into the notch are cut back to its west edge here. The band's top
# three rows go too. The upper rail of the first would lie half inside the
# notch, and the grid's M5 straps stop short of the notch pins, so the VDD
# rail of the next two joined only 5 of 49 straps and their cells saw the
# largest static drop of the top.
lassign $notch_box notch_x_dbu middle_y_dbu
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $middle_y_dbu - 3 * $row_height || [$box xMax] <= $notch_x_dbu} {
        continue
    }
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {($notch_x_dbu - [lindex $origin 0]) / [$row_site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
}

# Cut rows around the partitions and place taps
# Endcaps are taps too, so the short rows across the column channels still
# keep every cell within the kit's distance of a tap.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 1_floorplan
