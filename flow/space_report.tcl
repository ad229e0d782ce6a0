# Tracks and crossing nets of the floorplan's spaces on the routed layout
# A net counts on a line when a straight piece of its routed wire passes through the line,
# vias and patches aside. Tracks are those whose centres lie between the macro edges (or
# the core edge), and met4 leaves out the reserved tracks and the tracks beside supply straps.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_db $::env(SPACE_DB)

set tech [ord::get_db_tech]
set die [[block] getDieArea]
set core [[block] getCoreArea]

# Macros, west to east
set history [find_macros $history_master $history_pattern $history_keys]
set coefficient [find_macros $coefficient_master $coefficient_pattern $coefficient_keys]
if {[llength $history] != 4} {
  error "found [llength $history] history banks of $history_master, not 4"
}
if {[llength $coefficient] == 0} {
  error "found no coefficient macro of $coefficient_master"
}
foreach row [list $history $coefficient] {
  set west -1
  foreach inst $row {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed"
    }
    if {[[$inst getBBox] xMin] <= $west} {
      error "macro [$inst getName] stands west of the one before it in index order"
    }
    set west [[$inst getBBox] xMin]
  }
}
set banks [lmap inst $history {$inst getBBox}]
set lanes [lmap inst $coefficient {$inst getBBox}]
set history_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set coefficient_bottom [tcl::mathfunc::min {*}[lmap box $lanes {$box yMin}]]
if {$history_top >= $coefficient_bottom} {
  error "the history banks reach y [um $history_top], above the coefficient row's bottom at [um $coefficient_bottom]"
}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  if {[$west xMax] >= [$east xMin]} {
    error "coefficient macros overlap in x at [um [$east xMin]]"
  }
}

# Top of the strip at x
# Under a coefficient macro the strip ends at its bottom edge. Between lanes it ends at the
# lower bottom edge of the two lanes beside it, and at the core's sides at the one lane's.
proc strip_top {x} {
  set top {}
  foreach box $::lanes {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return [$box yMin]
    }
    if {[$box xMax] < $x} {
      set top [$box yMin]
    } elseif {$top eq {}} {
      return [$box yMin]
    } else {
      return [expr {min($top, [$box yMin])}]
    }
  }
  return $top
}

# Strip windows, west to east, as {x0 x1 top} with equal neighbours merged
set windows {}
set edges [concat [$core xMin] {*}[lmap box $lanes {list [$box xMin] [$box xMax]}] [$core xMax]]
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  if {$x1 <= $x0} {
    continue
  }
  set top [strip_top [expr {($x0 + $x1) / 2}]]
  if {$windows ne {} && [lindex $windows end 2] == $top} {
    lset windows end 1 $x1
  } else {
    lappend windows [list $x0 $x1 $top]
  }
}
set strip_highest [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 2}]]

