# Global placement
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_scan_swap

# Corner block density
# The corner blocks sit beside the macros' pins and draw logic from the lanes, so each gets
# a density ceiling that keeps it under the plan's 60% with padding in. The ceilings hold
# for global placement only, since taps lie under them.
set ceilings {}
foreach {name box} [plan_regions] {
  if {[string match "*block" $name]} {
    lappend ceilings [create_blockage -region [lmap value $box {um $value}] -max_density $corner_max_density]
  }
}

set_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
connect_supplies

foreach ceiling $ceilings {
  odb::dbBlockage_destroy $ceiling
}

write_stage 3_global_place
report_slack 3_global_place
