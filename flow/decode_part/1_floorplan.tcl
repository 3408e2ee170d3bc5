# Partition floorplan

source flow/decode_part/settings.tcl
source flow/common/stage.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $driver_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# Make the outline and rows, with the core filling the die because the partition has no ring
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Leave out the row along the north edge
# Its upper rail lies on the die edge, where the M5 straps stop short of the
# pins, and it joined one strap: the context RAM's clock buffer there saw a
# VSS drop of 1.50%, over the partition's 0.5% (run route-part-south-row).
foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMax] >= round($die_height * [[ord::get_db_block] getDbUnitsPerMicron])} {
        odb::dbRow_destroy $row
    }
}

# Find the macros by master
set big_rams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set lookup_rams [lsort [lmap cell $big_rams {
    set name [get_full_name $cell]
    if {![string match $lookup_pattern $name]} continue
    set name
}]]
set segment_rams [lsort [lmap cell $big_rams {
    set name [get_full_name $cell]
    if {![string match $segment_pattern $name]} continue
    set name
}]]
set context_ram [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]]
set quant_regfile [get_full_name [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]]
set coefficient_regfile [get_full_name [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]]
if {[llength $lookup_rams] != 2 || [llength $segment_rams] != 2} {
    error "expected two lookup and two segment buffer RAMs, found $lookup_rams and $segment_rams"
}

# Read the macros' sizes in microns
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc master_size {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size fakeram_256x128] ram_width ram_height
lassign [master_size fakeram7_64x256] context_width context_height
lassign [master_size fakeregfile_64x64] quant_width quant_height
lassign [master_size fakeregfile_128x64] coefficient_width coefficient_height

# Place the 256x128 RAMs in a south row of two facing pairs
# The lookup pair stands in the west, under the context RAM, because the
# symbol loop's registers settle beside the context manager and the lookup
# clock must stay within 15 ps of theirs. The segment buffer pair stands in
# the east. The pins are on the west side in R0, so the west RAM of each
# pair is mirrored and both face the pair's channel. The inner RAMs stand
# back to back at the middle.
set site_width 0.054
set track_pitch 0.048
set east_x [expr {floor(($die_width - $ram_width) / $site_width) * $site_width}]
set inner_west_x [expr {floor(($die_width / 2 - $ram_width) / $site_width) * $site_width}]
set inner_east_x [expr {ceil(($inner_west_x + $ram_width) / $site_width) * $site_width}]
place_macro -macro_name [lindex $lookup_rams 0] -location {0 0} -orientation MY
place_macro -macro_name [lindex $lookup_rams 1] -location [list $inner_west_x 0] -orientation R0
place_macro -macro_name [lindex $segment_rams 0] -location [list $inner_east_x 0] -orientation MY
place_macro -macro_name [lindex $segment_rams 1] -location [list $east_x 0] -orientation R0
puts [format "floorplan: pin channels %.3f um (lookup) and %.3f um (segment buffers)" \
    [expr {$inner_west_x - $ram_width}] [expr {$east_x - $inner_east_x - $ram_width}]]

# Place the context RAM in the northwest corner, its pins facing east
# Above the row the middle then stays open from one channel's mouth to the
# other, for the context manager between the symbol loop, fetch and the link
# receiver. The RAM's top edge is the die's, so no rail runs above it.
place_macro -macro_name $context_ram -location [list 0 [expr {$die_height - $context_height}]] -orientation MY

# Return the M4 track at or just below y that keeps a macro of this height clear of the rails beyond its edges
# The register files are no whole number of rows high. The grid's via stacks
# from the M2 rails to the M5 straps widen on M4 to about 0.07 um from the
# rail, so each edge is kept 0.1 um from the row boundary beyond it.
proc clear_of_rails {y height} {
    global track_pitch
    set row_height 0.27
    set track [expr {floor($y / $track_pitch)}]
    for {set step 0} {$step < 20} {incr step} {
        set bottom [expr {($track - $step) * $track_pitch}]
        set below [expr {fmod($bottom, $row_height)}]
        set above [expr {$row_height - fmod($bottom + $height, $row_height)}]
        if {$below >= 0.1 && $above >= 0.1 && $above <= $row_height - 0.03} {
            return $bottom
        }
    }
    error "no place clear of the rails below $y for a macro $height um high"
}

# Place the register files against the east edge, facing the core
# The quantization file stands low beside dequantize, east of the segment
# buffer channel's mouth, and the coefficient file high beside block out,
# under the east end of the beat pins. A gap of 2 um from the row and from
# the north edge keeps rows with rails and taps around them.
set regfile_gap 2.0
set regfile_x [expr {floor(($die_width - max($quant_width, $coefficient_width)) / $site_width) * $site_width}]
set quant_y [clear_of_rails [expr {$ram_height + $regfile_gap}] $quant_height]
set coefficient_y [clear_of_rails [expr {$die_height - $regfile_gap - $coefficient_height}] $coefficient_height]
place_macro -macro_name $quant_regfile -location [list $regfile_x $quant_y] -orientation R0
place_macro -macro_name $coefficient_regfile -location [list $regfile_x $coefficient_y] -orientation R0

# Keep cells 2 um off the sides of every macro, where its pins are
# Above and below a macro, where it has no pins, rows run on.
set halo 2.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {max(0, [$box xMin] / double($dbu) - $halo)}]
    set x2 [expr {min($die_width, [$box xMax] / double($dbu) + $halo)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] [$inst getOrient] at [list $x1 $y1 $x2 $y2] with halo"
}

save_stage 1_floorplan
