# Netlist, parasitics and constraints read back

source flow/common/kit.tcl
set design $::env(READ_TOP)
set corner $::env(READ_CORNER)

# Read the corner's cells, the port driver's library of the same corner, the macros and the block models
set libs [concat [corner_libs $corner] [string map [list _SS_ _${corner}_] $driver_libs] $macro_libs]
foreach lib [concat $libs $::env(READ_BLOCK_LIBS)] {
    read_liberty $lib
}

# Link the netlist, then constrain it before the parasitics, so that the port loads are timed with them
read_verilog $::env(READ_NETLIST)
link_design $design
read_sdc $::env(READ_SDC)
read_spef $::env(READ_SPEF)

# Count the nets that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "handoff: no annotation count in the report"
}
puts "handoff: $design $corner [file tail $::env(READ_SDC)] read back, [llength [all_clocks]] clock,\
    $unannotated drivers without parasitics,\
    setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps"
