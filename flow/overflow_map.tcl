# Global route overflow by gcell, with the nets that use each crowded edge
# The stage's session passes no database and is mapped as it stands.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
if {[info exists ::env(OVERFLOW_DB)]} {
  read_db $::env(OVERFLOW_DB)
}

# Overflowing edges of the router's congestion report
# Each entry gives the edge's gcell, the router's capacity, usage and overflow, and the
# nets on the edge. The overflow figures must add up to the route's total where it is given.
set channel [open $::env(OVERFLOW_CONGESTION)]
set text [read $channel]
close $channel
set spots {}
set pattern {violation type: (\w+) congestion\s+srcs:([^\n]*)\n\s+comment: capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)[^\n]*\n\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
set overflow 0
foreach {all direction sources capacity usage over x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  set nets [lsort [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]]
  lappend spots [list [string tolower $direction] $capacity $usage $over [dbu $x0] [dbu $y0] $nets]
  incr overflow $over
}
set entries [regexp -all {violation type:} $text]
if {[llength $spots] != $entries} {
  error "read [llength $spots] of $entries entries in $::env(OVERFLOW_CONGESTION)"
}
if {[info exists ::env(OVERFLOW_TOTAL)] && $overflow != $::env(OVERFLOW_TOTAL)} {
  error "the entries add up to $overflow tracks of overflow, the route to $::env(OVERFLOW_TOTAL)"
}
set output [open $::env(OVERFLOW_MAP) w]
proc say {line} {
  puts $line
  puts $::output $line
}
if {$spots eq {}} {
  say "no overflowing gcell edge in $::env(OVERFLOW_CONGESTION)"
}

source [file join [file dirname [info script]] gcells.tcl]
gcell_grid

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
  lassign $spot direction capacity usage over x0 y0
  set gx [gcell_index $x0 [$die xMin] $columns]
  set gy [gcell_index $y0 [$die yMin] $rows]
  lappend windows [list [expr {$gx - $reach}] [expr {$gy - $reach}] [expr {$gx + $reach + 1}] [expr {$gy + $reach + 1}]]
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

collect_guides
collect_blocking

# Kind of a net
# Trunks carry the clock trunk rule, and other clock nets (before the tree, the clock ports'
# own nets) count as clock. A net that reaches an SRAM pin counts as that macro's pin
# escape, and a net whose pins all lie within two gcells of the edge is local.
proc net_kind {net gx gy} {
  if {[$net getNonDefaultRule] ne "NULL"} {
    return "clock trunk"
  }
  if {[$net getSigType] eq "CLOCK"} {
    return "clock, not a trunk"
  }
  set local 1
  set macro ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro [regsub {\.u_sram$} [string map {\\ {}} [$inst getName]] {}]
    }
    set box [$iterm getBBox]
    set x [gcell_index [expr {([$box xMin] + [$box xMax]) / 2}] [$::die xMin] $::columns]
    set y [gcell_index [expr {([$box yMin] + [$box yMax]) / 2}] [$::die yMin] $::rows]
    if {abs($x - $gx) > 2 || abs($y - $gy) > 2} {
      set local 0
    }
  }
  if {[$net getBTerms] ne {}} {
    set local 0
  }
  if {$macro ne ""} {
    return "pin escape of $macro"
  }
  return [expr {$local ? "local" : "passing"}]
}

# Outline of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [format "%.0f-%.0f,%.0f-%.0f" [um [lindex $xs 0]] [um [lindex $xs end]] [um [lindex $ys 0]] [um [lindex $ys end]]]
}

