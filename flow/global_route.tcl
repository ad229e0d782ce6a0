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
file delete $results/reports/5_global_route.congestion.rpt
tee -variable messages [list global_route -verbose -allow_congestion \
  -congestion_report_file $results/reports/5_global_route.congestion.rpt]
check_overflow $messages
keep_congestion_report $results/reports/5_global_route.first.congestion.rpt

# Tracks at the north-east corner of the coefficient row, first route
set ::env(TRACK_REPORT) $results/reports/5_global_route.first.track_count.rpt
source [file join [file dirname [info script]] track_count.tcl]

# Antennas
# The margin keeps each net 30% under the ratio, for the longer wires that detailed
# routing makes.
repair_antennas $antenna_diode -ratio_margin 30
check_antennas

# Timing on global routes
estimate_parasitics -global_routing
report_slack 5_global_route_before_repair global_routing
global_route -start_incremental

# Buffers at shared SRAM pins
# Banks that face each other across a column share their write data and most address pins.
# The sign-off antenna check gave the second SRAM pin of such a net none of the net's
# diffusion and read up to 6,200 on met4 (limit 400), where the router's own check passed,
# and a diode between the pins did not count either. Each shared SRAM pin gets a buffer of
# its own just outside the halo, so that every net into an SRAM pin has one SRAM pin.
puts "[buffer_shared_sram_pins] buffers at shared SRAM pins"
detailed_placement

repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -hold -hold_margin $hold_margin
puts "[buffer_shared_sram_pins] buffers at SRAM pins that the repairs shared again"
detailed_placement
file delete $results/reports/5_global_route.congestion.rpt
tee -variable messages {global_route -end_incremental -verbose}
check_final_overflow $messages
keep_congestion_report $results/reports/5_global_route.congestion.rpt
check_placement -verbose
connect_supplies
check_sram_pin_nets

write_stage 5_global_route
report_slack 5_global_route global_routing
report_clock_tree 5_global_route
