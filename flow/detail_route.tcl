# Detailed route
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/5_route_first.drc.rpt -verbose 1

# Antennas on the detailed routes
# The buffers of timing repair come after the antenna repair on global routes, and the
# first detailed route left about 500 nets over the ratio, so we repair once more and route
# the changed nets again.
repair_antennas $antenna_diode
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/5_route.drc.rpt -verbose 1
check_antennas

write_stage 5_route
report_slack 5_route global_routing
