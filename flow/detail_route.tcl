# Detailed route
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
confine_trunks
set_padding
route_clean 5_route

write_stage 5_route
report_slack 5_route global_routing
