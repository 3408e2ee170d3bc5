# Decode partition constraints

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
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Hold scan off in functional mode, because the chains are timed in shift mode alone
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}
# Leave the driver out of a timing view, whose arcs would else carry it into every path at the top
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Load each output as the top does
# The top's routed beat nets present up to 28.5 fF (run route-top-straps),
# which the output drivers of the partition's layout are sized for.
set_load 30 [all_outputs]

# Port budgets
#
# Every port is registered beside its pin on the north edge, so the path inside
# the partition is a port buffer, a short wire and a register's setup or
# clock-to-output, about 150 ps at SS with derates. Of the 1,076 ps that the
# 35 ps uncertainty leaves, the outside gets 700 ps and the inside 376 ps.
# The outside share carries a top register's clock-to-output (about 70 ps),
# up to 450 um of buffered link wire on M6 and M7 (about 300 ps), the 100 ps
# of clock skew allowed across the levels, and about 230 ps for the top's
# own link staging and writer logic. Outputs mirror inputs. In shift mode
# each side gets 4,000 ps of the 10,000 ps period.
if {$mode eq "shift"} {
    set outside_ps 4000
} else {
    set outside_ps 700
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set_input_delay {*}$outside -max $outside_ps $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $outside_ps [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
