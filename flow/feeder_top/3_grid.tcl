# Top power grid

source flow/feeder_top/settings.tcl
source flow/common/stage.tcl
open_stage $build_dir/2_pins.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Find the band under the notch
# It runs from the top of the bottom row of partitions to the notch.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set notch [$blockage getBBox]
        set middle_y [expr {[$notch yMin] / double($dbu)}]
    }
}
set band_y 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] < $middle_y * $dbu} {
        set band_y [expr {max($band_y, [$box yMax] / double($dbu))}]
    }
}
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Find the partitions' extent
set array_bottom [[$block getDieArea] yMax]
set array_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
        set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
    }
}
set array_bottom [expr {$array_bottom / double($dbu)}]
set array_top [expr {$array_top / double($dbu)}]

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and channel straps
# The M5 straps alternate every 2.7 um and stop at the partitions' halos. The
# pins are placed before the grid, so the straps in the band stay clear of
# the notch pins. M3 straps would block the pin access of too many sites for
# the scan flops.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0

# Lay the mesh on M8 and M9
# Pairs of 1.6 um M8 straps repeat every 10.8 um. The M8 offset puts one pair
# in the band under the notch, because the band's short M5 straps have no
# other way up once the notch blocks every layer above it. The pair stands
# 5.2 um above the bottom row's pin edge and 2.6 um below the top row's: with
# a strap 0.4 um from each pin edge, the M5 to M8 stacks stood in front of the
# partitions' beat pins, and the router left its last markers there. M9
# carries no signal, so its straps repeat every 5.4 um, at the spacing that
# wide M9 needs.
set mesh_pitch 10.8
set band_pair [expr {$band_y + 5.2 + 0.8}]
set mesh_offset [expr {fmod($band_pair - $core_y, $mesh_pitch)}]
if {$core_y + $mesh_offset < $array_bottom} {
    set mesh_offset [expr {$mesh_offset + $mesh_pitch}]
}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $mesh_offset \
    -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -starts_with POWER

# Strap the bottom margin
# The margin's M5 straps stop at the partitions' halos, 3.8 um up. The mesh's
# lowest pair stood on that edge, and its VSS strap overlapped the margin's
# VSS straps by 0.3 um, too little for a stack, so the margin's VSS rails
# drew their current from the column channels, up to 60 um away (29.3 mV with
# one source point a bump, run ir-top-grid). The mesh now starts one pitch
# higher, and a pair of 0.8 um straps lies inside the margin. The grid builder
# dropped wider straps here, and straps closer to each other.
set die_y [expr {[[$block getDieArea] yMin] / double($dbu)}]
add_pdn_stripe -grid top -layer M8 -width 0.8 -pitch $mesh_pitch -offset [expr {$die_y + 0.6 - $core_y}] \
    -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M8 -width 0.8 -pitch $mesh_pitch \
    -offset [expr {$array_bottom - 1.62 - $core_y}] -number_of_straps 1 -nets VSS

# Strap the partitions' VDD middles and north ends
# The drop analysis draws a partition's current at the middle and at both ends
# of every M5 supply strap of its abstract. These straps are 0.12 um wide,
# about 3.9 ohm a um, and the nearest VDD stacks stood up to 1.7 um from the
# middles, so with pads the partitions read 13 to 14 mV against at most 9.4 mV
# in the top's own rows (run ir-top-grid). One 0.8 um strap lies 0.7 um below
# the bottom row's middle, under the mesh's VDD strap, and one 1 um strap
# covers the top row's north ends, below the north margin's M5 straps. The
# grid builder dropped wider straps, and straps closer to the mesh.
set bottom_middle [expr {($array_bottom + $band_y) / 2.0}]
add_pdn_stripe -grid top -layer M8 -width 0.8 -pitch $mesh_pitch \
    -offset [expr {$bottom_middle - 1.1 - $core_y}] -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top -layer M8 -width 1.0 -pitch $mesh_pitch \
    -offset [expr {$array_top - 0.52 - $core_y}] -number_of_straps 1 -nets VDD

# Strap the top of the band under the notch
# The tensor port registers fill the band's upper half, up to 10 um from the
# mesh pair, and their current came down the band's thin M5 straps. A second
# pair just under the notch feeds them. It is 1 um wide, since the grid
# builder drops 1.6 um straps this close to the notch and the mesh pair below.
# West of the notch the same rows hold the top partitions' pin edge, so an
# obstruction keeps the pair out there while the grid is made.
set notch_x [expr {[$notch xMin] / double($dbu)}]
set band_top_pair [expr {$middle_y - 3.9}]
set band_guard [odb::dbObstruction_create $block [$tech findLayer M8] [[$block getDieArea] xMin] \
    [expr {round(($band_top_pair - 0.8) * $dbu)}] [expr {round($notch_x * $dbu)}] \
    [expr {round(($band_top_pair + 2.8) * $dbu)}]]
