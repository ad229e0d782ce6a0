# Metal-only ECO 2 on the routed Release 1.7 database
source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] strap_check.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_report [open $results/reports/eco2.rpt w]
proc note {text} {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
}

# Settings of the change
# The repair straps are the met4 straps too narrow for a via4; the strap that is cut is named
# by its net and centre, as the plan gives it.
set cut_straps {{VPWR 1741.56}}

set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set via4 [$tech findLayer via4]
set met4_spacing [$met4 getSpacing]
set met4_width [$met4 getWidth]

# Via4 geometry from the technology LEF
set rules [via4_rules]
set cut [dict get $rules cut]
set cut_pitch_y [dict get $rules pitch]
set cut_space [dict get $rules space]
set met4_enclosure [dict get $rules met4]
set met5_enclosure [dict get $rules met5]
set strap_width_needed [expr {$cut + 2 * $met4_enclosure}]
note [format "via4: cut %.2f um at a %.2f um pitch, enclosure %.2f um in met4 and %.2f um in met5, so a strap takes one at %.2f um of met4" \
  [um $cut] [um $cut_pitch_y] [um $met4_enclosure] [um $met5_enclosure] [um $strap_width_needed]]

# Start: record of every instance, and the strap check on the start database
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_breaks [lsort [lmap failure [supply_strap_check $results/reports/eco2.start_straps.rpt] {lrange $failure 0 1}]]
note "strap check on the start database: [llength $start_breaks] strap(s) break a rule: $start_breaks (report eco2.start_straps.rpt)"

# Supply shapes
proc supply_boxes {name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

proc via_boxes {name bottom} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom} {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

# Narrow straps: met4 straps of either net too narrow for a via4
set narrow {}
foreach name {VPWR VGND} {
  foreach sbox [supply_boxes $name met4] {
    if {[$sbox getDY] > [$sbox getDX] && [$sbox getDX] < $strap_width_needed} {
      lappend narrow [list $name $sbox]
    }
  }
}
# The start check must fail on exactly the straps that the ECO changes.
set expected {}
foreach item $narrow {
  lassign $item name sbox
  lappend expected [list $name [format %.2f [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]]]
}
foreach item $cut_straps {
  lappend expected [list [lindex $item 0] [format %.2f [lindex $item 1]]]
}
if {[lsort $expected] ne $start_breaks} {
  error "the start's strap check fails on $start_breaks, and the ECO changes [lsort $expected]"
}

# New extents
# Each strap widens about its centre. Where that would bring it within the met4 spacing of a
# reserved track's wire, it keeps its old edge on that side and widens away from the track.
lassign [reserved_tracks] reserved_start reserved_period
set half_track [expr {$met4_width / 2}]
proc reserved_wires_near {x0 x1} {
  set first [expr {int(floor(double($x0 - $::reserved_start) / $::reserved_period)) - 1}]
  set wires {}
  for {set k $first} {$k <= $first + 3 + ($x1 - $x0) / $::reserved_period} {incr k} {
    set centre [expr {$::reserved_start + $k * $::reserved_period}]
    lappend wires [list [expr {$centre - $::half_track}] [expr {$centre + $::half_track}]]
  }
  return $wires
}
proc near_reserved {x0 x1} {
  foreach wire [reserved_wires_near $x0 $x1] {
    lassign $wire w0 w1
    if {$w0 < $x1 + $::met4_spacing && $w1 > $x0 - $::met4_spacing} {
      return $wire
    }
  }
  return {}
}
set widened {}
foreach item $narrow {
  lassign $item name sbox
  set old0 [$sbox xMin]
  set old1 [$sbox xMax]
  set centre [expr {($old0 + $old1) / 2}]
  set x0 [expr {$centre - $strap_width_needed / 2}]
  set x1 [expr {$x0 + $strap_width_needed}]
  set wire [near_reserved $x0 $x1]
  if {$wire ne {}} {
    if {([lindex $wire 0] + [lindex $wire 1]) / 2 > $centre} {
      set x1 $old1
      set x0 [expr {$x1 - $strap_width_needed}]
    } else {
      set x0 $old0
      set x1 [expr {$x0 + $strap_width_needed}]
    }
  }
  if {[near_reserved $x0 $x1] ne {}} {
    error "$name strap at [um $centre] um: no place for [um $strap_width_needed] um between reserved tracks"
  }
  lappend widened [list $name $sbox $x0 [$sbox yMin] $x1 [$sbox yMax]]
}
for {set i 0} {$i < [llength $widened]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $widened]} {incr j} {
    lassign [lindex $widened $i] name_a - a0 b0 a1 b1
    lassign [lindex $widened $j] name_b - c0 d0 c1 d1
    if {$name_a ne $name_b && $a0 < $c1 + $met4_spacing && $c0 < $a1 + $met4_spacing && $b0 < $d1 && $d0 < $b1} {
      error "the widened $name_a and $name_b straps come within the met4 spacing"
    }
  }
}