# Cells of a gcell, and how many keep clear sites beside them: the padded masters, the
# clock trunk buffers and the clock leaf drivers
set padded [dict create]
foreach master [concat [padded_masters] $npc_padded_masters] {
  dict set padded $master 1
}
proc gcell_cells {gx gy} {
  lassign [gcell_x $gx] x0 x1
  lassign [gcell_y $gy] y0 y1
  set area 0.0
  set count 0
  set padded_count 0
  foreach inst [[block] getInsts] {
    set bbox [$inst getBBox]
    set width [expr {min([$bbox xMax], $x1) - max([$bbox xMin], $x0)}]
    set height [expr {min([$bbox yMax], $y1) - max([$bbox yMin], $y0)}]
    if {$width <= 0 || $height <= 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set area [expr {$area + double($width) * $height}]
    incr count
    set name [$inst getName]
    if {[dict exists $::padded [[$inst getMaster] getName]] || [regexp $::clock_trunk_cells $name]
        || [regexp $::clock_leaf_cells $name]} {
      incr padded_count
    }
  }
  return [list $count $padded_count [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# Each overflowing edge
if {$spots ne {}} {
  say [format "%d overflowing gcell edges, %d tracks over, gcell %.2f um, from %s" [llength $spots] $overflow \
    [um $cell] $::env(OVERFLOW_CONGESTION)]
}
foreach spot $spots {
  lassign $spot direction capacity usage over x0 y0 nets
  set gx [gcell_index $x0 [$die xMin] $columns]
  set gy [gcell_index $y0 [$die yMin] $rows]
  set layers [expr {$direction eq "vertical" ? $vertical_layers : $horizontal_layers}]
  say ""
  say [format "%s edge from gcell (%.1f, %.1f) to the %s: router usage %d, capacity %d, %d over, %d nets" \
    $direction [um $x0] [um $y0] [expr {$direction eq "vertical" ? "one above" : "one on the right"}] \
    $usage $capacity $over [llength $nets]]
  set computed 0
  foreach layer $layers {
    lassign [edge_capacity $layer $direction $gx $gy] tracks free reserved
    incr computed $reserved
    say [format "  %-5s %2d tracks, %2d clear of supply and macro metal, %2d after the reserve; %2d of the nets have guides across" \
      $layer $tracks $free $reserved [llength [edge_nets $layer $direction $gx $gy $nets]]]
  }
  if {$computed != $capacity} {
    say "  the tracks above add up to $computed, not the router's $capacity"
  }
  set kinds [dict create]
  foreach name $nets {
    set net [[block] findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [[block] findNet $name]
    }
    if {$net eq "NULL"} {
      error "net $name of the congestion report is not in the design"
    }
    dict lappend kinds [net_kind $net $gx $gy] "[$net getName]\[[net_span $net]\]"
  }
  foreach kind [lsort [dict keys $kinds]] {
    set members [dict get $kinds $kind]
    say [format "  %-34s %2d  %s" $kind [llength $members] [join $members { }]]
  }
  foreach {name step} [list below 0 above 1] {
    set tx [expr {$direction eq "vertical" ? $gx : $gx + $step}]
    set ty [expr {$direction eq "vertical" ? $gy + $step : $gy}]
    lassign [gcell_cells $tx $ty] count padded_count fill
    say [format "  gcell %s: %d cells (%d with clear sites), %.0f%% of its area" \
      [expr {$direction eq "vertical" ? $name : ($step ? "right" : "left")}] $count $padded_count $fill]
  }

  # Map excerpt: nets with guides across each edge of this direction around the spot,
  # over its capacity
  say "  map, nets with guides in both gcells/capacity of the $direction edges around it (columns x, rows y, top row highest):"
  set header "        "
  for {set x [expr {$gx - $reach}]} {$x <= $gx + $reach} {incr x} {
    append header [format "%9.1f" [um [lindex [gcell_x $x] 0]]]
  }
  say $header
  for {set y [expr {$gy + $reach}]} {$y >= $gy - $reach} {incr y -1} {
    if {$y < 0 || $y >= $rows} {
      continue
    }
    set line [format "  %6.1f" [um [lindex [gcell_y $y] 0]]]
    for {set x [expr {$gx - $reach}]} {$x <= $gx + $reach} {incr x} {
      if {$x < 0 || $x >= $columns} {
        append line [format "%9s" -]
        continue
      }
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
