# Partition pins

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
open_stage $build_dir/2_grid.odb

# Make pins 0.4 um long, so that the top can land a via on each
set pin_length 0.4
set_pin_length -ver_length $pin_length

# Put the clock at the middle of the north edge, where the top's trunk arrives
place_pin -pin_name clk -layer $pin_layer -pin_size [list 0.024 $pin_length] \
    -location [list [expr {$die_width / 2}] [expr {$die_height - $pin_length / 2}]] -force_to_die_boundary

# Group the pins along the edge by the data flow, east of the context RAM
# Scan and reset come first from the west, then the link input up to the
# clock, then the beat output and the scan outputs to the east. The pins
# start 2 um east of the context RAM in the northwest corner, since no wire
# can turn over it, and keep 20 um off the northeast corner, clear of the
# coefficient file.
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set context_ram [[ord::get_db_block] findInst [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]]]
set west [expr {[[$context_ram getBBox] xMax] / double($dbu) + 2.0}]
set east [expr {$die_width - 20.0}]
set middle [expr {$die_width / 2}]
puts [format "floorplan: pins from x %.3f to %.3f um" $west $east]
set_io_pin_constraint -pin_names [concat [port_names scan_in*] scan_en rst_n] -region top:$west-[expr {$west + 4}]
set_io_pin_constraint -pin_names [concat seg_valid [port_names seg_kind*] [port_names seg_data*] seg_credit] \
    -region top:[expr {$west + 4}]-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [concat beat_credit beat_valid beat_kind [port_names beat_addr*]] \
    -region top:[expr {$middle + 1}]-[expr {$middle + 6.5}]
set_io_pin_constraint -pin_names [port_names beat_data*] -region top:[expr {$middle + 6.5}]-[expr {$east - 2}]
set_io_pin_constraint -pin_names [port_names scan_out*] -region top:[expr {$east - 2}]-$east
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

save_stage 3_pins

# Write the floorplan for the top
write_def $build_dir/${design}_floorplan.def
