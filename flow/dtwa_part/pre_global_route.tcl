# Global routing settings

source $::env(PROJECT_ROOT)/flow/common/tie_padding.tcl

# Derate the lower layers, where pin access and rails take most tracks.
# Stronger derates (0.6 and 0.45 on met1 and met2, 0.2 on met3) left
# single-track overflow on met1 and met3 across the label datapath.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