# Track centres of a layer from low to high, across its preferred direction
proc tracks_between {layer_name low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  set centres [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  if {$centres eq {}} {
    error "the track grid of $layer_name is empty"
  }
  return [lmap centre $centres {expr {$centre >= $low && $centre <= $high ? $centre : [continue]}}]
}

# Met4 straps of the supply nets
set met4 [$tech findLayer $reserved_track_layer]
set strap_clear [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set straps {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $reserved_track_layer && [$box dy] > [$box dx]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$straps eq {}} {
  error "no supply strap on $reserved_track_layer"
}
set reserved [reserved_tracks]

# Met2 and met4 tracks of a column from x0 to x1
# A track is beside a strap when a minimum wire on it would come within spacing of the
# strap. Only straps that run along more than half the column's height (y0 to y1) count,
# so that a strap of the strip that ends just past a macro's bottom edge is left out.
proc column_tracks {x0 x1 y0 y1} {
  lassign $::reserved start period
  set met2 [llength [tracks_between met2 $x0 $x1]]
  set all 0
  set kept 0
  set on_reserve 0
  set beside 0
  foreach centre [tracks_between $::reserved_track_layer $x0 $x1] {
    incr all
    if {($centre - $start) % $period == 0} {
      incr on_reserve
      continue
    }
    set near 0
    foreach strap $::straps {
      lassign $strap a0 b0 a1 b1
      if {$centre > $a0 - $::strap_clear && $centre < $a1 + $::strap_clear
          && min($b1, $y1) - max($b0, $y0) > ($y1 - $y0) / 2} {
        set near 1
        break
      }
    }
    if {$near} {
      incr beside
    } else {
      incr kept
    }
  }
  return [list $met2 $kept $all $on_reserve $beside]
}

# Counting lines
# A vertical line at x from y0 to y1 is crossed by horizontal pieces, a horizontal line at y
# from x0 to x1 by vertical ones. Each line is {name direction position low high}, and the
# names of lines that must carry wires start with strip, top or foot.
set lines {}
proc add_line {name direction position low high} {
  lappend ::lines [list $name $direction $position $low $high]
}
proc middle {a b} {
  return [expr {($a + $b) / 2}]
}
proc line_position {name} {
  return [lindex $::lines [lsearch -exact -index 0 $::lines $name] 2]
}

# Strip and north channel
lassign $banks bank0 bank1 bank2 bank3
set channel_x [middle [$bank1 xMax] [$bank2 xMin]]
add_line strip,channel vertical $channel_x $history_top [strip_top $channel_x]
set index 0
foreach box $lanes {
  set x [middle [$box xMin] [$box xMax]]
  add_line strip,lane$index vertical $x $history_top [strip_top $x]
  add_line north,core,$index vertical $x [$box yMax] [$core yMax]
  add_line north,die,$index vertical $x [$box yMax] [$die yMax]
  incr index
}
set east_x [middle [[lindex $lanes end] xMax] [$core xMax]]
add_line strip,east vertical $east_x $history_top [strip_top $east_x]

# Openings between the banks
set openings {}
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] index {0 1 2} {
  set top [$west yMax]
  set half [middle [$west yMin] [$west yMax]]
  lappend openings [list $index [$west xMax] [$east xMin] [$west yMin] $top $half]
  add_line top,$index horizontal $top [$west xMax] [$east xMin]
  add_line half,$index horizontal $half [$west xMax] [$east xMin]
}

# Lane columns, with the foot line at the bottom edge of the lane to the west, else to the east
set columns {}
for {set index 0} {$index <= [llength $lanes]} {incr index} {
  set x0 [lindex $edges [expr {2 * $index}]]
  set x1 [lindex $edges [expr {2 * $index + 1}]]
  set foot_lane [expr {$index > 0 ? $index - 1 : 0}]
  set foot [[lindex $lanes $foot_lane] yMin]
  lappend columns [list $index $x0 $x1 $foot $foot_lane]
  add_line foot,$index horizontal $foot $x0 $x1
}

# Sweep across the strip
# One vertical line a micron, from the core's west edge to its east edge. A net adds one to
# the lines that the union of its horizontal pieces inside each line's window covers, through
# a difference array. The lines fall into intervals of one window top, and a piece is clipped
# to each interval whose window holds its y. Fixed lines on the sweep's grid, at the clock
# channel and under the last lane, check the sweep against the direct count.
set step [dbu 1.0]
set sweep_first [expr {([$core xMin] + $step - 1) / $step}]
set sweep_last [expr {[$core xMax] / $step}]
set intervals {}
for {set k $sweep_first} {$k <= $sweep_last + 1} {incr k} {
  set rise($k) 0
  if {$k > $sweep_last} {
    break
  }
  set top [strip_top [expr {$k * $step}]]
  if {$intervals ne {} && [lindex $intervals end 2] == $top} {
    lset intervals end 1 $k
  } else {
    lappend intervals [list $k $k $top]
  }
}
set checks {}
set last_lane [lindex $lanes end]
foreach {name x} [list channel $channel_x lane [middle [$last_lane xMin] [$last_lane xMax]]] {
  set x [expr {(($x + $step / 2) / $step) * $step}]
  add_line strip,check,$name vertical $x $history_top [strip_top $x]
  lappend checks [list strip,check,$name $x]
}

# Straight pieces of a net's routed wire, {layer x0 y0 x1 y1} along the centre line
proc wire_pieces {net} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$layer eq ""} {
          error "a wire point before any path"
        }
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $point] != 2} {
          error "a wire point without two coordinates"
        }
        if {$previous ne {} && $previous ne $point} {
          lassign $previous x0 y0
          lassign $point x1 y1
          if {$x0 != $x1 && $y0 != $y1} {
            error "a diagonal piece on $layer from ($x0 $y0) to ($x1 $y1)"
          }
          lappend pieces [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
            [expr {max($y0, $y1)}]]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT - \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM - \
      $odb::dbWireDecoder_RULE {
      } \
      default {
        error "wire opcode $op"
      }
  }
  return $pieces
}

