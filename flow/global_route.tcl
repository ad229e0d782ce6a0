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
set buffers 0
set buffer_master [[ord::get_db] findMaster $sram_pin_buffer]
set shared {}
foreach net [[block] getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] > 1} {
    lappend shared {*}$pins
  }
}
foreach iterm $shared {
  set net [$iterm getNet]
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set step [dbu [expr {$macro_halo + 2.0}]]
  set x [expr {[$pin xMin] == [$macro xMin] ? [$pin xMin] - $step : [$pin xMax] + $step}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set buffer [odb::dbInst_create [block] $buffer_master "sram_pin_buffer_$buffers"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create [block] "sram_pin_buffer_${buffers}_net"]
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  incr buffers
}
puts "$buffers buffers at shared SRAM pins"
detailed_placement

repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
file delete $results/reports/5_global_route.congestion.rpt
tee -variable messages {global_route -end_incremental -verbose}
check_final_overflow $messages
keep_congestion_report $results/reports/5_global_route.congestion.rpt
check_placement -verbose
connect_supplies

write_stage 5_global_route
report_slack 5_global_route global_routing
report_clock_tree 5_global_route
