# Tracks and nets at lane 2's north-east corner and in the column between banks 2 and 3
# A net counts on an edge when it has guides on the layer in both gcells, and tracks are the
# router's after supply, macro metal and the layer reserves, as in the overflow map.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
source [file join [file dirname [info script]] gcells.tcl]
if {[info exists ::env(TRACK_DB)]} {
  read_db $::env(TRACK_DB)
}
gcell_grid

# Net names of the tree stage, from its DEF
set before [dict create]
if {[info exists ::env(TRACK_TREE_DEF)]} {
  set channel [open $::env(TRACK_TREE_DEF)]
  set in_nets 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS [0-9]+} $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
      dict set before [string map {\\ {}} $name] 1
    }
  }
  close $channel
  if {[dict size $before] == 0} {
    error "no nets read from $::env(TRACK_TREE_DEF)"
  }
}

# The corner: the last coefficient macro and the core
set coefficient_macros [find_macros $coefficient_master $coefficient_pattern $coefficient_keys]
set lane [lindex $coefficient_macros end]
set box [$lane getBBox]
set core [[block] getCoreArea]
set lane_gx0 [gcell_index [$box xMin] [$die xMin] $columns]
set lane_gx1 [gcell_index [expr {[$box xMax] - 1}] [$die xMin] $columns]
set top_gy [gcell_index [expr {[$box yMax] - 1}] [$die yMin] $rows]
set depth [expr {[info exists ::env(TRACK_ROWS_BELOW)] ? $::env(TRACK_ROWS_BELOW) : 4}]
# Rows of vertical edges: from a few rows below the macro's top edge to the top row; columns
# from the last gcell over the macro's east edge to the die's east edge
set row_first [expr {$top_gy - $depth}]
set row_last [expr {$rows - 2}]
set column_first $lane_gx1
set column_last [expr {$columns - 1}]
# Columns of horizontal edges over the macro: its west edge, middle and east edge
set cuts [list $lane_gx0 [expr {($lane_gx0 + $lane_gx1) / 2}] [expr {$lane_gx1 - 1}]]
# Rows of the strip under the macro, from the highest history bank's top edge
set history_top 0
foreach bank [find_macros $history_master $history_pattern $history_keys] {
  set history_top [expr {max($history_top, [[$bank getBBox] yMax])}]
}
set strip_gy0 [gcell_index $history_top [$die yMin] $rows]
set strip_gy1 [gcell_index [expr {[$box yMin] - 1}] [$die yMin] $rows]
# The column between banks 2 and 3, from 12 rows below the banks' top edge to 2 rows above
set history [find_macros $history_master $history_pattern $history_keys]
set history_master_object [[lindex $history 0] getMaster]
set mouth_column_first [gcell_index [[[lindex $history 2] getBBox] xMax] [$die xMin] $columns]
set mouth_column_last [gcell_index [expr {[[[lindex $history 3] getBBox] xMin] - 1}] [$die xMin] $columns]
set mouth_row_last [expr {$strip_gy0 + 1}]
set mouth_row_first [expr {$strip_gy0 - 12}]
proc in_windows {gx gy} {
  if {$gy >= $::row_first && $gx >= $::column_first - 1} {
    return 1
  }
  foreach foot $::coefficient_macros {
    set box [$foot getBBox]
    set foot_gy [gcell_index [$box yMin] [$::die yMin] $::rows]
    if {abs($gy - $foot_gy) <= 1 && $gx >= [gcell_index [$box xMin] [$::die xMin] $::columns] - 7
        && $gx <= [gcell_index [$box xMax] [$::die xMin] $::columns] + 7} {
      return 1
    }
  }
  if {$gy >= $::mouth_row_first - 1 && $gy <= $::mouth_row_last + 1 && $gx >= $::mouth_column_first - 1
      && $gx <= $::mouth_column_last + 1} {
    return 1
  }
  if {$gy >= $::strip_gy0 && $gy <= $::strip_gy1 && $gx >= $::lane_gx0 - 1 && $gx <= $::lane_gx1 + 1} {
    return 1
  }
  return [expr {$gy >= $::top_gy && $gx >= $::lane_gx0 - 1}]
}
collect_guides
collect_blocking
if {[dict size $nets_at] == 0} {
  error "no route guides in the counted windows: the database holds no global route"
}

set output [open $::env(TRACK_REPORT) w]
proc say {line} {
  puts $line
  puts $::output $line
}

proc net_kinds {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the guides is not in the design"
  }
  set kinds {}
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend kinds trunk
  } elseif {[$net getSigType] eq "CLOCK"} {
    lappend kinds clock
  } else {
    set west 0
    set east 0
    set north 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set pin [$term getBBox]
      if {[$pin xMax] <= [$::box xMin]} {
        set west 1
      }
      if {[$pin xMin] >= [$::box xMax]} {
        set east 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] yMin] >= [$::core yMax]} {
        set north 1
      }
    }
    set bank 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $::history_master_object} {
        set bank 1
      }
    }
    if {$north} {
      lappend kinds north
    } elseif {$west && $east} {
      lappend kinds across
    } elseif {$bank} {
      lappend kinds bank
    } else {
      lappend kinds other
    }
  }
  if {[dict size $::before] > 0 && ![dict exists $::before [string map {\\ {}} $name]]} {
    lappend kinds repair
  }
  return $kinds
}

