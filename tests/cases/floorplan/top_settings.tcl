# Top case settings

source flow/common/kit.tcl
set macro_halo {1.08 0.54}
set west_pin_span 48
set min_routing_layer M2
set max_routing_layer M7
