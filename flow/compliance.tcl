# Manufacturability rules measured on a layout
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_layout $::env(COMPLIANCE_DEF)

# Rule figures
# The report keeps its own figures, from the specification, apart from the flow's settings.
set clock_port_names {clk hclk}
set trunk_layers {met3 met4}
set rule_spacing_factor 2.0
set clear_sites 1
set crowded_signal_pins 5
set empty_track_layer met4
set empty_track_period 5
set empty_track_index 4
set shown 4

set tech [ord::get_db_tech]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set rows {}
set offenders {}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc first_names {names} {
  set text [join [lrange $names 0 [expr {$::shown - 1}]] ", "]
  if {[llength $names] > $::shown} {
    append text ", ..."
  }
  return $text
}

proc add_row {rule checked violations names} {
  lappend ::rows [list $rule $checked $violations [first_names $names]]
  foreach name $names {
    lappend ::offenders "$rule\t$name"
  }
}

proc add_note {rule checked count names} {
  lappend ::rows [list $rule $checked "($count)" [first_names $names]]
}

# (a) Clock trunks
# Clock nets are found by walking from each input port through buffers, inverters and
# clock gates; a port is a clock root when the walk reaches a register or macro clock pin.
# A trunk net is the port's own net or a net driven by a tree cell that drives another
# tree cell.
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|bufinv|bufbuf)_} $name]} {
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $outputs] == 1} {
      return [lindex $outputs 0]
    }
  }
  return ""
}

set trunks {}
set clock_leaves {}
set clock_ports {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set root [$bterm getNet]
  set pending [list $root]
  set seen [dict create]
  set nets {}
  set sinks 0
  while {$pending ne {}} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [tree_output $iterm]
      if {$output ne ""} {
        set drives_tree 1
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} {
        incr sinks
      }
    }
    if {$net eq $root || $drives_tree} {
      lappend nets $net
    }
  }
  if {$sinks > 0} {
    lappend clock_ports [$bterm getName]
    lappend trunks {*}$nets
    foreach net [dict keys $seen] {
      if {$net ni $nets} {
        lappend clock_leaves $net
      }
    }
  }
}

# The walk must find both clocks, and every net that carries a trunk rule must be one of
# the trunks that it finds: a tree cell that the walk does not know would hide its subtree.
if {[lsort $clock_ports] ne [lsort $clock_port_names]} {
  error "the tree walk found the clock ports {$clock_ports}, not {$clock_port_names}"
}
set walked [dict create]
foreach net $trunks {
  dict set walked $net 1
}
set ruled_outside {}
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $walked $net]} {
    lappend ruled_outside [plain [$net getName]]
  }
}

set unrouted {}
set no_rule {}
set off_layers {}
set stray_runs {}
foreach net $trunks {
  set name [plain [$net getName]]
  set rule [$net getNonDefaultRule]
  set doubled 1
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < $rule_spacing_factor * [$layer getSpacing]} {
      set doubled 0
    }
  }
  if {!$doubled} {
    lappend no_rule $name
  }
  set shapes [net_shapes $net]
  if {$shapes eq {}} {
    lappend unrouted $name
    continue
  }
  # Access runs, whole pieces with their via pads
  set stray 0
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  foreach layer $layers {
    if {$layer in $trunk_layers} {
      continue
    }
    foreach piece [layer_pieces $shapes $layer] {
      lassign $piece x0 y0 x1 y1
      if {[um [expr {max($x1 - $x0, $y1 - $y0)}]] > $trunk_access_allowance} {
        set stray 1
        lappend stray_runs [list $net [list $layer {*}$piece]]
      }
    }
  }
  if {$stray} {
    lappend off_layers $name
  }
}
set trunk_count "[llength $trunks] nets"
add_row "(a) nets with a trunk rule outside the tree" "[llength $trunks] trunks" [llength $ruled_outside] $ruled_outside
add_row "(a) clock trunks routed" $trunk_count [llength $unrouted] $unrouted
add_row "(a) trunk rule with [format %g $rule_spacing_factor]x spacing" $trunk_count [llength $no_rule] $no_rule
add_row "(a) trunk wire on [join $trunk_layers /] only" $trunk_count [llength $off_layers] $off_layers

