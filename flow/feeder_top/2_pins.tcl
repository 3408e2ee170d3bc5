# Top pins

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
open_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Find the notch and the middle partition of the bottom row
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set notch [$blockage getBBox]
    }
}
set notch_x [expr {[$notch xMin] / double($dbu)}]
set middle_y [expr {[$notch yMin] / double($dbu)}]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set bottom_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < [$notch yMin]} {
        lappend bottom_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
lassign [lindex [lsort -integer -index 0 $bottom_row] 2] middle_west middle_east

# Place the tensor and completion pins
# They sit on the notch's horizontal inner edge, which lies inside the die, so
# they are placed one by one. Each pin ends 0.1 um below the middle line,
# because the notch's obstruction counts as metal of another net, and a pin
# nearer to it is refused.
set notch_ports {}
foreach bus {tbuf_data tbuf_addr tbuf_valid tbuf_ready cpl_valid cpl_ready cpl_id cpl_stream cpl_status} {
    lappend notch_ports {*}[port_names $bus*]
}
set pin_length 0.6
set pin_y [expr {$middle_y - 0.1 - $pin_length / 2}]
set first_x [expr {$notch_x + 1.0}]
set pin_pitch [snap [expr {($die_east - 1.0 - $first_x) / [llength $notch_ports]}] 0.048]
set pin_x [expr {[snap $first_x 0.048] + 0.012}]
foreach name $notch_ports {
    place_pin -pin_name $name -layer $notch_pin_layer -location [list $pin_x $pin_y] \
        -pin_size [list 0.024 $pin_length]
    set pin_x [expr {$pin_x + $pin_pitch}]
}
puts [format "floorplan: %d pins on the notch edge at a pitch of %.3f um" [llength $notch_ports] $pin_pitch]

# Place the clock at the middle of the south edge, under the middle partition
# Its trunk runs north on M7 over that partition to the root in the middle channel.
set clock_x [expr {($middle_west + $middle_east) / 2.0 / $dbu}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0.3] -pin_size {0.032 0.6} \
    -force_to_die_boundary

# Place ingress, reset and scan pins on the west edge around the middle line
set west_ports [concat [port_names s_axis_*] rst_n scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $west_ports \
    -region left:[expr {$middle_y - $west_pin_span / 2}]-[expr {$middle_y + $west_pin_span / 2}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_stage 2_pins
