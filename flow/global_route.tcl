# Global route, antenna repair and timing repair on global routes
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 4_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
confine_trunks
set_padding
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable messages [list global_route -verbose -allow_congestion \
  -congestion_report_file $results/reports/5_global_route.congestion.rpt]
check_overflow $messages

# Antennas
# The margin keeps each net 30% under the ratio, for the longer wires that detailed
# routing makes.
repair_antennas $antenna_diode -ratio_margin 30
check_antennas

# Timing on global routes
estimate_parasitics -global_routing
report_slack 5_global_route_before_repair global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
tee -variable messages {global_route -end_incremental}
check_final_overflow $messages
check_placement -verbose
connect_supplies

write_stage 5_global_route
report_slack 5_global_route global_routing
report_clock_tree 5_global_route