# Spacing that trunk wire keeps, as drawn
# Every met3 and met4 shape of every trunk net (wire, via pads, patches and special wiring)
# is measured edge to edge against every shape on the same layer that is not its own net's:
# other nets' wire, via pads and patches (signal, clock leaf, other trunk), supply wiring,
# the pins of macros and ports, and the obstructions of macros, which stand for the macros'
# own metal. Closer than twice the layer's minimum spacing is a violation, whether the
# trunk piece was written under its rule or tapered.
# A violation is one place: a connected trunk piece and the metal of one other net, port
# or macro too close to it, shown by its closest pair of shapes. Two trunks too close are
# one violation for each pair of their pieces, listed under the trunk whose name sorts
# first, as the flow's spacing rounds order them.
set spacing_kinds [dict create]
foreach net $trunks {
  dict set spacing_kinds $net "other trunk"
}
foreach net $clock_leaves {
  if {![dict exists $spacing_kinds $net]} {
    dict set spacing_kinds $net "clock leaf"
  }
}
set spacing_reach {}
foreach layer_name $trunk_layers {
  set layer [$tech findLayer $layer_name]
  lappend spacing_reach [expr {round($rule_spacing_factor * [$layer getSpacing])}]
}
if {[llength [lsort -unique $spacing_reach]] != 1 || [lindex $spacing_reach 0] <= 0} {
  error "trunk layers $trunk_layers have minimum spacings [lmap r $spacing_reach {um $r}] / $rule_spacing_factor: one figure above 0 is needed"
}
set spacing_reach [lindex $spacing_reach 0]
set pairs [trunk_spacing $trunks $trunk_layers $spacing_reach $spacing_kinds]
# Trunk pieces
# Shapes of one net on one layer that touch or overlap are one piece. Each shape takes the
# number of its own piece, since a piece's bounding box can hold shapes of another piece.
set piece_of [dict create]
foreach net $trunks {
  set shapes [concat [net_shapes $net] [special_shapes $net]]
  foreach layer_name $trunk_layers {
    set boxes [lmap shape $shapes {expr {[lindex $shape 0] eq $layer_name ? [lrange $shape 1 4] : [continue]}}]
    set count [llength $boxes]
    set group {}
    for {set i 0} {$i < $count} {incr i} {
      lappend group $i
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] a0 b0 a1 b1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] c0 d0 c1 d1
        if {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1} {
          lset group [piece_root group $j] [piece_root group $i]
        }
      }
    }
    set numbers [dict create]
    for {set i 0} {$i < $count} {incr i} {
      set root [piece_root group $i]
      if {![dict exists $numbers $root]} {
        dict set numbers $root [dict size $numbers]
      }
      dict set piece_of [list [$net getName] $layer_name {*}[lindex $boxes $i]] [dict get $numbers $root]
    }
  }
}

# Violations
# The measure finds a pair of trunks from both sides. The side of the trunk that sorts
# first is kept, and the report stops if a pair was found from one side only.
set spacing_violations [dict create]
set mirrored [dict create]
foreach pair $pairs {
  lassign $pair name layer kind ruled x0 y0 x1 y1 other other_kind a0 b0 a1 b1 distance
  set piece [dict get $piece_of [list $name $layer $x0 $y0 $x1 $y1]]
  if {$other_kind ne "other trunk"} {
    set key [list $name $layer $piece $other]
  } elseif {[lsort [list $name $other]] eq [list $name $other]} {
    set key [list $name $layer $piece $other [dict get $piece_of [list $other $layer $a0 $b0 $a1 $b1]]]
  } else {
    dict set mirrored [list $other $layer [dict get $piece_of [list $other $layer $a0 $b0 $a1 $b1]] $name $piece] 1
    continue
  }
  if {![dict exists $spacing_violations $key] || $distance < [lindex [dict get $spacing_violations $key] end]} {
    dict set spacing_violations $key $pair
  }
}
set one_sided {}
foreach key [dict keys $spacing_violations] {
  if {[llength $key] == 5 && ![dict exists $mirrored $key]} {
    lappend one_sided $key
  }
}
foreach key [dict keys $mirrored] {
  if {![dict exists $spacing_violations $key]} {
    lappend one_sided $key
  }
}
if {$one_sided ne {}} {
  error "trunk pairs found from one side only: [lmap key $one_sided {plain $key}]"
}