# Every via stack down to the rows must stay under its widened strap.
set changed_met4 {}
foreach item $widened {
  lassign $item name sbox x0 y0 x1 y1
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  foreach via_box [via_boxes $name met3] {
    lassign [$via_box getViaXY] vx vy
    if {$vx >= [$sbox xMin] && $vx <= [$sbox xMax] && $vy >= $y0 && $vy <= $y1} {
      set via [$via_box getTechVia]
      if {$via eq "NULL"} {
        set via [$via_box getBlockVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met4"} {
          if {$vx + [$box xMin] < $x0 || $vx + [$box xMax] > $x1} {
            error "$name via stack at ([um $vx], [um $vy]) would stick out of the widened strap"
          }
        }
      }
    }
  }
  note [format "%s strap %.3f to %.3f um (y %.3f to %.3f) becomes %.3f to %.3f um" $name \
    [um [$sbox xMin]] [um [$sbox xMax]] [um $y0] [um $y1] [um $x0] [um $x1]]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $met4 $x0 $y0 $x1 $y1 $type
  lappend changed_met4 [list $name $swire $x0 $y0 $x1 $y1]
}

# Via4 arrays at every crossing with a met5 strap of the same net
# The cuts stand in one column on the strap's centre line, as many as fit where the met5
# strap and the met4 strap overlap, with the met5 enclosure, centred in the overlap. The
# met5 pad is the cuts with their enclosure, inside the strap, so the met5 mask keeps its
# shapes. A met5 strap that runs past a strap's end gets an array where the overlap holds
# one.
set made_vias [dict create]
proc via4_array {rows width} {
  set name [format "eco2_via4_%d_r%d" $width $rows]
  if {[dict exists $::made_vias $name]} {
    return [dict get $::made_vias $name]
  }
  set via [odb::dbVia_create [ord::get_db_block] $name]
  set half_cut [expr {$::cut / 2}]
  set span [expr {$rows * $::cut + ($rows - 1) * $::cut_space}]
  for {set row 0} {$row < $rows} {incr row} {
    set y0 [expr {-$span / 2 + $row * $::cut_pitch_y}]
    odb::dbBox_create $via $::via4 -$half_cut $y0 $half_cut [expr {$y0 + $::cut}]
  }
  set half_width [expr {$width / 2}]
  set met4_half [expr {$span / 2 + $::met4_enclosure}]
  odb::dbBox_create $via $::met4 -$half_width -$met4_half $half_width $met4_half
  set met5_half_x [expr {$half_cut + $::met5_enclosure}]
  set met5_half_y [expr {$span / 2 + $::met5_enclosure}]
  odb::dbBox_create $via $::met5 -$met5_half_x -$met5_half_y $met5_half_x $met5_half_y
  dict set ::made_vias $name $via
  return $via
}
set added_vias 0
foreach item $changed_met4 {
  lassign $item name swire x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set count 0
  foreach sbox [supply_boxes $name met5] {
    if {[$sbox getDX] <= [$sbox getDY] || [$sbox xMin] > $x0 || [$sbox xMax] < $x1} {
      continue
    }
    set m0 [expr {max([$sbox yMin], $y0)}]
    set m1 [expr {min([$sbox yMax], $y1)}]
    set rows [expr {($m1 - $m0 - 2 * $met5_enclosure + $cut_space) / $cut_pitch_y}]
    if {$rows < 1} {
      continue
    }
    set via [via4_array $rows [expr {$x1 - $x0}]]
    odb::dbSBox_create $swire $via $centre_x [expr {($m0 + $m1) / 2}] STRIPE
    incr count
  }
  if {$count == 0} {
    error "$name strap at [um $centre_x] um crosses no met5 strap of its net"
  }
  incr added_vias $count
  note [format "%s strap at %.3f um: %d via4 arrays to met5" $name [um $centre_x] $count]
}

# Cut strap
set rail_half [expr {[dbu $rail_width] / 2}]
set removed_vias 0
foreach item $cut_straps {
  lassign $item name centre_um
  set centre [dbu $centre_um]
  set found {}
  foreach sbox [supply_boxes $name met4] {
    if {([$sbox xMin] + [$sbox xMax]) / 2 == $centre && [$sbox getDY] > [$sbox getDX]} {
      lappend found $sbox
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] $name met4 straps centred at $centre_um um, expected one"
  }
  set sbox [lindex $found 0]
  set x0 [$sbox xMin]
  set x1 [$sbox xMax]
  set y0 [$sbox yMin]
  set y1 [$sbox yMax]
  set rows {}
  foreach via_box [via_boxes $name met3] {
    lassign [$via_box getViaXY] vx vy
    if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1} {
      lappend rows $vy
    }
  }
  if {$rows eq {}} {
    error "$name strap at $centre_um um feeds no row"
  }
  set top [expr {[tcl::mathfunc::max {*}$rows] + $rail_half}]
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  foreach via_box [via_boxes $name met4] {
    lassign [$via_box getViaXY] vx vy
    if {$vx >= $x0 && $vx <= $x1 && $vy > $top && $vy <= $y1} {
      odb::dbSBox_destroy $via_box
      incr removed_vias
    }
  }
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $met4 $x0 $y0 $x1 $top $type
  lappend changed_met4 [list $name $swire $x0 $y0 $x1 $top]
  note [format "%s strap at %.3f um: cut from y %.3f to %.3f um at its last row's rail (%d rows), %d via4 arrays above removed" \
    $name $centre_um [um $y1] [um $top] [llength $rows] $removed_vias]
}

