# Partition case settings

source flow/common/kit.tcl
set macro_halo 2.0
set min_routing_layer M2
set max_routing_layer M5
puts "routing up to $max_routing_layer"
