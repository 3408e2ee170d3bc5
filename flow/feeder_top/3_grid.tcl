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
# Pairs of 1.6 um straps repeat every 10.8 um. The M8 offset puts one pair in
# the band under the notch, because the band's short M5 straps have no other
# way up once the notch blocks every layer above it. The pair stands 5.2 um
# above the bottom row's pin edge and 2.6 um below the top row's: with a
# strap 0.4 um from each pin edge, the M5 to M8 stacks stood in front of the
# partitions' beat pins, and the router left its last markers there.
set mesh_pitch 10.8
set band_pair [expr {$band_y + 5.2 + 0.8}]
set mesh_offset [expr {fmod($band_pair - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $mesh_offset \
    -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch $mesh_pitch -offset 2.0 \
    -starts_with POWER

# Strap the bottom margin
# The mesh's lowest pair lies over the bottom partitions, so the margin's M5
# straps, which stop at the partitions' halos, had no way up, and its rows
# drew their current along the rails from the channels.
set die_y [expr {[[$block getDieArea] yMin] / double($dbu)}]
set margin_pair [expr {$die_y + 0.9}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch \
    -offset [expr {$margin_pair - $core_y}] -number_of_straps 1 -starts_with POWER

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
# 84 um row of RAMs. VSS bumps sit 27 um east of the VDD bumps. Each bump is
# a 16 um square pad centred between two straps of its rail, and feeds both
# straps at points 2 um apart across its height. With one point a bump, the
# current of the thin M9 crowded into that point (3.17% of drop on VDD and
# 4.18% on VSS, run signoff-top-fences).
set array_bottom [[$block getDieArea] yMax]
set array_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
        set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
    }
}
set first_row [expr {$array_bottom / double($dbu) + 23.4}]
set row_step [expr {(($array_top - $array_bottom) / double($dbu) - 2 * 23.4) / 6}]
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
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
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
            # Pair the strap with the next one of its rail, or the one before beside the notch or the edge
            set pair [lsearch -exact -real $straps $x]
            set other [lindex $straps [expr {$pair + 1}]]
            if {$other eq "" || ($other * $dbu >= [$notch xMin] && $y * $dbu >= [$notch yMin] - 9.0 * $dbu)} {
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
