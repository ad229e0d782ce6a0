# Global route overflow by gcell, with the nets that use each crowded edge
# The stage's session passes no database and is mapped as it stands.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
if {[info exists ::env(OVERFLOW_DB)]} {
  read_db $::env(OVERFLOW_DB)
}

# Overflowing edges of the router's congestion report
set text [read [open $::env(OVERFLOW_CONGESTION)]]
set spots {}
set pattern {violation type: (\w+) congestion\s+srcs:[^\n]*\n\s+comment: capacity:([0-9]+) usage:([0-9]+)[^\n]*\n\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
foreach {all direction capacity usage x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  lappend spots [list [string tolower $direction] $capacity $usage [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
set entries [regexp -all {violation type:} $text]
if {[llength $spots] != $entries} {
  error "read [llength $spots] of $entries entries in $::env(OVERFLOW_CONGESTION)"
}
set output [open $::env(OVERFLOW_MAP) w]
proc say {line} {
  puts $line
  puts $::output $line
}
if {$spots eq {}} {
  say "no overflowing gcell edge"
  set cell 1
} else {
  set cell [expr {[lindex $spots 0 5] - [lindex $spots 0 3]}]
}

# Edge geometry
# A vertical edge joins a gcell to the one above it and is crossed by vertical layers at the
# gcells' shared boundary, a horizontal edge joins it to the one on its right.
set vertical_layers {}
set horizontal_layers {}
foreach {name adjustment} $route_adjustments {
  set layer [[ord::get_db_tech] findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend vertical_layers $name
  } else {
    lappend horizontal_layers $name
  }
}
set reach [expr {[info exists ::env(OVERFLOW_REACH)] ? $::env(OVERFLOW_REACH) : 2}]
set windows {}
foreach spot $spots {
  lassign $spot direction capacity usage x0 y0
  lappend windows [list [expr {$x0 / $cell - $reach}] [expr {$y0 / $cell - $reach}] \
    [expr {$x0 / $cell + $reach + 1}] [expr {$y0 / $cell + $reach + 1}]]
}
proc in_windows {gx gy} {
  foreach window $::windows {
    lassign $window a b c d
    if {$gx >= $a && $gx <= $c && $gy >= $b && $gy <= $d} {
      return 1
    }
  }
  return 0
}

# Nets by gcell and layer, from the saved route guides
set nets_at [dict create]
foreach net [[block] getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![dict exists $route_adjustments $name]} {
      continue
    }
    set box [$guide getBox]
    for {set gx [expr {[$box xMin] / $cell}]} {$gx * $cell < [$box xMax]} {incr gx} {
      for {set gy [expr {[$box yMin] / $cell}]} {$gy * $cell < [$box yMax]} {incr gy} {
        if {[in_windows $gx $gy]} {
          dict lappend nets_at "$name,$gx,$gy" $net
        }
      }
    }
  }
}
proc edge_nets {layer direction gx gy} {
  set key "$layer,$gx,$gy"
  set next [expr {$direction eq "vertical" ? "$layer,$gx,[expr {$gy + 1}]" : "$layer,[expr {$gx + 1}],$gy"}]
  if {![dict exists $::nets_at $key] || ![dict exists $::nets_at $next]} {
    return {}
  }
  set here [lsort -unique [dict get $::nets_at $key]]
  set there [lsort -unique [dict get $::nets_at $next]]
  set both {}
  foreach net $here {
    if {$net in $there} {
      lappend both $net
    }
  }
  return $both
}

# Metal that blocks tracks: supply wiring and vias, routing obstructions (the reserved met4
# tracks among them), and the macros, which hold metal on every routing layer over their
# whole outline
set blocking [dict create]
proc block_box {layer x0 y0 x1 y1} {
  for {set gx [expr {max(0, $x0 / $::cell - 1)}]} {$gx * $::cell <= $x1 + $::cell} {incr gx} {
    for {set gy [expr {max(0, $y0 / $::cell - 1)}]} {$gy * $::cell <= $y1 + $::cell} {incr gy} {
      if {[in_windows $gx $gy]} {
        dict lappend ::blocking "$layer,$gx,$gy" [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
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
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach name [dict keys $route_adjustments] {
      block_box $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Tracks of a layer that cross an edge outside blocking metal, with the layer's reserve
proc edge_capacity {layer_name direction gx gy} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {$direction eq "vertical"} {
    lassign [$grid getGridPatternX 0] origin count step
    set low [expr {$gx * $::cell}]
    set edge [expr {($gy + 1) * $::cell}]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set low [expr {$gy * $::cell}]
    set edge [expr {($gx + 1) * $::cell}]
  }
  set high [expr {$low + $::cell}]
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
        set hit [expr {$track > $x0 - $clear && $track < $x1 + $clear && $edge >= $y0 && $edge <= $y1}]
      } else {
        set hit [expr {$track > $y0 - $clear && $track < $y1 + $clear && $edge >= $x0 && $edge <= $x1}]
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

# Kind of a net
# Trunks carry the clock trunk rule, leaves are the other clock nets. A net that reaches an
# SRAM pin counts as that macro's pin escape, and a net whose pins all lie within two
# gcells of the edge is local.
proc net_kind {net gx gy} {
  if {[$net getNonDefaultRule] ne "NULL"} {
    return "clock trunk"
  }
  if {[$net getSigType] eq "CLOCK"} {
    return "clock leaf"
  }
  set local 1
  set macro ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro [$inst getName]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $::cell}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $::cell}]
    if {abs($x - $gx) > 2 || abs($y - $gy) > 2} {
      set local 0
    }
  }
  if {[$net getBTerms] ne {}} {
    set local 0
  }
  if {$macro ne ""} {
    if {[regexp {^([^.]+)\.} $macro -> unit]} {
      return "pin escape of [string map {\\ {}} $unit]"
    }
    return "pin escape of $macro"
  }
  return [expr {$local ? "local" : "passing"}]
}

# Pins' outline of a net, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [format "%.0f-%.0f,%.0f-%.0f" [um [lindex $xs 0]] [um [lindex $xs end]] [um [lindex $ys 0]] [um [lindex $ys end]]]
}

# Cell area of a gcell, padded cells and their padding counted apart
set padded [dict create]
foreach master [concat [padded_masters] $npc_padded_masters] {
  dict set padded $master 1
}
proc gcell_cells {gx gy} {
  set area 0.0
  set count 0
  set padded_count 0
  set x0 [expr {$gx * $::cell}]
  set y0 [expr {$gy * $::cell}]
  foreach inst [[block] getInsts] {
    set bbox [$inst getBBox]
    set w [expr {min([$bbox xMax], $x0 + $::cell) - max([$bbox xMin], $x0)}]
    set h [expr {min([$bbox yMax], $y0 + $::cell) - max([$bbox yMin], $y0)}]
    if {$w <= 0 || $h <= 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set area [expr {$area + double($w) * $h}]
    incr count
    if {[dict exists $::padded [[$inst getMaster] getName]]} {
      incr padded_count
    }
  }
  return [list $count $padded_count [expr {100.0 * $area / (double($::cell) * $::cell)}]]
}

# Each overflowing edge
if {$spots ne {}} {
  say [format "%d overflowing gcell edges, gcell %.2f um, from %s" [llength $spots] [um $cell] $::env(OVERFLOW_CONGESTION)]
}
foreach spot $spots {
  lassign $spot direction capacity usage x0 y0 x1 y1
  set gx [expr {$x0 / $cell}]
  set gy [expr {$y0 / $cell}]
  set layers [expr {$direction eq "vertical" ? $vertical_layers : $horizontal_layers}]
  say ""
  say [format "%s edge from gcell (%.1f, %.1f) to the %s: usage %d, capacity %d (router)" $direction [um $x0] [um $y0] \
    [expr {$direction eq "vertical" ? "one above" : "one on the right"}] $usage $capacity]
  set kinds [dict create]
  set estimate 0
  foreach layer $layers {
    lassign [edge_capacity $layer $direction $gx $gy] tracks free reserved
    set nets [edge_nets $layer $direction $gx $gy]
    incr estimate $reserved
    say [format "  %-5s %2d tracks, %2d clear of supply and macro metal, %2d after the reserve, %2d nets" \
      $layer $tracks $free $reserved [llength $nets]]
    foreach net $nets {
      set kind [net_kind $net $gx $gy]
      dict lappend kinds $kind "[$net getName]/$layer\[[net_span $net]\]"
    }
  }
  dict for {kind nets} $kinds {
    say [format "  %-26s %2d  %s" $kind [llength $nets] [join $nets { }]]
  }
  foreach {name dy} [list below 0 above 1] {
    set ty [expr {$direction eq "vertical" ? $gy + $dy : $gy}]
    set tx [expr {$direction eq "vertical" ? $gx : $gx + $dy}]
    lassign [gcell_cells $tx $ty] count padded_count fill
    say [format "  gcell %s: %d cells (%d padded), %.0f%% of its area" \
      [expr {$direction eq "vertical" ? $name : ($dy ? "right" : "left")}] $count $padded_count $fill]
  }

  # Map excerpt: nets over capacity for each edge of this direction around the spot
  say "  map, nets/capacity of the $direction edges around it (columns x, rows y, top row highest):"
  set header "        "
  for {set x [expr {$gx - $reach}]} {$x <= $gx + $reach} {incr x} {
    append header [format "%9.1f" [um [expr {$x * $cell}]]]
  }
  say $header
  for {set y [expr {$gy + $reach}]} {$y >= $gy - $reach} {incr y -1} {
    set line [format "  %6.1f" [um [expr {$y * $cell}]]]
    for {set x [expr {$gx - $reach}]} {$x <= $gx + $reach} {incr x} {
      set used 0
      set room 0
      foreach layer $layers {
        incr used [llength [edge_nets $layer $direction $x $y]]
        incr room [lindex [edge_capacity $layer $direction $x $y] 2]
      }
      append line [format "%9s" "$used/$room[expr {$x == $gx && $y == $gy ? {*} : {}}]"]
    }
    say $line
  }
}
close $output
