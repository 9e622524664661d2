# Global-route layer adjustments of the top

# Layer derates
# met1 carries the cells' own pins, so it keeps fewer tracks for through
# routes. met5 is the only horizontal layer over the partitions and the
# SRAMs, and its 3.4 um pitch gives two tracks a gcell, which any derate
# rounds down to one, so it is left underated.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.0
