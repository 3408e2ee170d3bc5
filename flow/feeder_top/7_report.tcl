# Top placed timing and channel density

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
read_liberty $partition_lib
open_stage $build_dir/6_stitch.odb
file mkdir $build_dir/reports

# Time with wires estimated from placement and ideal clocks
estimate_parasitics -placement
set report $build_dir/reports/placed_timing_func.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report

# Find the channels, the band and the strips
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set notch [$blockage getBBox]
    }
}
set notch_x [expr {[$notch xMin] / $dbu}]
set middle_y [expr {[$notch yMin] / $dbu}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set x1 [expr {[$core xMax] / $dbu}]
set y1 [expr {[$core yMax] / $dbu}]
set bottom_row {}
set top_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {[lindex $edges 3] <= $middle_y} {
        lappend bottom_row $edges
    } else {
        lappend top_row $edges
    }
}
set bottom_row [lsort -real -index 0 $bottom_row]
set top_row [lsort -real -index 0 $top_row]
set band_y [lindex $bottom_row 0 3]
set top_y [lindex $top_row 0 1]
set west_x [lindex $bottom_row 0 0]
set half_x [expr {($x0 + $notch_x) / 2}]
set regions [list \
    "middle channel, west half" [list [list $x0 $band_y $half_x $top_y]] \
    "middle channel, east half" [list [list $half_x $band_y $notch_x $top_y]] \
    "band under the notch" [list [list $notch_x $band_y $x1 $middle_y]]]
for {set column 1} {$column < [llength $bottom_row]} {incr column} {
    lappend regions "bottom channel $column-[expr {$column + 1}]" [list [list \
        [lindex $bottom_row [expr {$column - 1}] 2] $y0 [lindex $bottom_row $column 0] $band_y]]
}
for {set column 1} {$column < [llength $top_row]} {incr column} {
    lappend regions "top channel $column-[expr {$column + 1}]" [list [list \
        [lindex $top_row [expr {$column - 1}] 2] $top_y [lindex $top_row $column 0] $y1]]
}
lappend regions "channel beside the notch" [list [list [lindex $top_row end 2] $top_y $notch_x $y1]]
lappend regions "west strip, south" [list [list $x0 $y0 $west_x $band_y]]
lappend regions "west strip, north" [list [list $x0 $top_y $west_x $y1]]
lappend regions "east strip" [list [list [lindex $bottom_row end 2] $y0 $x1 $band_y]]
lappend regions "south margin" [lmap edges $bottom_row {list [lindex $edges 0] $y0 [lindex $edges 2] [lindex $edges 1]}]
lappend regions "north margin" [lmap edges $top_row {list [lindex $edges 0] [lindex $edges 3] [lindex $edges 2] $y1}]

# Measure the density of the top logic in each region
# Cell area counts every placed cell whose centre lies in the region, and the
# free area is the rows that the region holds.
proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}
set cell_area [dict create]
set free_area [dict create]
foreach {name boxes} $regions {
    dict set cell_area $name 0.0
    dict set free_area $name 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    foreach {name boxes} $regions {
        foreach region $boxes {
            dict set free_area $name [expr {[dict get $free_area $name] + [overlap $row_box $region]}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
    set found 0
    foreach {name boxes} $regions {
        foreach region $boxes {
            lassign $region rx0 ry0 rx1 ry1
            if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
                dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
}
set density_report [open $build_dir/reports/channel_density.rpt w]
puts $density_report [format "%-28s %10s %10s %8s" region "cells um2" "free um2" density]
foreach {name boxes} $regions {
    set free [dict get $free_area $name]
    if {$free < 1.0} {
        continue
    }
    set line [format "%-28s %10.1f %10.1f %7.1f%%" $name [dict get $cell_area $name] $free \
        [expr {100.0 * [dict get $cell_area $name] / $free}]]
    puts $density_report $line
    puts "density: $line"
}
close $density_report

# Route a copy of the placement and write where it is crowded
set routable [layout_check_routability $build_dir/reports/routability.rpt]
puts "route: placement [expr {$routable ? {should route clean} : {will not route clean}}],\
    crowded places in $build_dir/reports/routability.rpt"

# Print the summary
puts "timing: setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts "timing: hold wns [format %.1f [worst_slack -min]] ps"
report_design_area