# Displaced nets
# A signal net is displaced where its met4 (wire, via pad or patch) comes within the met4
# spacing of a changed strap, and a clock trunk where it comes within twice that. No port or
# macro pin may stand there, since it could not move.
set trunk_reach [expr {round($trunk_spacing_factor * $met4_spacing)}]
proc near_change {a0 b0 a1 b1 reach} {
  foreach item $::changed_met4 {
    lassign $item name - x0 y0 x1 y1
    if {[box_distance $a0 $b0 $a1 $b1 $x0 $y0 $x1 $y1] < $reach} {
      return 1
    }
  }
  return 0
}
set fixed_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met4" && [near_change [$box xMin] [$box yMin] [$box xMax] [$box yMax] $trunk_reach]} {
        lappend fixed_pins "port [$bterm getName]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "met4"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        if {[near_change [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $trunk_reach]} {
          lappend fixed_pins "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
}
if {$fixed_pins ne {}} {
  error "pins within reach of the new metal: [lsort -unique $fixed_pins]"
}
set displaced {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set reach [expr {[$net getNonDefaultRule] ne "NULL" ? $trunk_reach : $met4_spacing}]
  foreach shape [net_shapes $net] {
    lassign $shape layer a0 b0 a1 b1
    if {$layer eq "met4" && [near_change $a0 $b0 $a1 $b1 $reach]} {
      lappend displaced $net
      break
    }
  }
}
note "[llength $displaced] net(s) displaced by the new metal: [lsort [lmap net $displaced {$net getName}]]"

# Routing
# The incremental global route sees only the displaced nets, and the detailed router routes
# them with every other wire loaded.
set_routing_layers -signal $signal_layers -clock $clock_layers
confine_trunks
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $displaced {
  odb::dbWire_destroy [$net getWire]
}
file delete $results/reports/5_global_route.congestion.rpt
tee -variable messages {global_route -end_incremental -verbose}
set table_total {GRT-0096[^\n]*\n(?:[^\n]*\n)*?Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)}
set overflow_report [open $results/reports/5_global_route.overflow.rpt w]
if {[regexp $table_total $messages -> overflow]} {
  puts $overflow_report "global route overflow: $overflow tracks (limit $::route_overflow_limit), ECO incremental route"
  note "global route overflow: $overflow tracks"
} else {
  puts $overflow_report "global route overflow of the ECO incremental route: no figure printed"
}
close $overflow_report

# A hook gives the router's options that keep its antenna cure to metal.
if {![info exists ::env(METAL_ONLY_ROUTE_HOOK)] || ![file exists $::env(METAL_ONLY_ROUTE_HOOK)]} {
  error "no hook gives the router's options for a metal-only route (METAL_ONLY_ROUTE_HOOK)"
}
source $::env(METAL_ONLY_ROUTE_HOOK)
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$::metal_only_route_options \
  -output_drc $results/reports/5_eco2.drc.rpt -verbose 1
foreach turn {1 2 3} {
  clear_trunk_access 5_eco2
  lassign [clear_trunk_spacing 5_eco2] pairs runs
  if {$pairs == 0 && $runs == 0} {
    break
  }
}
tee -variable messages {check_antennas}
if {![regexp {Found ([0-9]+) net violations} $messages -> antenna_nets]} {
  error "the antenna check printed no count"
}
note "antenna check: $antenna_nets net(s) in violation"
if {$antenna_nets > 0} {
  error "$antenna_nets net(s) break the antenna rules after the route"
}
connect_supplies

# Cells unchanged
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    lappend changes "added $name ([[$inst getMaster] getName])"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_insts $name]} {
    lappend changes "changed $name: [dict get $start_insts $name] -> $now"
  }
  dict unset start_insts $name
}
dict for {name record} $start_insts {
  lappend changes "removed $name ([lindex $record 0])"
}
if {$changes ne {}} {
  foreach line [lrange $changes 0 19] {
    note $line
  }
  error "[llength $changes] cell change(s) in a metal-only ECO"
}
note "cells: none added, removed, resized or moved"

# Timing on extracted wires
extract_corners 5_eco2
report_slack 5_eco2 extracted
tee -file $results/reports/5_eco2.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Strap check of the result
set end_breaks [lmap failure [supply_strap_check $results/reports/eco2.straps.rpt] {lrange $failure 0 1}]
note "strap check on the ECO database: [llength $end_breaks] strap(s) break a rule (report eco2.straps.rpt)"
close $eco_report
if {$end_breaks ne {}} {
  error "supply strap check: [llength $end_breaks] strap(s) break a rule: $end_breaks"
}

write_stage 6_final
write_def $results/final.def
write_verilog $results/final.v
