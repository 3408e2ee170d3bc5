# Partition placed timing

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
open_stage $build_dir/6_stitch.odb
file mkdir $build_dir/reports

# Stop on endpoints or ports that the constraints leave untimed
set setup_report $build_dir/reports/check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    puts [read [open $setup_report]]
    error "constraints leave endpoints or ports untimed, see $setup_report"
}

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

# Print the summary
puts "timing: setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
puts "timing: hold wns [format %.1f [worst_slack -min]] ps"
report_design_area
