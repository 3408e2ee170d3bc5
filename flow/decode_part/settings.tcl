# Decode partition settings

source flow/common/kit.tcl

# Design
set design decode_part
set build_dir build/decode_part
set netlist $build_dir/synth/decode_part.v
set sdc_file constraints/decode_part.sdc

# Outline
# The routed partition at RTL freeze holds 10,082 um2 of cells and macros,
# and it places at about 9,980 um2. The die is sized so that the placed design
# stays under 54% and the routed one comes to about 54.3%, within the
# 18,700 um2 that sign-off allows. The width holds the south row of four
# 16.72 um RAMs and two pin channels of 23.1 um. The height holds the row,
# a middle band of 33.4 um and the 46.8 um context RAM in the northwest
# corner, at 1.45 times the width, which keeps the top's box within 1.7 to
# 1.8:1. Both sides lie on the grid of rows and M4 tracks (2.16 um) and of
# sites and M5 tracks (0.432 um), so that mirrored copies stay on the top's
# tracks.
set die_width 113.184
set die_height 164.16

# Routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set pin_layer M5

# Macros by the instance names of their units
set lookup_pattern *_level*
set segment_pattern *segment*
set loop_pattern u_engine.*

# Scan
set scan_chains 8

# Clock tree
# LVT buffers of 12 drives at the root and the trunk keep the tree well
# under its 280 ps share of the insertion delay. The skew bound leaves half
# of the 80 ps limit to routing, since the tree builder otherwise spends
# skew on timing.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set clock_leaf_size 32

# Macro clock buffers, and the gap to their registers' arrivals that keeps a feed at the leaf level, in ps
set macro_clock_buffers {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_tolerance 5.0

# Timing repair, in ps
# Hold inside a block reads 4 to 6 ps worse in flat timing with its parent
# than alone, so the flow repairs to 10 ps before routing and to 5 ps on the
# extracted layout.
set setup_margin 10.0
set hold_margin 10.0
set eco_hold_margin 5.0

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Clock targets, in ps
set insertion_limit 280.0
set skew_limit 80.0
set lookup_gap_limit 15.0
