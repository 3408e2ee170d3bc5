# Flat timing settings

source flow/common/kit.tcl

# Levels
set top_design feeder_top
set partition_design decode_part
set sdc_file constraints/feeder_top.sdc
set tie_pattern TIE*

# Final netlists and extracted parasitics of each level, as the sign-off runs export them
set top_netlist build/signoff/feeder_top/layout/final.v
set partition_netlist build/signoff/decode_part/layout/final.v
set top_parasitics build/signoff/feeder_top/parasitics
set partition_parasitics build/signoff/decode_part/parasitics

# Take the inputs that a run names instead
foreach {variable name} {
    top_netlist FLAT_TOP_NETLIST
    partition_netlist FLAT_PART_NETLIST
    top_parasitics FLAT_TOP_PARASITICS
    partition_parasitics FLAT_PART_PARASITICS
} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}
