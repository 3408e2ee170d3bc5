# Feeder top constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
    set clock_name scan_clk
    create_clock -name scan_clk -period 10000 [get_ports clk]
} else {
    set clock_name core_clk
    create_clock -name core_clk -period 1111 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Hold scan off in functional mode, because the chains are timed in shift mode alone
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set tensor_inputs [get_ports {tbuf_ready cpl_ready}]
set tensor_outputs [get_ports {tbuf_addr* tbuf_data* tbuf_valid cpl_valid cpl_id* cpl_stream* cpl_status*}]
set other_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk tbuf_ready cpl_ready}} {
        lappend other_inputs $port
    }
}
set other_outputs {}
foreach port [all_outputs] {
    if {![string match tbuf_* [get_full_name $port]] && ![string match cpl_* [get_full_name $port]]} {
        lappend other_outputs $port
    }
}

# Port budgets
if {$mode eq "shift"} {
    set ingress_ps 4000
    set tensor_ps 4000
} else {
    set ingress_ps 555
    set tensor_ps 445
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Ingress, reset and scan ports on the west edge
set_input_delay {*}$outside -max $ingress_ps $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $ingress_ps $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Tensor buffer and completion ports on the notch
set_input_delay {*}$outside -max $tensor_ps $tensor_inputs
set_input_delay {*}$outside -min 0 $tensor_inputs
set_output_delay {*}$outside -max $tensor_ps $tensor_outputs
set_output_delay {*}$outside -min 0 $tensor_outputs
