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

# Floorplan
set edge_margin 4.32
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
set place_density 0.45

# Scan
set scan_chains 8
