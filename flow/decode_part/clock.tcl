# Macro clock pins and their registers

# Return the clock pins of a macro
proc macro_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Return the registers that exchange data with a macro, through at most depth gates
# The search runs back from the data inputs and forward from the outputs. A
# register counts only through its D pin on the way forward, so that the scan
# path is not taken for a data path.
proc macro_partners {inst {depth 8}} {
    set clock_pins [macro_clock_pins $inst]
    set back {}
    set ahead {}
    foreach iterm [$inst getITerms] {
        if {$iterm in $clock_pins || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lappend back [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            lappend ahead [$iterm getNet]
        }
    }
    set partners {}
    set seen {}

    # Walk back to the registers that drive the inputs
    for {set level 0} {$level < $depth && [llength $back]} {incr level} {
        set next {}
        foreach net $back {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    dict set partners [$source getName] $source
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set back $next
    }

    # Walk forward to the registers that capture the outputs
    set seen {}
    for {set level 0} {$level < $depth && [llength $ahead]} {incr level} {
        set next {}
        foreach net $ahead {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set sink [$load getInst]
                set master [$sink getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        dict set partners [$sink getName] $sink
                    }
                    continue
                }
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set ahead $next
    }
    return [dict values $partners]
}

# Return the registers that a macro's clock is matched to
# A lookup macro is matched to the symbol loop's registers alone, not to the
# link registers that load its tables.
proc macro_registers {inst} {
    global lookup_pattern loop_pattern
    set registers [macro_partners $inst]
    if {[string match $lookup_pattern [$inst getName]]} {
        set registers [lmap register $registers {
            expr {[string match $loop_pattern [$register getName]] ? $register : [continue]}
        }]
    }
    return $registers
}

# Return the gap between a macro's clock and the middle of its registers' at each corner, and the widest of them
proc macro_gaps {pins registers corners} {
    set gaps [lmap corner $corners {
        expr {[middle_arrival $pins $corner] - [middle_arrival $registers $corner]}
    }]
    list [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]] $gaps
}

# Return the clock nets that the port reaches through buffers alone, leaving out what lies behind a clock gate
proc ungated_clock_nets {port} {
    set block [ord::get_db_block]
    set waiting [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet]
                }
            }
        }
    }
    return [dict keys $nets]
}

# Return the centre of an instance's pin, in database units
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the output pin of a net's driver
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the clock pin of a register
proc register_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# Return the early and the late rising clock arrival at a pin, or an empty list
# The two differ by about 10 ps at SS without derates, because the cells'
# input capacitance has a range and the early edge sees its low end.
proc clock_arrival_range {iterm {corner ""}} {
    set pin [sta::db_to_sta_pin $iterm]
    set options {}
    if {$corner ne ""} {
        set options [list -scene $corner]
    }
    with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Return the rising clock arrival at a pin, midway between early and late, or an empty string
proc clock_arrival {iterm {corner ""}} {
    set range [clock_arrival_range $iterm $corner]
    if {![llength $range]} {
        return ""
    }
    lassign $range early late
    expr {($early + $late) / 2}
}

# Return the middle of the rising clock arrivals over a list of pins, halfway between the earliest and the latest
proc middle_arrival {iterms {corner ""}} {
    set times {}
    foreach iterm $iterms {
        set time [clock_arrival $iterm $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "clock: no arrival at [llength $iterms] pins"
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}
