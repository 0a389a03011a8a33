source flow/zte_channel/setup.tcl

# routing resources
# The vertical layers keep a tenth in reserve, since every data path runs north and south. met1 keeps three fifths,
# because with the platform's fifth the horizontal wires went to met1 among the pins and left 14,447 shorts.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