set spacing_net_set [dict create]
set spacing_pieces [dict create]
foreach key [dict keys $spacing_violations] {
  lassign $key name layer piece other other_piece
  dict set spacing_net_set $name 1
  dict set spacing_pieces [list $name $layer $piece] 1
  if {$other_piece ne ""} {
    dict set spacing_net_set $other 1
    dict set spacing_pieces [list $other $layer $other_piece] 1
  }
}
set spacing_nets [lsort [dict keys $spacing_net_set]]
set spacing_shapes [dict create]
foreach pair $pairs {
  dict set spacing_shapes [lrange $pair 0 7] 1
}
set spacing_length 0
foreach shape [dict keys $spacing_shapes] {
  lassign $shape - - - - x0 y0 x1 y1
  incr spacing_length [expr {max($x1 - $x0, $y1 - $y0)}]
}
add_row "(a) trunk wire at [format %g $rule_spacing_factor]x spacing, as drawn" "[llength $trunks] nets" \
  [dict size $spacing_violations] [lmap name $spacing_nets {plain $name}]
set spacing_rows {}
dict for {key pair} $spacing_violations {
  lassign $pair name layer kind ruled x0 y0 x1 y1 other other_kind a0 b0 a1 b1 distance
  lappend spacing_rows [list [plain $name] $layer [lindex $key 2] [expr {$kind eq "special" ? "special" : \
    "$kind[expr {$ruled ? {} : { tapered}}]"}] [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {round($distance)}]] \
    [plain $other] $other_kind [um $a0] [um $b0] [um $a1] [um $b1] [lindex $key 4]]
}

# What holds the met3 track over each pin that a long run reaches
# A long run ends at a via over one of the net's pins. The track over the pin is the met3
# track nearest that via; its holder is the other net with met3 on that track within the
# trunk's spacing of the via, or else on a track beside it, the nearer first. Each holder is
# the pin's own cell's output, another trunk net or a signal net.
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}
set met3 [$tech findLayer met3]
set met3_grid [[block] findTrackGrid $met3]
set met3_tracks [lsort -integer -unique [$met3_grid getGridY]]
set met3_pitch [expr {[lindex $met3_tracks 1] - [lindex $met3_tracks 0]}]
set met3_reach [expr {round($rule_spacing_factor * [$met3 getSpacing]) + [$met3 getWidth]}]
set access_rows {}
foreach item $stray_runs {
  lassign $item net shape
  lassign $shape layer x0 y0 x1 y1
  set pin ""
  set via {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach end [list [list [expr {($x0 + $x1) / 2}] $y0] [list [expr {($x0 + $x1) / 2}] $y1]] {
      lassign $end ex ey
      set near [expr {[dbu 0.3]}]
      if {$ex >= [$box xMin] - $near && $ex <= [$box xMax] + $near && $ey >= [$box yMin] - $near && $ey <= [$box yMax] + $near} {
        set pin $iterm
        set via $end
      }
    }
  }
  if {$pin eq ""} {
    lappend access_rows [list [plain [$net getName]] "(no pin at either end)" $layer [um $x0] [um $x1] [um $y0] [um $y1] - - - "mid-route"]
    continue
  }
  lassign $via vx vy
  set index [lsearch -exact -integer -sorted -bisect $met3_tracks $vy]
  set track [lindex $met3_tracks $index]
  if {$index + 1 < [llength $met3_tracks] && abs([lindex $met3_tracks $index+1] - $vy) < abs($track - $vy)} {
    set track [lindex $met3_tracks $index+1]
  }
  set holder ""
  set holder_track ""
  foreach offset {0 -1 1} {
    set ty [expr {$track + $offset * $met3_pitch}]
    foreach other [[block] getNets] {
      if {$other eq $net || [$other getWire] eq "NULL"} {
        continue
      }
      set reach [dbu 60]
      set terms [$other getTermBBox]
      if {$vx < [$terms xMin] - $reach || $vx > [$terms xMax] + $reach || $ty < [$terms yMin] - $reach || $ty > [$terms yMax] + $reach} {
        continue
      }
      foreach other_shape [net_shapes $other] {
        lassign $other_shape other_layer a0 b0 a1 b1
        if {$other_layer eq "met3" && $a0 <= $vx + $met3_reach && $a1 >= $vx - $met3_reach && $b0 <= $ty && $b1 >= $ty} {
          set holder $other
          set holder_track $ty
          break
        }
      }
      if {$holder ne ""} {
        break
      }
    }
    if {$holder ne ""} {
      break
    }
  }
  set pin_name "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
  if {$holder eq ""} {
    set kind "none found"
    set holder_name "-"
  } else {
    set holder_name [plain [$holder getName]]
    set kind signal
    if {[dict exists $trunk_set $holder]} {
      set kind "other trunk"
    }
    foreach iterm [$holder getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] eq [$pin getInst]} {
        set kind "own output"
      }
    }
  }
  lappend access_rows [list [plain [$net getName]] $pin_name $layer [um $x0] [um $x1] [um $y0] [um $y1] [um $track] \
    [expr {$holder_track eq "" ? "-" : [um $holder_track]}] $holder_name $kind]
}
puts "clock ports: $clock_ports"

