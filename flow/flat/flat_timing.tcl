# Flat timing

source flow/flat/settings.tcl
source flow/flat/load.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
open_flat $corner $mode

# Count the loaded nets that no parasitics reached
# Nets of tie cells carry a constant, so they are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach name [lrange [split $text "\n"] 1 end] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin] || [string match $tie_pattern [get_property [$pin instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}

# Write the summary
set report [open $report_file w]
puts $report "# flat timing corner $corner mode $mode unit [sta::unit_scale time]"
puts $report "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $report "hold wns [worst_slack -min] tns [total_negative_slack -min]"
puts $report "unannotated $unannotated"
close $report
puts "flat: setup wns [format %.1f [worst_slack -max]], hold wns [format %.1f [worst_slack -min]], $unannotated loaded nets without parasitics"

# Append the worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
set report [open $report_file a]
puts $report "# end"
close $report
