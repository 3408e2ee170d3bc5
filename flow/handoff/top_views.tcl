# Top timing views

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out_dir $::env(HANDOFF_TOP)

# Take the port driver out of the constraints
# A timing model counts the driver into every arc, and the driver's cell
# comes from the slow library at every corner.
set file [open $sdc_file]
set lines [split [read $file] "\n"]
close $file
set sdc_file $out_dir/views/${design}_$corner.sdc
file mkdir [file dirname $sdc_file]
set file [open $sdc_file w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $file $line
    }
}
close $file

# Open the final layout at this corner alone, since a session with several gives every view the slow clock-to-output
set ::clock_tree_built 1
open_top_stage $::env(HANDOFF_DB) [list $corner]
set_propagated_clock [all_clocks]

# Time on the extracted wires, read back as the sign-off reads them
file mkdir $out_dir/parasitics
extract_wires $out_dir/parasitics/$corner.spef
read_spef $out_dir/parasitics/$corner.spef
puts "views: $design $corner setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps"

write_timing_model -library_name ${design}_$role $out_dir/${design}_$role.lib
puts "views: $design $corner timing model in $out_dir/${design}_$role.lib"
