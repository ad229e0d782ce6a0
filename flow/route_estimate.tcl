# Trial global route of the placed design, for congestion only
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $results/reports/3_detail_place.congestion.rpt
file delete $report
tee -variable messages [list global_route -allow_congestion -congestion_report_file $report -verbose]
if {![regexp {Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $messages -> overflow]} {
  error "global route printed no final congestion table"
}
puts "placed design: global route overflow $overflow tracks"
if {![file exists $report]} {
  if {$overflow > 0} {
    error "no congestion report of a route with $overflow tracks of overflow"
  }
  close [open $report w]
}

# Crowded places
set ::env(OVERFLOW_CONGESTION) $results/reports/3_detail_place.congestion.rpt
set ::env(OVERFLOW_MAP) $results/reports/3_detail_place.overflow_map.rpt
set ::env(OVERFLOW_TOTAL) $overflow
source [file join [file dirname [info script]] overflow_map.tcl]

# The router's own judgement of the placement, where the router has one
# Without a hook the report says so, since another router may have no such check.
set ::routability_report $results/reports/3_detail_place.routability.rpt
if {[info exists ::env(ROUTABILITY_HOOK)] && $::env(ROUTABILITY_HOOK) ne ""} {
  source $::env(ROUTABILITY_HOOK)
} else {
  set channel [open $::routability_report w]
  puts $channel "placed design: not judged, since no routability hook is set (ROUTABILITY_HOOK)"
  close $channel
  puts "routability: no hook set, not judged"
}
