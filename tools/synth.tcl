# Synthesis of one level

# Read the run's settings
source flow/common/kit.tcl
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set list_file [open $::env(SYNTH_FILES)]
set sources [split [string trim [read $list_file]] "\n"]
close $list_file
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner and the physical views
read_liberty [concat $slow_libs $driver_libs $macro_libs]
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]

# Bar the cells that scan and layout can't take, and the hold cells
set_dont_use [concat $dont_use_cells {HB*}]

# Keep registers as written, so that the layout pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Keep the modules whose borders the floorplan relies on
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# Read the sources, with the hardened partitions as black boxes at the top
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $top -unit_per_file $sources

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out_dir/stages

# Report and write
report_results
report_cell_usage
write_netlist $out_dir/$top.v
