# Flat clock arrivals

source flow/flat/settings.tcl
source flow/flat/load.tcl
set corner $::env(FLAT_CORNER)
set mode func
if {[info exists ::env(FLAT_MODE)]} {
    set mode $::env(FLAT_MODE)
}
set instances [open_flat $corner $mode]

# Take the derates off, because skew is counted without the variation that the slack carries
unset_timing_derate

# Collect the clock pins of registers and macros
# A register file's write clock has no register arc, so macro pins are found from the clock network.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} {
        lappend pins [list $pin register]
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in $macro_masters} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend pins [list $pin macro]
            }
        }
    }
}

# Write the earliest and latest rising arrival at each pin, from the clock edge
set clock [lindex [all_clocks] 0]
set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
set head "([get_name $clock] ^) r "
set report [open $::env(FLAT_REPORT) w]
puts $report "# clock arrivals corner $corner mode $mode derates none unit [sta::unit_scale time]"
puts $report "# partitions $instances"
set missing 0
foreach entry $pins {
    lassign $entry pin kind
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        puts $report [format "%s %s %.3f %.3f" [get_full_name $pin] $kind [expr {$early - $edge}] [expr {$late - $edge}]]
    } else {
        puts $report "[get_full_name $pin] $kind - -"
        incr missing
    }
}
puts $report "# end [llength $pins] pins"
close $report

# Write the arrival at each partition's clock pin, taken at the first cell input behind it, beside the report
# These are no register pins, so they stay out of the report that the skew is judged on.
set listing [open [file rootname $::env(FLAT_REPORT)]_pins.txt w]
puts $listing "# partition clock pins corner $corner mode $mode derates none unit [sta::unit_scale time]"
foreach instance $instances {
    set loads [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == false"]
    if {[llength $loads] != 1} {
        error "flat: $instance/clk drives [llength $loads] cell inputs, not one"
    }
    with_output_to_variable text {report_arrival -digits 3 [lindex $loads 0]}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "flat: no arrival at [get_full_name [lindex $loads 0]]"
    }
    puts $listing [format "%s/clk %s %.3f %.3f" $instance [get_full_name [lindex $loads 0]] [expr {$early - $edge}] [expr {$late - $edge}]]
}
close $listing
puts "flat: [llength $pins] clock pins in $::env(FLAT_REPORT), $missing without an arrival"
