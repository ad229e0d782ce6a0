# Trial global route of the placed design, for congestion only
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $results/reports/3_detail_place.congestion.rpt \
  -verbose
