# Top clock arrivals

# Return the earliest and latest register arrival inside the partition at a corner, from its clock report
proc partition_arrivals {corner} {
    set path build/decode_part/reports/clock_$corner.rpt
    set report [open $path]
    set line [gets $report]
    close $report
    if {![regexp {arrivals ([-0-9.]+) to ([-0-9.]+) ps} $line -> earliest latest]} {
        error "clock: no arrivals in $path"
    }
    list $earliest $latest
}

# Return the clock pins of the partitions and of the top's registers, clock gates left out
proc top_clock_pins {} {
    set partitions {}
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend partitions [$inst findITerm clk]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers [register_clock_pin $inst]
        }
    }
    list $partitions $registers
}

# Return the earliest and latest arrival over a list of pins at a corner
proc arrival_range {iterms corner} {
    set times {}
    foreach iterm $iterms {
        set time [clock_arrival $iterm $corner]
        if {$time eq ""} {
            error "clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend times $time
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Print where the partitions' registers and the top's registers are clocked at each corner, and return the gaps
# The partitions' registers are placed at their pin's arrival plus the
# partition's own arrivals. The gap is the middle of the top's registers less
# the middle of the partitions' registers.
proc report_balance {label corners} {
    lassign [top_clock_pins] partitions registers
    set gaps {}
    foreach corner $corners {
        lassign [arrival_range $partitions $corner] pin_early pin_late
        lassign [partition_arrivals $corner] inside_early inside_late
        lassign [arrival_range $registers $corner] top_early top_late
        set part_early [expr {$pin_early + $inside_early}]
        set part_late [expr {$pin_late + $inside_late}]
        set gap [expr {($top_early + $top_late) / 2 - ($part_early + $part_late) / 2}]
        set spread [expr {max($part_late, $top_late) - min($part_early, $top_early)}]
        puts [format "clock: %s %s partition pins %.1f to %.1f ps, partition registers %.1f to %.1f ps,\
            top registers %.1f to %.1f ps, gap %+.1f ps, skew %.1f ps" $corner $label \
            $pin_early $pin_late $part_early $part_late $top_early $top_late $gap $spread]
        lappend gaps $gap
    }
    return $gaps
}
