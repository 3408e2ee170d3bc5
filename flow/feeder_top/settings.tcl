# Top level settings

source flow/common/kit.tcl

# Design
set design feeder_top
set build_dir build/feeder_top
set netlist $build_dir/synth/feeder_top.v
set sdc_file constraints/feeder_top.sdc
set partition decode_part
set partition_lef build/decode_part/decode_part.lef
set partition_lib build/decode_part/decode_part_slow.lib
set partition_views {
    SS build/decode_part/decode_part_slow.lib
    TT build/decode_part/decode_part_typical.lib
    FF build/decode_part/decode_part_fast.lib
}

# Partition instances: u_dec0 to u_dec5, and g_dec6.u_dec6 and g_dec7.u_dec7,
# which stand in blocks that the RTL builds only for seven or eight decoders
proc partition_instance {decoder} {
    if {$decoder < 6} {
        return u_dec$decoder
    }
    return g_dec$decoder.u_dec$decoder
}
set partition_pattern {^(?:g_dec[67]\.)?u_dec([0-9]+)$}

# Floorplan
set edge_margin 4.32
set north_margin 24.3
set column_channel 12
set row_channel 12
set strip_west 14
set strip_east 14
set macro_halo {0.54 0.54}
set tap_distance 20

# Pins
set west_pin_span 48
set notch_pin_layer M5
set clock_pin_layer M7

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.65

# Scan
set scan_chains 8
set scan_run 32

# Clock tree
# The top's registers sit behind 288 clock gates and are spread along the
# channels, so the tree is deep. An LVT tree put them 740 ps after the clock
# pin, over the 595 ps limit. SLVT buffers up to BUFx24, gate copies and up
# to 100 um between buffers bring that to about 560 ps, and the tree builder
# then sets the partition pins about 185 ps earlier through the insertion
# delay in the partition's timing views.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 60
set clock_leaf_size 16
# Leaves of 40 um in the thin fences of the north margin came out with
# 67.9 ps of clock slew at TT (run route-top-straps), over 60 ps, and leaves
# of 25 um with 72.9 ps (run route-top-south-row). The leaf buffers stood
# outside the fences, far from their registers; once they were moved into
# the fences, the clock slew check passed (run route-top-fences).
set clock_leaf_diameter 25
set clock_buffer_distance 100

# A clock gate whose registers span more than this, in um, gets a copy for each part
set clock_gate_region 50

# Timing repair, in ps
# Hold inside a partition reads 4 to 6 ps worse in flat timing than against
# its views, so the top keeps 10 ps before routing. The ECO keeps 12 ps,
# because rerouting its nets cost a beat path 8.7 ps of hold at FF (run
# ir-top-grid).
set setup_margin 10.0
set hold_margin 10.0
set eco_hold_margin 12.0
# Rerouting the ECO's nets cost the chain through the north units 24.7 ps
# (run route-top-fences), so setup is repaired with that much in hand.
set eco_setup_margin 25.0

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
