# Partition scan stitching

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage $build_dir/5_place.odb

# Bar the cells that no step may use
set_dont_use $dont_use_cells

# Stitch the chains by location, from the ports on the north edge
stitch_scan_chains $scan_chains scan_in scan_out 10.0 top

# Buffer every port, and the scan enable, which case analysis holds in this mode
# The outputs get drivers for the top's load, and repairs may not take them
# away, so that the timing views give the top 184 fF of room on each beat pin
# where a register's output gave 23.04 fF.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L
foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects $pin]
    }
}
estimate_parasitics -placement
repair_design {*}$layout_repair_case_ports

# Legalize
detailed_placement
check_placement

# Join the supply pins of the new cells, and stop on one that stays open or a grid in pieces
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "$open_pins supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_stitch

# Write the placed partition and its netlist
write_def $build_dir/$design.def
write_verilog $build_dir/${design}_placed.v
