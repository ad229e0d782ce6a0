# Global placement
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_scan_swap

# Unit fences
# A fence is a box at one edge of its plan region, sized for the unit's cells. The fences
# hold during global placement only, so that repair and clock tree buffers are free later.
set regions [plan_regions]
set fences {}
foreach {name edge patterns} $unit_fences {
  set members [unit_cells $patterns]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign [dict get $regions $name] x0 y0 x1 y1
  set span [expr {$edge in {top bottom} ? $x1 - $x0 : $y1 - $y0}]
  set depth [expr {int($area / $fence_fill / $span)}]
  switch $edge {
    top {set y0 [expr {max($y0, $y1 - $depth)}]}
    bottom {set y1 [expr {min($y1, $y0 + $depth)}]}
    left {set x1 [expr {min($x1, $x0 + $depth)}]}
    right {set x0 [expr {max($x0, $x1 - $depth)}]}
  }
  set region [odb::dbRegion_create [block] "fence_[llength $fences]"]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "fence_[llength $fences]"]
  foreach inst $members {
    $group addInst $inst
  }
  lappend fences $group $region
  puts [format "fence in the %s, %.1f %.1f %.1f %.1f: %d cells, %.0f um2" $name \
    [um $x0] [um $y0] [um $x1] [um $y1] [llength $members] [expr {$area / [dbu 1] ** 2}]]
}

set ceilings {}

# Bank column tops
set history [find_macros $history_master $history_pattern $history_keys]
foreach {west east} [list [lindex $history 0] [lindex $history 1] [lindex $history 2] [lindex $history 3]] \
    depth $column_open_depths {
  if {$depth <= 0} {
    continue
  }
  set a [$west getBBox]
  set b [$east getBBox]
  set top [expr {min([$a yMax], [$b yMax])}]
  set box [list [um [$a xMax]] [um [expr {$top - [dbu $depth]}]] [um [$b xMin]] [um $top]]
  lappend ceilings [create_blockage -region $box -max_density $column_open_max_density]
  puts "bank column top $box: at most $column_open_max_density%"
}

# Placement without the placer's own timing repair
# Its buffers and sizing added about 41,000 um2 (10% of the cell area) before any region
# was measured, and took the corner blocks to 65% with padding. The repairs after
# detailed placement and the tree buffer what timing needs.
set_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
set options [list -density $place_density -random_seed $place_seed]
if {$place_routability} {
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  lappend options -routability_driven -routability_target_rc_metric $place_routability_target \
    -routability_max_density $place_routability_max_density \
    -routability_inflation_ratio_coef $place_routability_inflation \
    -routability_max_inflation_ratio $place_routability_max_inflation
}
global_placement {*}$options
connect_supplies

foreach ceiling $ceilings {
  odb::dbBlockage_destroy $ceiling
}
foreach {group region} $fences {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

write_stage 3_global_place
report_slack 3_global_place
