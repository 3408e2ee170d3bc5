# Top scan swap

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage $build_dir/3_grid.odb

set block [ord::get_db_block]

# Find the port registers of the partitions' chains
# Scan ports from bit 8 up carry the partitions' chains through port
# registers. These must stay plain flops, because a scan flop would take the
# top's chain in their place in shift mode.
set kept {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$port getName] -> direction bit] || $bit < $scan_chains} {
        continue
    }
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set register_pin [expr {$direction eq "in" ? $pin eq "D" : $pin ni {D CLK}}]
            if {[string match DFF* $master] && $register_pin} {
                lappend kept [$inst getName]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq ($direction eq "in" ? "A" : "Y")} {
                lappend nets [[$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
            }
        }
    }
}
set kept [lsort -unique $kept]
puts "scan: [llength $kept] port registers of the partitions' chains stay plain flops"

# Swap every other flop for its scan twin
# The shared swap takes every flop, so the port registers are put back here.
swap_scan_flops scan_en
foreach name $kept {
    set inst [$block findInst $name]
    regsub {^SDFH} [[$inst getMaster] getName] DFFHQN plain_name
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $plain_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
}

save_stage 4_scan