# (b) Clear sites beside scan flops and crowded cells
# A clear site holds no device. Plain fill cells (no diffusion and no poly, only the wells,
# implants and rails that keep a row whole) may stand in it: a site left empty would break
# the row's n-well into pieces 0.08 um apart, under the 1.27 um n-well spacing rule, and
# leave them untapped. Every other instance counts as a neighbour: logic, taps, decap and
# antenna diodes. Fill masters are told by their layout class (CORE SPACER) and name.
set padded_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    set scan 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signals
      if {[$mterm getName] eq "SCD"} {
        set scan 1
      }
    }
    if {$scan || $signals >= $crowded_signal_pins} {
      dict set padded_masters [$master getName] 1
    }
  }
}

set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set row_cells [dict create]
set row_span [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_span [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
  }
}

proc kind {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" && [regexp {__fill_[0-9]+$} $name]} {
    return fill
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {__(decap|fakediode|diode)} $name]} {
    return "decap or diode"
  }
  return standard
}

set padded_count 0
set crowded {}
set kinds [dict create standard 0 tap 0 "decap or diode" 0]
set fill_beside 0
set row_end 0
set clear [expr {$site_width * $clear_sites}]
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    if {![dict exists $padded_masters [[$inst getMaster] getName]]} {
      continue
    }
    incr padded_count
    set neighbours {}
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $cells $other] a0 a1 neighbour
      if {$a1 > $x0 - $clear} {
        lappend neighbours $neighbour
      }
      if {$a1 <= $x0 - $clear || $a0 < $x0 - 4 * $clear} {
        break
      }
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $cells $other] a0 a1 neighbour
      if {$a0 < $x1 + $clear} {
        lappend neighbours $neighbour
      }
      if {$a0 >= $x1 + $clear} {
        break
      }
    }
    if {[dict exists $row_span $y]} {
      foreach span [dict get $row_span $y] {
        lassign $span row_x0 row_x1
        if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $clear < $row_x0 || $x1 + $clear > $row_x1)} {
          incr row_end
        }
      }
    }
    set devices {}
    foreach neighbour $neighbours {
      set what [kind $neighbour]
      if {$what eq "fill"} {
        incr fill_beside
      } else {
        lappend devices $neighbour
        dict incr kinds $what
      }
    }
    if {$devices ne {}} {
      set names [lmap neighbour $devices {plain [$neighbour getName]}]
      lappend crowded "[plain [$inst getName]] ([join $names { }])"
    }
  }
}
add_row "(b) clear site each side of padded cells" "$padded_count cells" [llength $crowded] $crowded
dict for {what count} $kinds {
  lappend rows [list "    neighbours that are $what cells" "" $count ""]
}
add_note "    fill cells in clear sites (allowed)" "" $fill_beside {}
add_note "    at a row end, clear of cells (not counted)" "" $row_end {}

