# Block abstract and timing model read back

set cell $::env(READ_CELL)
set wrapper_file $::env(READ_WRAPPER)
set library_file $::env(READ_LIB)

# Read the technology, the abstract and one corner's model
read_lef $::env(READ_TECH)
read_lef $::env(READ_LEF)
read_liberty $library_file

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || ![$master isBlock]} {
    error "handoff: $cell is no block in $::env(READ_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "handoff: %s abstract %.3f x %.3f um, %d obstruction boxes" $cell \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength [$master getObstructions]]]

# Collect the signal pins by port, with each bus's range
set ports {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $ports $name]} {
        dict set ports $name [list $direction $index $index]
    } elseif {$index ne ""} {
        lassign [dict get $ports $name] direction low high
        dict set ports $name [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    }
}

# Write a small top that instantiates the block, with one port for each of its ports
set file [open $wrapper_file w]
puts $file "module ${cell}_wrapper ("
puts $file "    [join [dict keys $ports] ",\n    "]"
puts $file ");"
dict for {name range} $ports {
    lassign $range direction low high
    if {$low eq ""} {
        puts $file "    $direction $name;"
    } else {
        puts $file "    $direction \[$high:$low\] $name;"
    }
}
set connections [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}]
puts $file "    $cell u_block ("
puts $file "        [join $connections ",\n        "]"
puts $file "    );"
puts $file "endmodule"
close $file

# Find every pin of the abstract in the model
set missing {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![llength [get_lib_pins -quiet "*/$cell/[$mterm getName]"]]} {
        lappend missing [$mterm getName]
    }
}
puts "handoff: $cell model in $library_file, $signal_pins signal pins in the abstract, [llength $missing] of them not in the model"
if {[llength $missing]} {
    error "handoff: the model lacks pins of the abstract, such as [lindex $missing 0]"
}

# Link the small top over the model
read_verilog $wrapper_file
link_design ${cell}_wrapper

# Print the clock insertion that the model carries, which the parent's tree balances
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
with_output_to_variable latency {report_clock_latency -include_internal_latency}
puts $latency
if {![regexp {internal clock latency} $latency]} {
    error "handoff: the model of $cell carries no clock insertion"
}
puts "handoff: $cell read back from [file tail $::env(READ_LEF)] and [file tail $library_file]"
