# Routing layers and capacity
# Signals stay on met1 to met4 and clocks on met3 and met4; met5 carries
# only the supply straps.
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
