# Top clock arrivals

# Return the earliest and latest register arrival inside the partition from its clock pin at a corner, from its clock report
proc partition_arrivals {corner} {
    set path build/decode_part/reports/clock_$corner.rpt
    set report [open $path]
    set line [gets $report]
    close $report
    if {![regexp {arrivals ([-0-9.]+) to ([-0-9.]+) ps, .* root input ([-0-9.]+) to ([-0-9.]+) ps} $line \
            -> earliest latest port_early port_late]} {
        error "clock: no arrivals in $path"
    }
    list [expr {$earliest - $port_early}] [expr {$latest - $port_late}]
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

# Return the clock gate above a clock pin, or the clock port's name where there is none
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return clk
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return clk
        }
        set net [$input getNet]
    }
    return clk
}

# Write the early and late clock arrival at each partition clock pin and top register at each corner, with its clock gate
# These files are set against the flat run's arrivals on the sign-off's
# parasitics by scripts/clock_correlation.py.
proc write_clock_arrivals {label corners} {
    global build_dir
    lassign [top_clock_pins] partitions registers
    set gates {}
    foreach pin $registers {
        dict set gates $pin [gate_above $pin]
    }
    foreach corner $corners {
        set path $build_dir/reports/clock_arrivals_${label}_$corner.txt
        set report [open $path w]
        puts $report "# clock arrivals $label corner $corner unit ps: pin early late gate"
        foreach pin [concat $partitions $registers] {
            set range [clock_arrival_range $pin $corner]
            if {![llength $range]} {
                error "clock: no arrival at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
            }
            set gate partition
            if {[dict exists $gates $pin]} {
                set gate [dict get $gates $pin]
            }
            puts $report [format "%s/%s %.3f %.3f %s" [string map {\\ {}} [[$pin getInst] getName]] \
                [[$pin getMTerm] getName] {*}$range [string map {\\ {}} $gate]]
        }
        close $report
        puts "clock: arrivals at [expr {[llength $partitions] + [llength $registers]}] pins in $path"
    }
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

# Return the centre of a list of instances, in database units
proc instance_centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $insts]
    list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
}

# Split a list of instances at the median of its longer side until no part spans more than a limit, in database units
proc split_by_region {insts limit} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $limit || [llength $insts] < 2} {
        return [list $insts]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list compare_location $axis] $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_region [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_region [lrange $sorted $half end] $limit]
}

proc compare_location {axis first second} {
    expr {[lindex [$first getLocation] $axis] - [lindex [$second getLocation] $axis]}
}

# Give each clock gate a copy for every region of its registers, and place each gate at the centre of its registers
# Global placement sees no clock nets, so it left the gates where their
# enables pulled them: at the first tree build of release 1.1 the gate of the
# line chain's 532 pipeline registers stood 118 um from their centre, and
# 150 of the 262 gates more than 30 um from theirs. The tree then ran out to
# the gate and back, and that branch came last, 28 ps after the partitions.
# A gate whose registers span more than the limit gets copies, one for each
# part of a median split of its registers, with the same clock, enable and
# test enable. A gate joins its registers' fence when they all stand in one.
proc place_clock_gates {limit_um} {
    set block [ord::get_db_block]
    set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    set moved 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }

        # Take the gate's registers, and leave a gate that drives another gate where it stands
        set registers {}
        set plain 1
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
                set plain 0
                break
            }
            lappend registers $inst
        }
        if {!$plain || ![llength $registers]} {
            continue
        }

        # Copy the gate for each region past the first, and move its registers to the copy
        set parts [split_by_region $registers $limit]
        set index 0
        foreach part $parts {
            if {$index == 0} {
                set cell $gate
            } else {
                set name "[$gate getName]_region$index"
                set cell [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK ENA SE} {
                    set net [[$gate findITerm $pin] getNet]
                    if {$net ne "NULL"} {
                        [$cell findITerm $pin] connect $net
                    }
                }
                set net [odb::dbNet_create $block "${name}_gclk"]
                $net setSigType [$output getSigType]
                [$cell findITerm GCLK] connect $net
                foreach register $part {
                    set pin [register_clock_pin $register]
                    $pin disconnect
                    $pin connect $net
                }
                incr copies
            }

            # Place the gate at its registers' centre, in their fence if they share one
            set groups {}
            foreach register $part {
                set group [$register getGroup]
                if {[lsearch -exact $groups $group] < 0} {
                    lappend groups $group
                }
            }
            set group [$cell getGroup]
            if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL" && $group eq "NULL"} {
                [lindex $groups 0] addInst $cell
            } elseif {$group ne "NULL" && [lindex $groups 0] ne $group} {
                incr index
                continue
            }
            lassign [instance_centre $part] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr moved
            incr index
        }
    }
    puts [format "clock: %d clock gates, %d copies for regions over %.0f um, %d gates placed at their registers' centre" \
        [llength $gates] $copies $limit_um $moved]
}