# (c) Empty met4 tracks
# Track index 0 is the first track of the DEF's grid at or right of the core origin.
set layer [$tech findLayer $empty_track_layer]
set grid [[block] findTrackGrid $layer]
if {$grid eq "NULL"} {
  error "the DEF has no TRACKS for $empty_track_layer"
}
set tracks [lsort -integer -unique [$grid getGridX]]
set core_x [tcl::mathfunc::min {*}[lmap row [[block] getRows] {[$row getBBox] xMin}]]
set origin [lsearch -exact -integer -sorted -bisect $tracks $core_x]
if {$origin < 0 || [lindex $tracks $origin] < $core_x} {
  incr origin
}
set half [expr {[$layer getWidth] / 2}]
set macro_boxes [lmap inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set reserved_count 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {($index - $origin) % $empty_track_period == $empty_track_index} {
    incr reserved_count
  }
}

# Pin escape windows: the stretch of a reserved track just outside a macro edge where a
# macro pin stands on the track or within met4 spacing of it (see the plan). A wire there
# is still a wire on a reserved track, so it counts, in a row of its own.
set escapes [dict create]
foreach window [escape_windows] {
  lassign $window x y0 y1
  dict lappend escapes $x [list $y0 $y1]
}

proc reach_over {y0 y1 spans} {
  set reach $y0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $reach} {
      break
    }
    set reach [expr {max($reach, $to)}]
  }
  return [expr {$reach >= $y1}]
}

# Returns "" for a shape off every reserved track, "macro" for one that lies on reserved
# tracks only inside macros, "escape" for one that lies on them only inside macros and pin
# escape windows, and "open" for one that meets a reserved track elsewhere.
proc on_empty_track {x0 y0 x1 y1} {
  set first [lsearch -exact -integer -sorted -bisect $::tracks [expr {$x0 - $::half}]]
  set result ""
  for {set index [expr {max($first, 0)}]} {$index < [llength $::tracks]} {incr index} {
    set track [lindex $::tracks $index]
    if {$track - $::half >= $x1} {
      break
    }
    if {$track + $::half <= $x0 || ($index - $::origin) % $::empty_track_period != $::empty_track_index} {
      continue
    }
    set covered {}
    foreach box $::macro_boxes {
      lassign $box a0 b0 a1 b1
      if {$a0 <= $track - $::half && $a1 >= $track + $::half && $b1 > $y0 && $b0 < $y1} {
        lappend covered [list [expr {max($b0, $y0)}] [expr {min($b1, $y1)}]]
      }
    }
    if {[reach_over $y0 $y1 $covered]} {
      if {$result eq ""} {
        set result macro
      }
      continue
    }
    if {[dict exists $::escapes $track]} {
      lappend covered {*}[dict get $::escapes $track]
    }
    if {![reach_over $y0 $y1 $covered]} {
      return open
    }
    set result escape
  }
  return $result
}

set signal_open {}
set signal_macro {}
set signal_escape {}
set power_open {}
set met4_shapes 0
foreach net [[block] getNets] {
  set name [plain [$net getName]]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set box_layer [$sbox getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getName] ne $empty_track_layer} {
          continue
        }
        if {[on_empty_track [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] eq "open"} {
          lappend power_open "$name at x [um [$sbox xMin]]"
        }
      }
    }
  }
  foreach shape [net_shapes $net] {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer ne $empty_track_layer} {
      continue
    }
    incr met4_shapes
    set where [on_empty_track $x0 $y0 $x1 $y1]
    if {$where eq "open"} {
      lappend signal_open "$name at x [um $x0] y [um $y0]"
    } elseif {$where eq "escape"} {
      lappend signal_escape "$name at x [um $x0] y [um $y0]"
    } elseif {$where eq "macro"} {
      lappend signal_macro "$name at x [um $x0] y [um $y0]"
    }
  }
}
add_row "(c) empty $empty_track_layer tracks: signal and clock wire" "$reserved_count tracks" [llength $signal_open] $signal_open
add_row "(c) empty $empty_track_layer tracks: macro pin escapes" "[dict size $escapes] tracks" [llength $signal_escape] $signal_escape
add_row "(c) empty $empty_track_layer tracks: power shapes" "$reserved_count tracks" [llength $power_open] $power_open
add_note "    wire on reserved tracks inside macros (not counted)" "" [llength $signal_macro] $signal_macro
puts "$met4_shapes signal and clock shapes on $empty_track_layer"

