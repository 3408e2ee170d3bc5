# Top stage loading

# Open a stage's database with the cell and partition views of several corners, each with its own port driver
proc open_top_stage {odb corners} {
    global lib_dir sdc_file platform_dir partition_views
    global min_routing_layer max_routing_layer min_clock_layer
    define_corners {*}$corners
    read_db $odb
    foreach corner $corners {
        set libs [corner_libs $corner]
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        lappend libs [dict get $partition_views $corner]
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}

# Print setup and hold slack at each corner, with a label for the step
proc report_corners {label corners} {
    foreach corner $corners {
        puts "timing: $corner $label setup wns [format %.1f [worst_slack -max -scene $corner]] ps,\
            tns [format %.1f [total_negative_slack -max -scene $corner]] ps,\
            hold wns [format %.1f [worst_slack -min -scene $corner]] ps"
    }
}

# Keep each new buffer that stands in a gather unit's fence inside it
# Repair and hold buffers join no group, so legalizing would push every
# buffer that the repairs put in a unit's fence out of it. A movable buffer
# or delay cell outside every group joins a unit's group when it stands
# within 2 um of that unit's fence and every fenced cell on its nets belongs
# to that unit. A buffer elsewhere is left where the repair put it, since
# moving it into a fence would stretch the wires to its other cells.
proc join_groups {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {2 * $dbu}]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]
                || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL" && [lsearch -exact $groups $group] < 0} {
                    lappend groups $group
                }
            }
        }
        if {[llength $groups] != 1 || ![string match unit* [[lindex $groups 0] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box [[[lindex $groups 0] getRegion] getBoundaries] {
            if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
                    && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
                [lindex $groups 0] addInst $inst
                incr joined
                break
            }
        }
    }
    puts "floorplan: $joined buffers joined the fences of the units they serve"
}

# Move clock buffers that serve a single fence into it
# The tree builder keeps its buffers out of the fences, so a leaf buffer for a
# unit's registers stood at the end of its channel, up to 60 um from its
# sinks, and those registers were clocked up to 70 ps late. Working from the
# leaves up, a clock buffer whose loads all belong to one group is placed at
# its loads' centre and joins that group.
proc fence_clock_buffers {} {
    set block [ord::get_db_block]
    set moved 0
    for {set pass 0} {$pass < 24} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set groups {}
            set xs {}
            set ys {}
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set group [[$load getInst] getGroup]
                if {$group eq "NULL"} {
                    set groups {}
                    break
                }
                if {[lsearch -exact $groups $group] < 0} {
                    lappend groups $group
                }
                set box [[$load getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[llength $groups] != 1} {
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            [lindex $groups 0] addInst $inst
            incr changed
        }
        incr moved $changed
        if {!$changed} {
            break
        }
    }
    puts "clock: $moved clock buffers moved into the fences of their loads"
}

# Find the scan enable's nets, from its port through the buffers and inverters that drive its loads
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set front [list [[$block findBTerm scan_en] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    return $nets
}

# Repair slew and load on these nets alone, with every other net held as it is
proc repair_nets_alone {nets args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
}
