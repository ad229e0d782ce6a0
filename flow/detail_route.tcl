# Detailed route
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $results/reports/5_route.drc.rpt -verbose 1
check_antennas

write_stage 5_route
report_slack 5_route global_routing
