# Global router cells: grid, tracks and guides
# Shared by the overflow map and the track count. A script that sources this file defines
# in_windows {gx gy}, which says which gcells it reads, before it collects anything.

# Gcell grid
# Gcells are square from the die's origin, and the last row and column take what is left
# of the die, so that the top row is 11.44 um high.
proc gcell_grid {} {
  set ::cell [dbu $::route_cell]
  set ::die [[block] getDieArea]
  set ::columns [expr {[$::die dx] / $::cell}]
  set ::rows [expr {[$::die dy] / $::cell}]
}
proc gcell_x {gx} {
  set start [expr {[$::die xMin] + $gx * $::cell}]
  return [list $start [expr {$gx >= $::columns - 1 ? [$::die xMax] : $start + $::cell}]]
}
proc gcell_y {gy} {
  set start [expr {[$::die yMin] + $gy * $::cell}]
  return [list $start [expr {$gy >= $::rows - 1 ? [$::die yMax] : $start + $::cell}]]
}
proc gcell_index {coordinate low count} {
  return [expr {min($count - 1, ($coordinate - $low) / $::cell)}]
}

# Nets by gcell and layer, from the saved route guides
proc collect_guides {} {
  set ::nets_at [dict create]
  foreach item [lsort -index 0 [lmap net [[block] getNets] {list [$net getName] $net}]] {
    set net [lindex $item 1]
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {![dict exists $::route_adjustments $name]} {
        continue
      }
      set box [$guide getBox]
      set gx1 [gcell_index [expr {[$box xMax] - 1}] [$::die xMin] $::columns]
      set gy1 [gcell_index [expr {[$box yMax] - 1}] [$::die yMin] $::rows]
      for {set gx [gcell_index [$box xMin] [$::die xMin] $::columns]} {$gx <= $gx1} {incr gx} {
        for {set gy [gcell_index [$box yMin] [$::die yMin] $::rows]} {$gy <= $gy1} {incr gy} {
          if {[in_windows $gx $gy]} {
            dict set ::nets_at "$name,$gx,$gy" [$net getName] 1
          }
        }
      }
    }
  }
}

# Nets with guides on a layer in both gcells of an edge, of those given, or of all
proc edge_nets {layer direction gx gy {among {}}} {
  set key "$layer,$gx,$gy"
  set next [expr {$direction eq "vertical" ? "$layer,$gx,[expr {$gy + 1}]" : "$layer,[expr {$gx + 1}],$gy"}]
  if {![dict exists $::nets_at $key] || ![dict exists $::nets_at $next]} {
    return {}
  }
  set both {}
  foreach net [lsort [dict keys [dict get $::nets_at $key]]] {
    if {[dict exists $::nets_at $next $net] && ($among eq {} || $net in $among)} {
      lappend both $net
    }
  }
  return $both
}

# Metal that blocks tracks: supply wiring and vias, routing obstructions (the reserved met4
# tracks among them), and the macros' own obstructions and pins
proc block_box {layer x0 y0 x1 y1} {
  set gx1 [gcell_index $x1 [$::die xMin] $::columns]
  set gy1 [gcell_index $y1 [$::die yMin] $::rows]
  for {set gx [expr {max(0, [gcell_index $x0 [$::die xMin] $::columns] - 1)}]} {$gx <= $gx1 + 1} {incr gx} {
    for {set gy [expr {max(0, [gcell_index $y0 [$::die yMin] $::rows] - 1)}]} {$gy <= $gy1 + 1} {incr gy} {
      if {[in_windows $gx $gy]} {
        dict lappend ::blocking "$layer,$gx,$gy" [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
proc collect_blocking {} {
  set ::blocking [dict create]
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      block_box [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach shape [special_shapes $net] {
        block_box {*}$shape
      }
    }
  }
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $::route_adjustments [$layer getName]]} {
        block_box [$layer getName] {*}[placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Tracks of a layer across an edge, with the layer's reserve
# A track counts as blocked where blocking metal, widened by half a wire and the spacing,
# meets it anywhere in the two gcells of the edge. This gave the router's own capacity at
# all 58 overflowing edges of three trial routes (top row and macro edges among them).
proc edge_capacity {layer_name direction gx gy} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {$direction eq "vertical"} {
    lassign [$grid getGridPatternX 0] origin count step
    lassign [gcell_x $gx] low high
    set low_across [lindex [gcell_y $gy] 0]
    set high_across [lindex [gcell_y [expr {$gy + 1}]] 1]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    lassign [gcell_y $gy] low high
    set low_across [lindex [gcell_x $gx] 0]
    set high_across [lindex [gcell_x [expr {$gx + 1}]] 1]
  }
  set first [expr {$origin + max(0, ($low - $origin + $step - 1) / $step) * $step}]
  set tracks 0
  set free 0
  set key "$layer_name,$gx,$gy"
  set boxes [expr {[dict exists $::blocking $key] ? [dict get $::blocking $key] : {}}]
  for {set track $first} {$track < $high} {incr track $step} {
    incr tracks
    set blocked 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$direction eq "vertical"} {
        set hit [expr {$track > $x0 - $clear && $track < $x1 + $clear && $y1 > $low_across && $y0 < $high_across}]
      } else {
        set hit [expr {$track > $y0 - $clear && $track < $y1 + $clear && $x1 > $low_across && $x0 < $high_across}]
      }
      if {$hit} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  set reserve [dict get $::route_adjustments $layer_name]
  return [list $tracks $free [expr {int(floor($free * (1.0 - $reserve) + 1e-9))}]]
}
