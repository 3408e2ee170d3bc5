# Top final database and reports

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/feeder_top/stage.tcl
source flow/decode_part/clock.tcl
source flow/feeder_top/clock.tcl
set ::clock_tree_built 1
open_top_stage $build_dir/14_eco.odb {SS FF}
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# Count opens, shorts and cells off their sites
# A route that is not clean still goes on to its views, so that sign-off can
# read it; the count is printed for the run record.
check_placement
set faults [layout_count_wiring_faults]
puts "route: $faults wiring faults in the final layout"

# Write the final layout and netlist before extraction
save_stage 15_final
write_def $build_dir/${design}_final.def
write_verilog $build_dir/${design}_final.v

# Time both corners on the extracted wires, read back as the sign-off reads them
extract_wires $build_dir/${design}_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/${design}_final.spef
}
set report $build_dir/reports/final_timing_func.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Print the summary, with the clock arrivals without derates
report_corners final {SS FF}
unset_timing_derate
report_balance final {SS FF}
write_clock_arrivals final {SS FF}
report_design_area
