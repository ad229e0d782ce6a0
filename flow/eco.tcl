# Repair on the routed design
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_route

set_routing_layers -signal $signal_layers -clock $clock_layers
confine_trunks
set_padding
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted timing
extract_corners 5_eco_before
report_slack 5_eco_before extracted
tee -file $results/reports/5_eco_before.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Repair rounds
# The cells that repair adds or resizes are placed, and only their nets are routed again.
# The antenna diodes and detours of that route load their nets once more, so the repair
# keeps a margin on slew and capacitance, and a second round takes what is left.
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 20
  repair_timing -setup -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  route_clean 5_eco
  extract_corners 5_eco
}

write_stage 5_eco
report_slack 5_eco extracted
tee -file $results/reports/5_eco.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clock_tree 5_eco