# Every signal net's wire, once
foreach line $lines {
  set crossings([lindex $line 0]) 0
}
set counted 0
set supply 0
set unwired 0
set piece_count 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unwired
    continue
  }
  if {[catch {wire_pieces $net} pieces]} {
    error "cannot decode the wire of [$net getName]: $pieces"
  }
  incr counted
  incr piece_count [llength $pieces]
  array unset crossed
  set spans {}
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    set flat [expr {$y0 == $y1}]
    foreach line $lines {
      lassign $line name direction position low high
      if {$flat && $direction eq "vertical" && $x0 <= $position && $x1 >= $position && $y0 >= $low && $y0 <= $high
          || !$flat && $direction eq "horizontal" && $y0 <= $position && $y1 >= $position && $x0 >= $low
          && $x0 <= $high} {
        set crossed($name) 1
        set crossed($name,$layer) 1
      }
    }
    if {$flat && $y0 >= $history_top && $y0 <= $strip_highest} {
      foreach interval $intervals {
        lassign $interval k0 k1 top
        if {$y0 > $top} {
          continue
        }
        set first [expr {max($k0, ($x0 + $step - 1) / $step)}]
        set last [expr {min($k1, $x1 / $step)}]
        if {$first <= $last} {
          lappend spans [list $first $last]
        }
      }
    }
  }
  foreach key [array names crossed] {
    incr crossings($key)
  }
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span first last
    set first [expr {max($first, $reach + 1)}]
    if {$first <= $last} {
      incr rise($first)
      incr rise([expr {$last + 1}]) -1
      set reach $last
    }
  }
}
if {$counted == 0} {
  error "no signal net of $::env(SPACE_DB) has routed wire"
}
if {$piece_count == 0} {
  error "the routed wires of $::env(SPACE_DB) hold no straight piece"
}

# Counts along the sweep
set running 0
set most -1
set least -1
for {set k $sweep_first} {$k <= $sweep_last} {incr k} {
  incr running $rise($k)
  set sweep($k) $running
  if {$running > $most} {
    set most $running
    set most_x [expr {$k * $step}]
  }
  if {$least < 0 || $running < $least} {
    set least $running
    set least_x [expr {$k * $step}]
  }
}
foreach check $checks {
  lassign $check name x
  if {$sweep([expr {$x / $step}]) != $crossings($name)} {
    error "the sweep gives $sweep([expr {$x / $step}]) nets at x [um $x], the direct count $crossings($name)"
  }
}
if {$most <= 0} {
  error "no net crosses the strip along the sweep"
}

# Lines that must carry wires
foreach line $lines {
  lassign $line name direction position
  if {[regexp {^(strip|top|foot),} $name] && $crossings($name) == 0} {
    error "no net crosses the $direction line $name at [um $position] um, which must carry wires"
  }
}

# Report
set output [open $::env(SPACE_REPORT) w]
proc say {line} {
  puts $line
  puts $::output $line
}
set routing_layers [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
proc by_layer {name} {
  set parts {}
  foreach layer $::routing_layers {
    if {[info exists ::crossings($name,$layer)]} {
      lappend parts "$layer $::crossings($name,$layer)"
    }
  }
  return [expr {$parts eq {} ? "none" : [join $parts ", "]}]
}
proc span {a b} {
  return [format "%.2f to %.2f" [um $a] [um $b]]
}

say "Spaces of the floorplan in $::env(SPACE_DB)"
say [format "%d signal nets with routed wire, %d straight pieces (%d supply nets and %d nets without wire left out)" \
  $counted $piece_count $supply $unwired]
say "A net counts once on a line where a straight piece of its wire passes through the line, vias aside."
say "Coordinates are in um in the die: die x [span [$die xMin] [$die xMax]], y [span [$die yMin] [$die yMax]];\
core x [span [$core xMin] [$core xMax]], y [span [$core yMin] [$core yMax]]."
say ""
say [format "%-26s %-20s %-20s" macro x y]
foreach box $banks index {0 1 2 3} {
  say [format "%-26s %-20s %-20s" "history bank $index" [span [$box xMin] [$box xMax]] [span [$box yMin] [$box yMax]]]
}
set index 0
foreach box $lanes {
  say [format "%-26s %-20s %-20s" "coefficient macro, lane $index" [span [$box xMin] [$box xMax]] \
    [span [$box yMin] [$box yMax]]]
  incr index
}

# Strip
say ""
say "Strip"
say [format "The strip runs up from the highest bank's top edge at y %.2f. Under a coefficient macro it ends at that\
macro's bottom edge. In a column between lanes it ends at the lower of the two lanes' bottom edges, and west of the\
first lane or east of the last at that lane's bottom edge." [um $history_top]]
say [format "%-20s %-20s %7s %5s %5s" "window x" y height met1 met3]
foreach window $windows {
  lassign $window x0 x1 top
  say [format "%-20s %-20s %7.2f %5d %5d" [span $x0 $x1] [span $history_top $top] [um [expr {$top - $history_top}]] \
    [llength [tracks_between met1 $history_top $top]] [llength [tracks_between met3 $history_top $top]]]
}
set rows [list strip,channel "middle of the clock channel"]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  lappend rows strip,lane$index "middle of lane $index"
}
lappend rows strip,east "midway from lane [expr {[llength $lanes] - 1}] to the core's east edge"
say [format "%-44s %8s %8s %5s  %s" "vertical line over the strip's window" x "top y" nets "by layer"]
foreach {name label} $rows {
  set line [lindex $lines [lsearch -exact -index 0 $lines $name]]
  say [format "%-44s %8.2f %8.2f %5d  %s" $label [um [lindex $line 2]] [um [lindex $line 4]] $crossings($name) \
    [by_layer $name]]
}
say [format "%-44s %8.2f %8.2f %5d" "most, lines every 1 um across the core" [um $most_x] [um [strip_top $most_x]] $most]
say [format "%-44s %8.2f %8.2f %5d" "least, lines every 1 um across the core" [um $least_x] [um [strip_top $least_x]] \
  $least]
