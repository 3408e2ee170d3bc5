# Partition final database and reports

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage_corners $build_dir/14_eco.odb {SS FF}
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# Stop on an open, a short or a cell off its site
check_placement
set faults [layout_count_wiring_faults]
if {$faults > 0} {
    error "route: $faults wiring faults"
}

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

# Print the summary
foreach corner {SS FF} {
    puts "timing: $corner final setup wns [format %.1f [worst_slack -max -scene $corner]] ps,\
        hold wns [format %.1f [worst_slack -min -scene $corner]] ps,\
        tns [format %.1f [total_negative_slack -max -scene $corner]] ps"
}
report_design_area