# One edge: capacity after the reserve by layer, and the nets by kind
proc edge_count {direction gx gy} {
  set layers [expr {$direction eq "vertical" ? $::vertical_layers : $::horizontal_layers}]
  set counts [dict create capacity 0 nets 0 trunk 0 clock 0 north 0 across 0 bank 0 other 0 repair 0]
  set seen [dict create]
  foreach layer $layers {
    set room [lindex [edge_capacity $layer $direction $gx $gy] 2]
    dict incr counts capacity $room
    dict set counts capacity,$layer $room
    set nets [edge_nets $layer $direction $gx $gy]
    dict set counts nets,$layer [llength $nets]
    foreach name $nets {
      dict set seen $name 1
    }
  }
  foreach name [dict keys $seen] {
    dict incr counts nets
    foreach kind [net_kinds $name] {
      dict incr counts $kind
    }
  }
  return $counts
}

set vertical_layers {}
set horizontal_layers {}
foreach {name adjustment} $route_adjustments {
  if {[[[ord::get_db_tech] findLayer $name] getDirection] eq "VERTICAL"} {
    lappend vertical_layers $name
  } else {
    lappend horizontal_layers $name
  }
}

say [format "macro %s at x %.2f to %.2f um, top edge y %.2f um; core east edge x %.2f, north edge y %.2f; gcell %.2f um" \
  [$lane getName] [um [$box xMin]] [um [$box xMax]] [um [$box yMax]] [um [$core xMax]] [um [$core yMax]] [um $cell]]
say "tracks after supply, macro metal and the reserves ($route_adjustments); nets with guides in both gcells of an edge"
say "kinds: trunk = clock trunk, clock = other clock net, north = net of a port on the north edge,"
say "across = pins both east and west of the macro, bank = net of a history bank's pin, other = the rest;"
say "repair = not in the tree stage's database"
if {[dict size $before] == 0} {
  say "no tree stage database given: nets made by the repairs are not counted"
}

# Vertical edges, row by row, and their map
proc vertical_area {title row_first row_last column_first column_last} {
say ""
say $title
say [format "%-9s %-19s %5s %5s %5s %5s %5s %5s %5s %5s %5s %6s %6s %6s" "row (um)" "columns (um)" \
  capac used over trunk clock north across bank other repair "met2" "met4" "full"]
set map [dict create]
for {set gy $row_first} {$gy <= $row_last} {incr gy} {
  set totals [dict create capacity 0 nets 0 trunk 0 clock 0 north 0 across 0 bank 0 other 0 repair 0 over 0 full 0]
  set m2 {0 0}
  set m4 {0 0}
  for {set gx $column_first} {$gx <= $column_last} {incr gx} {
    set counts [edge_count vertical $gx $gy]
    foreach key {capacity nets trunk clock north across bank other repair} {
      dict incr totals $key [dict get $counts $key]
    }
    set excess [expr {[dict get $counts nets] - [dict get $counts capacity]}]
    if {$excess > 0} {
      dict incr totals over $excess
    }
    if {[dict get $counts nets] >= [dict get $counts capacity]} {
      dict incr totals full
    }
    lassign $m2 a b
    set m2 [list [expr {$a + [dict get $counts nets,met2]}] [expr {$b + [dict get $counts capacity,met2]}]]
    lassign $m4 a b
    set m4 [list [expr {$a + [dict get $counts nets,met4]}] [expr {$b + [dict get $counts capacity,met4]}]]
    dict set map $gx,$gy "[dict get $counts nets]/[dict get $counts capacity]"
  }
  say [format "%-9.1f %-19s %5d %5d %5d %5d %5d %5d %5d %5d %5d %5d %6s %6s %3d/%d" [um [lindex [gcell_y [expr {$gy + 1}]] 0]] \
    [format "%.1f-%.1f" [um [lindex [gcell_x $column_first] 0]] [um [lindex [gcell_x $column_last] 1]]] \
    [dict get $totals capacity] [dict get $totals nets] [dict get $totals over] [dict get $totals trunk] \
    [dict get $totals clock] [dict get $totals north] [dict get $totals across] [dict get $totals bank] \
    [dict get $totals other] [dict get $totals repair] [join $m2 /] [join $m4 /] [dict get $totals full] \
    [expr {$column_last - $column_first + 1}]]
}
say "(row = the boundary crossed; used = nets; over = nets beyond capacity summed over edges; full = edges at or over capacity)"
say ""
say "Map of the vertical edges, nets/capacity (columns by their west x, rows by the boundary crossed, top row highest)"
set header [format "%8s" ""]
for {set gx $column_first} {$gx <= $column_last} {incr gx} {
  append header [format "%7.0f" [um [lindex [gcell_x $gx] 0]]]
}
say $header
for {set gy $row_last} {$gy >= $row_first} {incr gy -1} {
  set line [format "%8.1f" [um [lindex [gcell_y [expr {$gy + 1}]] 0]]]
  for {set gx $column_first} {$gx <= $column_last} {incr gx} {
    append line [format "%7s" [dict get $map $gx,$gy]]
  }
  say $line
}
}
vertical_area "Vertical edges from each gcell row into the one above, east of the macro's east edge" \
  $row_first $row_last $column_first $column_last
