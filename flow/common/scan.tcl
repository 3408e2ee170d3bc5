# Scan swap and stitching

# Replace every DFFHQN flop by the SDFH scan flop of the same drive and threshold
# DFFHQN and SDFH share D, CLK and QN, so the swap keeps the function; the
# scan enable goes to the enable port and SI stays open until stitching.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: no scan twin for $master_name"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set placed [$inst isPlaced]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$placed} {
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus PLACED
        }
        incr count
    }

    # Join the new flops' supply pins by the grid's global connections
    global_connect
    puts "scan: swapped $count flops to SDFH"
    return $count
}

# Order flops in rows of row_dbu, turning at each row end; rows run from the top when descending
proc order_by_rows {flops row_dbu descending} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $row_dbu}]
        if {$descending} {
            set row [expr {-$row}]
        }
        set turn [expr {($row % 2) ? -1 : 1}]
        lappend keyed [list $inst $row [expr {$turn * $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lmap flop $keyed {lindex $flop 0}
}

# Join the scan flops into chains by location, from in_port[i] to out_port[i]
# The flops are cut into vertical stripes of equal count, one a chain. Each
# chain runs away from the ports' edge through the stripe's west half and
# back through its east half, so that it starts and ends near the ports.
# SDFH gives only QN, so every chain inverts the data at each flop.
proc stitch_scan_chains {chain_count in_port out_port row_height {port_edge top}} {
    set block [ord::get_db_block]
    set row_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    set away [expr {$port_edge eq "top"}]

    # Collect the scan flops
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < 2 * $chain_count} {
        error "scan: $total scan flops for $chain_count chains"
    }

    # Cut into stripes by x, and each stripe into a way out and a way back
    set flops [lsort -integer -index 1 $flops]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set middle [expr {($first + $last) / 2}]
        set out_way [order_by_rows [lrange $flops $first $middle] $row_dbu $away]
        set back_way [order_by_rows [lrange $flops [expr {$middle + 1}] $last] $row_dbu [expr {!$away}]]
        lappend chains [concat $out_way $back_way]
    }

    # Wire each chain
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_term [$block findBTerm "$in_port\[$chain\]"]
        set out_term [$block findBTerm "$out_port\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan: no port $in_port\[$chain\] or $out_port\[$chain\]"
        }
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "$in_port\[$chain\]"]
            $in_term connect $in_net
        }
        set previous $in_net
        foreach inst [lindex $chains $chain] {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $qn connect $previous
            }
        }
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            remove_dead_drivers $old_net
        }
        $out_term connect $previous
        puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
    }
    return $chains
}

# Remove a net that nothing reads, with the tie cells and buffers that drove it
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $input
    }
}
