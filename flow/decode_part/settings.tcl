# Decode partition settings

source flow/common/kit.tcl

# Design
set design decode_part
set build_dir build/decode_part
set netlist $build_dir/synth/decode_part.v
set sdc_file constraints/decode_part.sdc

# Outline
# The first synthesis gives 1,818 um2 of standard cells. The scan swap adds
# 245 um2 (3,365 flops) and the taps 78 um2. With 16% growth to the routed
# layout, the middle of the 8 to 24% allowed, and 7,690 um2 of macros, 54%
# utilization would need 18,820 um2. The height holds two 84 um RAMs in each
# column with a gap of 2.64 um, whose rows carry the rails that join the
# straps over the column to the rest of the grid. The aspect limit of 1.5:1
# then sets the width, which gives 19,461 um2 (1.496:1, 52.2% at 16% growth,
# 51.3% at 8%, 53.1% at 24%). Both sides lie on the grid of rows and M4
# tracks (2.16 um) and of sites and M5 tracks (0.432 um), so that mirrored
# copies stay on the top's tracks.
set die_width 114.048
set die_height 170.64

# Routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set pin_layer M5

# Macros by the instance names of their units
set lookup_pattern *_level*
set segment_pattern *segment*

# Scan
set scan_chains 8
