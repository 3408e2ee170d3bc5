# Partition timing views

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]

# Open the final layout at this corner alone, since a session with several gives every view the slow clock-to-output
set ::clock_tree_built 1
open_stage_corners $build_dir/15_final.odb [list $corner]
set_propagated_clock [all_clocks]

# Time on the extracted wires, read back as the sign-off reads them
extract_wires $build_dir/${design}_$role.spef
read_spef $build_dir/${design}_$role.spef
puts "views: $corner setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps"

write_timing_model -library_name ${design}_$role $build_dir/${design}_$role.lib