# Macro pins beside the tracks
# The wire that leaves a macro's met4 pin runs out across the tracks beside the pin's edge,
# so a pin closer to a reserved track than the met4 spacing puts its wire on the track.
proc beside_empty_track {x0 x1 spacing} {
  set reach [expr {$::half + $spacing}]
  set first [lsearch -exact -integer -sorted -bisect $::tracks [expr {$x0 - $reach}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $::tracks]} {incr index} {
    set track [lindex $::tracks $index]
    if {$track >= $x1 + $reach} {
      break
    }
    if {$track > $x0 - $reach && ($index - $::origin) % $::empty_track_period == $::empty_track_index} {
      return 1
    }
  }
  return 0
}

set spacing [[$tech findLayer $empty_track_layer] getSpacing]
set macro_pins 0
set pins_beside {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_layer 0
    set beside 0
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      if {[$shape_layer getName] ne $empty_track_layer} {
        continue
      }
      set on_layer 1
      if {[beside_empty_track [$rect xMin] [$rect xMax] $spacing]} {
        set beside 1
      }
    }
    incr macro_pins $on_layer
    if {$beside} {
      lappend pins_beside "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
add_row "(c) empty $empty_track_layer tracks: macro pins within spacing" "$macro_pins pins" [llength $pins_beside] $pins_beside

# Report
set line [string repeat - 112]
puts $line
puts [format "%-52s %-12s %10s  %s" rule checked violations "first offenders"]
puts $line
set violations 0
foreach row $rows {
  lassign $row rule checked count names
  puts [format "%-52s %-12s %10s  %s" $rule $checked $count $names]
  if {[string match (?)* $rule] && [string is integer -strict $count]} {
    incr violations $count
  }
}
puts $line
if {[info exists ::env(COMPLIANCE_OFFENDERS)]} {
  set handle [open $::env(COMPLIANCE_OFFENDERS) w]
  puts -nonewline $handle [join [lmap item $offenders {string cat $item "\n"}] ""]
  close $handle
}
if {$access_rows ne {}} {
  puts "trunk pin access over [format %g $trunk_access_allowance] um: pin, run (footprint), met3 track nearest the via, and the net"
  puts "with met3 on that track (or the one beside it) within the trunk spacing"
  set counts [dict create]
  foreach row $access_rows {
    lassign $row name pin layer x0 x1 y0 y1 track held holder kind
    puts [format "  %-22s %-34s %s x %.2f-%.2f y %.2f-%.2f  track %s  held at %s by %s (%s)" $name $pin $layer $x0 $x1 $y0 $y1 \
      $track $held $holder $kind]
    dict incr counts $kind
  }
  puts "  by holder: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
}
if {$spacing_rows ne {}} {
  puts "trunk wire closer than [um $spacing_reach] um to other metal on its layer: [dict size $spacing_violations] violation(s) at\
    [dict size $spacing_pieces] piece(s) of [llength $spacing_nets] net(s), [format %.2f [um $spacing_length]] um of trunk shapes"
  puts "  net, layer, piece, trunk shape (kind), distance, other net (kind), its shape and, for a trunk, its piece"
  set counts [dict create]
  foreach row [lsort -dictionary $spacing_rows] {
    lassign $row name layer piece kind x0 y0 x1 y1 distance other other_kind a0 b0 a1 b1 other_piece
    puts [format "  %-22s %s %3s %-16s x %.3f-%.3f y %.3f-%.3f  %.3f um  %s (%s) x %.3f-%.3f y %.3f-%.3f%s" $name $layer \
      $piece "\[$kind\]" $x0 $x1 $y0 $y1 $distance $other $other_kind $a0 $a1 $b0 $b1 \
      [expr {$other_piece eq "" ? "" : "  piece $other_piece"}]]
    dict incr counts "$kind beside $other_kind"
  }
  puts "  by kind: [join [lmap {what count} $counts {string cat "$count $what"}] {, }]"
}
puts "compliance: $violations violation(s)"
exit [expr {$violations > 0}]
