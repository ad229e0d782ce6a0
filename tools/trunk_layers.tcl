# Clock trunks held to the clock layers in global and detailed routing
set_net_routing -layers $::clock_layers $::trunk_nets
