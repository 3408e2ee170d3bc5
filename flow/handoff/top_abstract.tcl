# Top abstract

source flow/feeder_top/settings.tcl
set out_file $::env(HANDOFF_LEF)
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc rect {x0 y0 x1 y1} {
    return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Find the notch
# The floorplan marks it with the only hard placement blockage, which reaches
# the die's northeast corner.
set notches {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        lappend notches $box
    }
}
if {[llength $notches] != 1} {
    error "handoff: expected one hard blockage at the northeast corner, found [llength $notches]"
}
set notch [lindex $notches 0]
set notch_x [$notch xMin]
set notch_y [$notch yMin]
set width [$die xMax]
set height [$die yMax]
puts "handoff: die [um $width] x [um $height] um, notch east of x [um $notch_x] um and north of y [um $notch_y] um"

# Describe the L as two boxes, the full-width south half and the west part of the north half
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

proc in_notch {box} {
    global notch_x notch_y
    expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}

set lef [open $out_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "    CLASS BLOCK ;"
puts $lef "    FOREIGN $design 0 0 ;"
puts $lef "    ORIGIN 0 0 ;"
puts $lef "    SIZE [um $width] BY [um $height] ;"

# Write the signal pins
set pins 0
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach name $names {
    set bterm [$block findBTerm $name]
    set use [string toupper [$bterm getSigType]]
    if {$use in {POWER GROUND}} {
        continue
    }
    puts $lef "    PIN [$bterm getName]"
    puts $lef "        DIRECTION [string toupper [$bterm getIoType]] ;"
    puts $lef "        USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "        PORT"
        foreach box [$bpin getBoxes] {
            if {[in_notch $box]} {
                error "handoff: pin [$bterm getName] has a shape in the notch"
            }
            puts $lef "        LAYER [[$box getTechLayer] getName] ;"
            puts $lef "            [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
        puts $lef "        END"
    }
    puts $lef "    END [$bterm getName]"
    incr pins
}

# Write the supply pins as their M9 straps, where the chip's grid lands
# The straps stand 9 nm past the die's south and north edges, so each is cut back to the die.
set straps 0
foreach bterm [$block getBTerms] {
    set use [string toupper [$bterm getSigType]]
    if {$use ni {POWER GROUND}} {
        continue
    }
    puts $lef "    PIN [$bterm getName]"
    puts $lef "        DIRECTION INOUT ;"
    puts $lef "        USE $use ;"
    puts $lef "        PORT"
    puts $lef "        LAYER M9 ;"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            if {[in_notch $box]} {
                error "handoff: supply strap of [$bterm getName] in the notch"
            }
            set clipped [rect [expr {max([$box xMin], 0)}] [expr {max([$box yMin], 0)}] \
                [expr {min([$box xMax], $width)}] [expr {min([$box yMax], $height)}]]
            puts $lef "            $clipped"
            incr straps
        }
    }
    puts $lef "        END"
    puts $lef "    END [$bterm getName]"
}

# Obstruct the L on every layer up to M8, and give its outline on the overlap layer
# The notch keeps the obstructions of the floorplan, which only fence it off
# for the top's own tools, so they are not written.
puts $lef "    OBS"
set layers {OVERLAP}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 8} {
        lappend layers [$layer getName]
    }
}
foreach layer $layers {
    puts $lef "        LAYER $layer ;"
    foreach box $outline {
        puts $lef "            [rect {*}$box]"
    }
}
puts $lef "    END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
puts "handoff: abstract of $design in $out_file, $pins signal pins, $straps supply straps on M9, [llength $layers] obstructed layers"
