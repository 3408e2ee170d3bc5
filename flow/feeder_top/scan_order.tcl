# Scan chain order

# Return the chain's flops in shift order, from the scan input port, through any buffers on the way
proc chain_flops {in_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set flops {}
    set seen {}
    while {$net ne "NULL"} {
        set next [scan_input_flop $net]
        if {$next eq ""} {
            break
        }
        if {[dict exists $seen [$next getName]]} {
            error "scan: the chain from $in_port loops at [$next getName]"
        }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Return the scan flop whose SI a net feeds, directly or through buffers, or an empty string
proc scan_input_flop {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth > 40} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} {
            set flop [scan_input_flop $out_net [expr {$depth + 1}]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

# Reorder each chain's inner flops so that every shift hop runs towards an earlier or equal clock
# The chains keep their flops, their first and their last. The inner flops
# are taken in runs of segment_size along the chain, so the chain stays
# local, and each run is sorted by the clock arrival of its flops' leaf net,
# latest first and the chain's order within a leaf net. A hop then never
# goes to a later clock but at the runs' joins, and shift mode needs hold
# buffers only there. The tree must be built and timed.
proc order_chains_by_clock {in_port chain_count segment_size corner} {
    set block [ord::get_db_block]
    set moved 0
    set joins 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [chain_flops "$in_port\[$chain\]"]
        set count [llength $flops]
        if {$count < 3} {
            error "scan: chain $chain has $count flops"
        }

        # Time each leaf net once
        set arrival {}
        set keyed {}
        set position 0
        foreach flop [lrange $flops 1 end-1] {
            set clock_pin [$flop findITerm CLK]
            set leaf [[$clock_pin getNet] getName]
            if {![dict exists $arrival $leaf]} {
                set time [clock_arrival $clock_pin $corner]
                if {$time eq ""} {
                    error "scan: no clock arrival at [$flop getName]"
                }
                dict set arrival $leaf $time
            }
            lappend keyed [list $flop [expr {$position / $segment_size}] [dict get $arrival $leaf] $position]
            incr position
        }

        # Sort each run, latest leaf first
        set keyed [lsort -integer -index 3 $keyed]
        set keyed [lsort -real -decreasing -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set inner [lmap entry $keyed {lindex $entry 0}]
        set order [concat [list [lindex $flops 0]] $inner [list [lindex $flops end]]]

        # Rewire the scan inputs along the new order
        for {set index 1} {$index < $count} {incr index} {
            set flop [lindex $order $index]
            set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
            set si [$flop findITerm SI]
            set old_net [$si getNet]
            if {$old_net eq $source} {
                continue
            }
            $si disconnect
            $si connect $source
            remove_dead_drivers $old_net
            incr moved
        }
        incr joins [expr {($count - 2 + $segment_size - 1) / $segment_size}]
        puts "scan: chain $chain of $count flops ordered by clock arrival at $corner"
    }
    puts "scan: $moved scan inputs moved, $joins runs"
    return $moved
}
