# routing resources
# Nothing at this level has a pin on met5, so its tracks need no reserve for pin access. Over the partitions it is
# the only layer left, and it carries the wires that cross them. With the platform's reserve of a fifth on met1 to
# met4, the middle channel overflowed by 185 west of the bank, where the zone access gathers the 224 read bits of
# the upper read registers. A tenth left 7 routing cells over by one track. Once the SRAMs were closed below met5,
# the same corner under zone 0 went 13 cells over on met3, so met3, which holds no cell pin, keeps no reserve.
set_global_routing_layer_adjustment met1-met4 0.10
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met5 0.0
set_routing_layers -clock met3-met5
set_routing_layers -signal met1-met5