say "The sweep agrees with the direct count at [join [lmap check $checks {
  lassign $check name x
  format "x %.2f (%d nets)" [um $x] $crossings($name)
}] " and "]."

# Openings between the banks
say ""
say "Openings between the history banks"
say "Met4 tracks kept are all tracks less the reserved ones and those beside supply straps over the banks' height."
say [format "%-30s %-20s %6s %5s %-25s %7s %5s %7s %5s" opening x width met2 "met4 kept (all/res/strap)" "top y" nets \
  "half y" nets]
set names {"column between banks 0 and 1" "clock channel" "column between banks 2 and 3"}
foreach opening $openings name $names {
  lassign $opening index x0 x1 y0 top half
  lassign [column_tracks $x0 $x1 $y0 $top] met2 kept all on_reserve beside
  say [format "%-30s %-20s %6.2f %5d %-25s %7.2f %5d %7.2f %5d" $name [span $x0 $x1] [um [expr {$x1 - $x0}]] $met2 \
    [format "%4d (%d/%d/%d)" $kept $all $on_reserve $beside] [um $top] $crossings(top,$index) [um $half] \
    $crossings(half,$index)]
}
foreach opening $openings name $names {
  lassign $opening index
  say [format "  %s, at the top: %s; halfway up: %s" $name [by_layer top,$index] [by_layer half,$index]]
}

# Lane columns
say ""
say "Lane columns"
say "The foot line lies at the bottom edge of the lane to the west, or of lane 0 for the west column, and straps count\
over the height from it to the core's north edge."
say [format "%-30s %-20s %6s %5s %-25s %7s %5s  %s" column x width met2 "met4 kept (all/res/strap)" "foot y" nets \
  "foot of"]
set last [expr {[llength $lanes] - 1}]
set column_names {}
foreach column $columns {
  lassign $column index x0 x1 foot foot_lane
  set name [expr {$index == 0 ? "west of lane 0" : ($index > $last ? "east of lane $last" \
    : "between lanes [expr {$index - 1}] and $index")}]
  lappend column_names $name
  lassign [column_tracks $x0 $x1 $foot [$core yMax]] met2 kept all on_reserve beside
  say [format "%-30s %-20s %6.2f %5d %-25s %7.2f %5d  lane %d" $name [span $x0 $x1] [um [expr {$x1 - $x0}]] $met2 \
    [format "%4d (%d/%d/%d)" $kept $all $on_reserve $beside] [um $foot] $crossings(foot,$index) $foot_lane]
}
foreach column $columns name $column_names {
  say [format "  %s, at the foot: %s" $name [by_layer foot,[lindex $column 0]]]
}

# North channel
say ""
say "North channel over each lane, up the vertical line through the lane's middle from its top edge"
say [format "%-5s %8s %8s  %-15s %-15s %-15s %-15s" lane x "top y" "height core/die" "met1 core/die" "met3 core/die" \
  "nets core/die"]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  set top [[lindex $lanes $index] yMax]
  say [format "%-5d %8.2f %8.2f  %-15s %-15s %-15s %-15s" $index [um [line_position north,die,$index]] [um $top] \
    [format "%.2f/%.2f" [um [expr {[$core yMax] - $top}]] [um [expr {[$die yMax] - $top}]]] \
    "[llength [tracks_between met1 $top [$core yMax]]]/[llength [tracks_between met1 $top [$die yMax]]]" \
    "[llength [tracks_between met3 $top [$core yMax]]]/[llength [tracks_between met3 $top [$die yMax]]]" \
    "$crossings(north,core,$index)/$crossings(north,die,$index)"]
}
for {set index 0} {$index < [llength $lanes]} {incr index} {
  say [format "  lane %d, to the core edge: %s; to the die edge: %s" $index [by_layer north,core,$index] \
    [by_layer north,die,$index]]
}
close $output