add_pdn_stripe -grid top -layer M8 -width 1.0 -spacing 1.0 -pitch $mesh_pitch \
    -offset [expr {$band_top_pair - $core_y}] -number_of_straps 1 -starts_with POWER

# Join the layers
# The cut pitches keep the V6 and V8 arrays at their spacing rules, which the
# default arrays break above M6. An M5 to M8 stack of the full 1.6 um strap
# width leaves M6 pads 1.536 um tall, over the 640 nm that M6 may span across
# its direction, and V7 rows that the M7 pad does not enclose; eight rows of
# cuts make the pads 600 nm tall, with the V6 and V7 rows in line.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 straps to the M8 mesh by via stacks
lassign $macro_halo halo_x halo_y
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
odb::dbObstruction_destroy $band_guard

# Check that every supply shape reaches the mesh
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Write the modelled bump pads
# Each rail has a bump about every 54 um on its M9 straps, in seven rows from
# 23.4 um inside the bottom partitions' south edge to as far inside the top
# row's north edge, so every partition has one bump of each rail over its
# 84 um row of RAMs. VSS bumps sit about 30 um east of the VDD bumps. Each
# bump is a 16 um square pad centred between two straps of its rail, and
# feeds both straps at points 2 um apart across its height. Each row is moved
# onto the nearest M8 strap of its rail, so that a bump's current enters both
# layers at once: fed at one point a bump, the top read 2.04% on VDD and 2.30%
# on VSS there, against 3.17% and 4.18% with the rows between the M8 straps
# and the grid before run ir-top-grid.
set first_row [expr {$array_bottom + 23.4}]
set row_step [expr {($array_top - $array_bottom - 2 * 23.4) / 6}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set notch [$blockage getBBox]
    }
}
file mkdir $build_dir/reports
set bump_file [open $build_dir/reports/bumps.toml w]
puts $bump_file "# Modelled bump sites of [file tail $build_dir], layer and x, y in um"
foreach net_name {VDD VSS} shift {0.0 27.0} {
    set straps {}
    set cross_straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            } elseif {$layer eq "M8"} {
                lappend cross_straps [list [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}] \
                    [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    if {$net_name eq "VDD"} {
        set first_x [lindex $straps 0]
    }
    set sites {}
    set pads 0
    set next_x [expr {$first_x + $shift}]
    foreach x $straps {
        if {$x < $next_x - 0.01} {
            continue
        }
        set next_x [expr {$x + 54.0}]
        for {set row 0} {$row < 7} {incr row} {
            set y [expr {$first_row + $row * $row_step}]
            if {$x * $dbu >= [$notch xMin] && $y * $dbu >= [$notch yMin] - 1.0 * $dbu} {
                continue
            }

            # Centre the bump on the nearest M8 strap of its rail, with its pad clear of the notch
            set row_y $y
            set y ""
            foreach cross $cross_straps {
                lassign $cross cross_y cross_west cross_east
                if {$x > $notch_x && $cross_y + 8.0 > $middle_y} {
                    continue
                }
                if {$x > $cross_west && $x < $cross_east && ($y eq "" || abs($cross_y - $row_y) < abs($y - $row_y))} {
                    set y $cross_y
                }
            }
            if {$y eq ""} {
                error "no M8 $net_name strap crosses the bump at $x, $row_y"
            }

            # Pair the strap with the next one of its rail, or the one before beside the notch or the edge
            set pair [lsearch -exact -real $straps $x]
            set other [lindex $straps [expr {$pair + 1}]]
            if {$other eq "" || (($x + $other) / 2.0 + 8.0 > $notch_x && $y + 8.0 > $middle_y)} {
                set other [lindex $straps [expr {$pair - 1}]]
            }
            foreach strap [list $x $other] {
                for {set step -4} {$step <= 4} {incr step} {
                    lappend sites [format {["M9", %.3f, %.3f]} $strap [expr {$y + 2.0 * $step}]]
                }
            }
            incr pads
        }
    }
    puts $bump_file "sources.$net_name = \[[join $sites {, }]\]"
    puts "floorplan: $pads $net_name bumps, [llength $sites] source points"
}
close $bump_file

save_stage 3_grid
