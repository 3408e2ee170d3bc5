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

# Return the earliest early and the latest late arrival over a list of pins at a corner
proc arrival_range {iterms corner} {
    set earliest {}
    set latest {}
    foreach iterm $iterms {
        set range [clock_arrival_range $iterm $corner]
        if {![llength $range]} {
            error "clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend earliest [lindex $range 0]
        lappend latest [lindex $range 1]
    }
    list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]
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

# Return the register clock pins below a clock net, through buffers and gates
proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend registers $iterm
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers $iterm
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend registers {*}[registers_below [$output getNet]]
                }
            }
        }
    }
    return $registers
}

# Size up the clock cells that serve only the latest top registers
# The tree builder can leave one gated branch behind the rest: at the tree
# stage of the first 1.1 build the 532 registers of the line chain's pipeline
# came 37 ps after every other top register, behind a BUFx4f and an ICGx3
# with 58 and 62 ps edges. Every clock cell whose registers all lie more than
# a spread after the 99th percentile is sized up once.
proc sharpen_late_branches {corner spread} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [top_clock_pins] partitions registers
    set times {}
    foreach pin $registers {
        dict set times $pin [clock_arrival $pin $corner]
    }
    set sorted [lsort -real [dict values $times]]
    set bound [expr {[lindex $sorted [expr {int(0.99 * [llength $sorted])}]] + $spread}]
    set late {}
    dict for {pin time} $times {
        if {$time > $bound} {
            dict set late $pin 1
        }
    }
    set cells {}
    foreach pin [dict keys $late] {
        set driver [net_driver [$pin getNet]]
        while {$driver ne "NULL"} {
            set cell [$driver getInst]
            dict set cells [$cell getName] $cell
            set input [$cell findITerm A]
            if {$input eq "NULL"} {
                set input [$cell findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set driver [net_driver [$input getNet]]
        }
    }
    set sized 0
    dict for {name cell} $cells {
        set below [registers_below [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
        if {![llength $below] || [llength [lmap pin $below {expr {[dict exists $late $pin] ? [continue] : $pin}}]]} {
            continue
        }
        set master [[$cell getMaster] getName]
        if {[regexp {^BUFx(2|3|4f|6f|8)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
            set bigger BUFx12f_ASAP7_75t_$flavour
        } elseif {[regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(\w+)$} $master -> dc flavour] && ![string match ICGx8DC* $master]} {
            set bigger ICGx8DC_ASAP7_75t_$flavour
        } else {
            continue
        }
        $cell swapMaster [[ord::get_db] findMaster $bigger]
        incr sized
    }
    puts [format "clock: %d top registers later than %.1f ps, %d clock cells that serve only them sized up" \
        [dict size $late] $bound $sized]
}
