# Partition clock report

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
source flow/decode_part/clock.tcl
set corner $::env(REPORT_CORNER)
set odb $::env(REPORT_DB)
set ::clock_tree_built 1
open_stage_corners $odb [list $corner]
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# Time the clock on the extracted wires, read back as the sign-off reads them, without the derates that the slack carries
extract_wires $build_dir/reports/clock_$corner.spef
read_spef $build_dir/reports/clock_$corner.spef
unset_timing_derate

# Collect the arrivals at every register and macro clock pin
set block [ord::get_db_block]
set arrivals {}
set lookups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [macro_clock_pins $inst]
        if {[string match $lookup_pattern [$inst getName]]} {
            lappend lookups $inst
        }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pins [list [register_clock_pin $inst]]
    } else {
        continue
    }
    foreach iterm $pins {
        set range [clock_arrival_range $iterm]
        if {![llength $range]} {
            error "clock: no arrival at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        dict set arrivals "[$inst getName]/[[$iterm getMTerm] getName]" $range
    }
}

# Write every pin's early and late arrival, for the correlation with the flat run
set listing [open $build_dir/reports/clock_arrivals_$corner.txt w]
puts $listing "# clock arrivals partition corner $corner unit ps: pin early late"
dict for {name range} $arrivals {
    puts $listing [format "%s %.3f %.3f" [string map {\\ {}} $name] {*}$range]
}
close $listing

# Take the earliest early and the latest late arrival, as the skew across both levels is counted
set earliest [tcl::mathfunc::min {*}[lmap range [dict values $arrivals] {lindex $range 0}]]
set latest [tcl::mathfunc::max {*}[lmap range [dict values $arrivals] {lindex $range 1}]]
set misses {}

# Judge the insertion delay and the spread of arrivals
set skew [expr {$latest - $earliest}]
if {$latest > $insertion_limit} {
    lappend misses "insertion delay $latest ps over $insertion_limit ps"
}
if {$skew > $skew_limit} {
    lappend misses "skew $skew ps over $skew_limit ps"
}
# Note the arrival at the first cell behind the clock port, which the top replaces by its own at the pin
# The port driver of the constraints puts about 6 ps ahead of it.
set root_input [lindex [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] 0]
lassign [clock_arrival_range $root_input] port_early port_late
if {$port_late eq ""} {
    error "clock: no arrival behind the clock port"
}
set report [open $build_dir/reports/clock_$corner.rpt w]
puts $report [format "clock pins %d, arrivals %.1f to %.1f ps, skew %.1f ps, root input %.1f to %.1f ps" \
    [dict size $arrivals] $earliest $latest $skew $port_early $port_late]
puts [format "clock: %s insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d clock pins" \
    $corner $latest $insertion_limit $skew $skew_limit [dict size $arrivals]]

# Judge each lookup macro against every symbol loop register it exchanges data with
foreach inst $lookups {
    set macro_time [clock_arrival [lindex [macro_clock_pins $inst] 0]]
    set widest 0.0
    foreach register [macro_registers $inst] {
        set gap [expr {$macro_time - [clock_arrival [register_clock_pin $register]]}]
        puts $report [format "%s %s %+.1f" [$inst getName] [$register getName] $gap]
        if {abs($gap) > abs($widest)} {
            set widest $gap
        }
    }
    if {abs($widest) > $lookup_gap_limit} {
        lappend misses "[$inst getName] clocked [format %+.1f $widest] ps from a symbol loop register"
    }
    puts [format "clock: %s %s at %.1f ps, widest gap to a symbol loop register %+.1f ps (limit %.0f)" \
        $corner [$inst getName] $macro_time $widest $lookup_gap_limit]
}
close $report

# Stop on a miss
foreach miss $misses {
    puts "clock: $corner miss: $miss"
}
if {[llength $misses]} {
    error "clock: [llength $misses] targets missed at $corner"
}