vertical_area "Vertical edges across the column between banks 2 and 3, from each gcell row into the one above" \
  $mouth_row_first $mouth_row_last $mouth_column_first $mouth_column_last

# Horizontal edges over the macro, westward through the north channel
# Feet of the coefficient macros: the six vertical edges beside each live edge, from the gcell
# row at the macro's bottom edge into the one above
say ""
say "Feet of the coefficient macros, six vertical edges beside each side at the bottom edge"
say [format "%-8s %-5s %-18s %5s %5s %s" "macro" "side" "columns (um)" capac used "nets/capacity by edge, from the macro outward"]
foreach inst $coefficient_macros index {0 1 2} {
  set foot [$inst getBBox]
  set foot_gy [gcell_index [$foot yMin] [$die yMin] $rows]
  set west_gx [gcell_index [$foot xMin] [$die xMin] $columns]
  set east_gx [gcell_index [expr {[$foot xMax] - 1}] [$die xMin] $columns]
  foreach side {west east} {
    set edges [expr {$side eq "west" ? [lmap k {0 1 2 3 4 5} {expr {$west_gx - $k}}] : [lmap k {0 1 2 3 4 5} {expr {$east_gx + $k}}]}]
    set capacity 0
    set used 0
    set cells {}
    foreach gx $edges {
      set counts [edge_count vertical $gx $foot_gy]
      incr capacity [dict get $counts capacity]
      incr used [dict get $counts nets]
      lappend cells "[dict get $counts nets]/[dict get $counts capacity]"
    }
    set xs [lsort -integer [list [lindex [gcell_x [lindex $edges 0]] 0] [lindex [gcell_x [lindex $edges end]] 0]]]
    say [format "lane %-3d %-5s %-18s %5d %5d %s" $index $side \
      [format "%.1f-%.1f" [um [lindex $xs 0]] [um [expr {[lindex $xs 1] + $cell}]]] $capacity $used [join $cells " "]]
  }
}

proc horizontal_cut {title gy0 gy1} {
say ""
say $title
say [format "%-22s %-16s %5s %5s %5s %5s %5s %5s %5s %5s %5s %7s %7s" "line x (um)" "rows (um)" \
  capac used trunk clock north across bank other repair "met1" "met3"]
foreach gx $::cuts {
  set totals [dict create capacity 0 nets 0 trunk 0 clock 0 north 0 across 0 bank 0 other 0 repair 0]
  set m1 {0 0}
  set m3 {0 0}
  set label [expr {$gx == $::lane_gx0 ? "west edge" : ($gx == [lindex $::cuts end] ? "east edge" : "middle")}]
  for {set gy $gy0} {$gy <= $gy1} {incr gy} {
    set counts [edge_count horizontal $gx $gy]
    foreach key {capacity nets trunk clock north across bank other repair} {
      dict incr totals $key [dict get $counts $key]
    }
    lassign $m1 a b
    set m1 [list [expr {$a + [dict get $counts nets,met1]}] [expr {$b + [dict get $counts capacity,met1]}]]
    lassign $m3 a b
    set m3 [list [expr {$a + [dict get $counts nets,met3]}] [expr {$b + [dict get $counts capacity,met3]}]]
  }
  say [format "%-22s %-16s %5d %5d %5d %5d %5d %5d %5d %5d %5d %7s %7s" \
    [format "%.1f (%s)" [um [lindex [gcell_x $gx] 1]] $label] \
    [format "%.1f-%.1f" [um [lindex [gcell_y $gy0] 0]] [um [lindex [gcell_y $gy1] 1]]] \
    [dict get $totals capacity] [dict get $totals nets] [dict get $totals trunk] [dict get $totals clock] \
    [dict get $totals north] [dict get $totals across] [dict get $totals bank] [dict get $totals other] \
    [dict get $totals repair] \
    [join $m1 /] [join $m3 /]]
}
}
horizontal_cut "Horizontal edges over the macro, rows from its top edge to the die's north edge" $top_gy [expr {$rows - 1}]
horizontal_cut "Horizontal edges through the strip under the macro, rows from the history banks' top edge to the macro" \
  $strip_gy0 $strip_gy1
say "(a net is counted once a row and layer it has guides on; rows summed)"
close $output
