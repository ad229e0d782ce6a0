# Floorplan and scan targets, held against a placed DEF and the flow's settings
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_layout $::env(LAYOUT_DEF)

# Targets
set region_limit 60.0
# The outline is sized for 46% starting utilization; above 50% it needs resizing.
set utilization_limit 50.0
set keepout 15.0
set pin_edges {
  left {rst_n gnss_* ref_*}
  right {clean_*}
  top {hclk hresetn ahb_*}
  bottom {clk test_mode scan_en scan_in* scan_out*}
}
set routing_layers {met1 met2 met3 met4}
set chain_domains {clk clk clk clk clk clk clk hclk}
# Orientations that stand an SRAM's met4 pins on its west and east edges
set turned_orients {R90 R270 MYR90 MXR90}
# Banks that face each other with port 0, and the edge of each lane's read port
set facing_banks {{0 1} {2 3}}
set read_port_edge west

set failures 0
proc check {passed text} {
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc first_few {items} {
  if {[llength $items] > 6} {
    return "[lrange $items 0 5] ..."
  }
  return $items
}

set tech [ord::get_db_tech]
set die [[block] getDieArea]
set core [[block] getCoreArea]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

# Settings
check [expr {$macro_halo >= $keepout}] "macro halo $macro_halo um, at least $keepout"
check [expr {$padding_sites >= 1 && $padding_min_signal_pins <= 5}] \
  "padding of $padding_sites site on cells with $padding_min_signal_pins or more signal pins"
check [expr {$signal_layers eq "met1-met4"}] "signal layers $signal_layers"
check [expr {$clock_layers in {met3-met4 met3-met3 met4-met4}}] "clock layers $clock_layers"
check [expr {[llength $pin_layers] == 2 && [lindex $pin_layers 0] in $routing_layers
  && [lindex $pin_layers 1] in $routing_layers}] "port pin layers $pin_layers"
check [expr {$scan_chains == [llength $chain_domains]}] "$scan_chains scan chains planned"
check [expr {$reserved_track_period == 5 && $reserved_track_index == 4}] \
  "reserved $reserved_track_layer track index $reserved_track_index mod $reserved_track_period"
foreach kind {history coefficient} count {4 3} {
  set orients [set ${kind}_orient]
  set upright [lmap orient $orients {expr {$orient in $turned_orients ? [continue] : $orient}}]
  check [expr {[llength $orients] == $count && $upright eq {}}] "$kind macros turned: $orients"
}

set padded_set [dict create]
foreach master [concat [padded_masters] $npc_padded_masters] {
  dict set padded_set $master 1
}

# Utilization and region density
# Both are measured at the first global placement, before repair and the trees, from the
# density report of that stage. Regions count every cell with its padding. Utilization
# counts the netlist's cells alone, without taps, over the rows outside the macros and
# their halos. The clock channel holds only buffers and has no limit.
set density_report $::env(DENSITY_REPORT)
set handle [open $density_report]
set reported {}
set utilization ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^utilization ([0-9.]+)%} $line -> utilization]} {
    continue
  }
  if {[regexp {^(.+?)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+$} $line -> name density]} {
    set name [string trim $name]
    if {$name eq "all regions"} {
      continue
    }
    lappend reported $name
    if {![string match *channel $name]} {
      check [expr {$density <= $region_limit}] [format "%s at %.1f%% with padding" $name $density]
    }
  }
}
close $handle
set regions [plan_regions]
check [expr {[lsort $reported] eq [lsort [dict keys $regions]]}] \
  "[llength $reported] regions read from $density_report, the plan's [llength [dict keys $regions]]"
check [expr {$utilization ne "" && $utilization <= $utilization_limit}] "utilization $utilization% of the rows"

# Plan regions
# The regions tile the core without overlap, and the fences name regions of the plan.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set region_area 0.0
set outside {}
set overlapping {}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set region_area [expr {$region_area + double($x1 - $x0) * ($y1 - $y0)}]
  if {[overlap $core_box {*}$box] != double($x1 - $x0) * ($y1 - $y0) || $x1 <= $x0 || $y1 <= $y0} {
    lappend outside $name
  }
  dict for {other other_box} $regions {
    if {$other ne $name && [overlap $box {*}$other_box] > 0} {
      lappend overlapping $name
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
check [expr {$outside eq {} && $overlapping eq {} && $region_area == $core_area}] \
  "plan regions tile the core (outside: $outside, overlapping: [lsort -unique $overlapping])"
foreach {name edge patterns} $unit_fences {
  check [dict exists $regions $name] "fence of $patterns in the plan region $name"
}

# Macros
set history [find_macros $history_master $history_pattern $history_keys]
set coefficient [find_macros $coefficient_master $coefficient_pattern $coefficient_keys]
set macros [concat $history $coefficient]
check [expr {[llength $history] == 4 && [llength $coefficient] == 3}] \
  "[llength $history] history and [llength $coefficient] coefficient macros"
foreach inst $history orient $history_orient {
  check [expr {[$inst getOrient] eq $orient}] "[$inst getName] in $orient, found [$inst getOrient]"
}
foreach inst $coefficient orient $coefficient_orient {
  check [expr {[$inst getOrient] eq $orient}] "[$inst getName] in $orient, found [$inst getOrient]"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}] "$name inside the core"
  foreach other $macros {
    if {$other ne $inst && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {*}[lmap side {xMin yMin xMax yMax} {[$other getBBox] $side}]] > 0} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# Macro rows
# The floorplan stands the history row on the lowest met5 pair in the core, and each
# coefficient macro on the highest one less the pitches of the north channel over it, so each
# macro lies less than one more mesh pitch from its core edge, and a coefficient macro at
# least its channel's pitches.
proc row_order {insts} {
  set previous ""
  foreach inst $insts {
    if {$previous ne "" && [[$inst getBBox] xMin] <= [[$previous getBBox] xMax]} {
      return 0
    }
    set previous $inst
  }
  return 1
}
set pitch [dbu $mesh_pitch]
set gaps [lmap inst $history {expr {[[$inst getBBox] yMin] - [$core yMin]}}]
set history_top [tcl::mathfunc::max {*}[lmap inst $history {[$inst getBBox] yMax}]]
check [expr {[tcl::mathfunc::max {*}$gaps] < $pitch && [row_order $history]}] \
  "history banks 0 to 3 west to east along the south core edge, [lmap gap $gaps {um $gap}] um above it"
set gaps [lmap inst $coefficient {expr {[$core yMax] - [[$inst getBBox] yMax]}}]
set coefficient_bottom [tcl::mathfunc::min {*}[lmap inst $coefficient {[$inst getBBox] yMin}]]
set channels_ok [expr {[llength $north_channel_pitches] == [llength $coefficient]}]
foreach gap $gaps pitches $north_channel_pitches {
  if {$gap eq "" || $pitches eq "" || $gap < $pitches * $pitch || $gap >= ($pitches + 1) * $pitch} {
    set channels_ok 0
  }
}
check [expr {$channels_ok && [row_order $coefficient]}] \
  "coefficient macros of lanes 0 to 2 west to east along the north core edge, [lmap gap $gaps {um $gap}] um below it\
  (north channel of $north_channel_pitches mesh pitches)"
set strip [list $history_top $coefficient_bottom]
check [expr {[lindex $strip 1] - [lindex $strip 0] > 2 * [dbu $macro_halo]}] \
  "strip of [um [expr {[lindex $strip 1] - [lindex $strip 0]}]] um between the macro rows"
lassign [lmap inst $history {$inst getBBox}] bank0 bank1 bank2 bank3
set rows [expr {[$bank2 xMin] - [$bank1 xMax] - 2 * [dbu $macro_halo]}]
check [expr {$rows >= [dbu $tap_distance]}] \
  "clock channel between banks 1 and 2 keeps [um $rows] um of rows between the halos, at least $tap_distance for taps"
set homes {"south-west block" "south-west block" "south-east block" "south-east block" "lane tile 1" "lane tile 2"
  "lane tile 3"}
foreach inst $macros name $homes {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  check [expr {[overlap [dict get $regions $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == $area}] \
    "[$inst getName] in the $name"
}

# Macro ports
# The edge of a port is the side of the macro that holds the met4 pin of its first data bit.
proc port_edge {inst pin} {
  set box [$inst getBBox]
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq $::reserved_track_layer} {
      if {[$rect xMin] == [$box xMin]} {
        return west
      } elseif {[$rect xMax] == [$box xMax]} {
        return east
      }
      return other
    }
  }
  return none
}
foreach pair $facing_banks {
  lassign $pair west east
  set west_edge [port_edge [lindex $history $west] {din0[0]}]
  set east_edge [port_edge [lindex $history $east] {din0[0]}]
  check [expr {$west_edge eq "east" && $east_edge eq "west"}] \
    "banks $west and $east face each other with port 0 (port 0 on the $west_edge and $east_edge edges)"
}
foreach inst $coefficient {
  set edge [port_edge $inst {dout1[0]}]
  check [expr {$edge eq $read_port_edge}] "[$inst getName] read port on the $read_port_edge edge, found $edge"
}

# Power rings under the met5 straps
# A turned SRAM meets the mesh only where a met5 strap lies along a met4 ring piece, so the
# lowest and highest piece of each net must lie under a strap of that net across the macro.
set straps [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met5"} {
        dict lappend straps [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set missing {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pieces {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
        lappend pieces [list [$rect yMin] [$rect yMax]]
      }
    }
    set pieces [lsort -integer -index 0 $pieces]
    if {$net eq "NULL"} {
      lappend missing "[[$iterm getMTerm] getName] unconnected"
      continue
    }
    if {$pieces eq {}} {
      lappend missing "[[$iterm getMTerm] getName] without a horizontal piece"
      continue
    }
    foreach end {bottom top} piece [list [lindex $pieces 0] [lindex $pieces end]] {
      lassign $piece y0 y1
      set under 0
      foreach strap [expr {[dict exists $straps [$net getName]] ? [dict get $straps [$net getName]] : {}}] {
        lassign $strap a0 b0 a1 b1
        if {$a0 <= [$box xMin] && $a1 >= [$box xMax] && $b0 < $y1 && $b1 > $y0} {
          set under 1
        }
      }
      if {!$under} {
        lappend missing "[$net getName] $end"
      }
    }
  }
  check [expr {$missing eq {}}] "[$inst getName] ring pieces under met5 straps [first_few $missing]"
}

# Keep-outs
# The rows are cut back to the halo, and no cell stands in it.
set halo [dbu $keepout]
foreach inst $macros {
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
  set inside 0
  foreach cell [[block] getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[overlap $keep [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] > 0} {
      incr inside
    }
  }
  set rows_inside 0
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {[overlap $keep [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] > 0} {
      incr rows_inside
    }
  }
  check [expr {$inside == 0 && $rows_inside == 0}] \
    "no cell or row within $keepout um of [$inst getName] ($inside cells, $rows_inside rows found)"
}

# Port pins
# Each port sits on its plan edge, on the layer that the settings give that edge, next to
# the logic that serves it: the sample ports beside the strip between the macro rows, the
# AHB ports over the east column, the scan ports of each half of the chains in the column
# between the banks that face each other, and clk at the mouth of the clock channel.
proc pin_edge {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} {
    return left
  } elseif {[$box xMax] == [$die xMax]} {
    return right
  } elseif {[$box yMin] == [$die yMin]} {
    return bottom
  } elseif {[$box yMax] == [$die yMax]} {
    return top
  }
  return inside
}

proc between {insts} {
  lassign $insts west east
  return [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
}

proc pin_span {name} {
  set column ""
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    set column [expr {$chain < $::scan_chains / 2 ? 0 : 1}]
  } elseif {$name eq "scan_en"} {
    set column 0
  } elseif {$name eq "test_mode"} {
    set column 1
  }
  if {$column ne ""} {
    set pair [lindex $::facing_banks $column]
    return [list x [between [lmap index $pair {lindex $::history $index}]] "column between banks [join $pair { and }]"]
  }
  switch -glob -- $name {
    clk {
      lassign [dict get $::regions "clock channel"] x0 y0 x1 y1
      return [list x [list $x0 $x1] "clock channel"]
    }
    hclk - hresetn - ahb_* {
      lassign [dict get $::regions "east column"] x0 y0 x1 y1
      return [list x [list $x0 [$::die xMax]] "east column"]
    }
  }
  return [list y $::strip "strip between the macro rows"]
}

set misplaced {}
set wrong_layer {}
set astray {}
set along [dict create]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set layer [lindex $pin_layers [expr {$expected in {top bottom} ? 0 : 1}]]
  lassign [pin_span $name] axis span where
  lassign $span low high
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edge [pin_edge $box]
      if {$edge ne $expected} {
        lappend misplaced "$name ($edge)"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        lappend wrong_layer "$name ([[$box getTechLayer] getName])"
      }
      if {$axis eq "x"} {
        set a [$box xMin]
        set b [$box xMax]
      } else {
        set a [$box yMin]
        set b [$box yMax]
      }
      if {$a < $low || $b > $high} {
        lappend astray "$name (not in the $where)"
      }
      dict lappend along $edge [list [expr {($a + $b) / 2}] $name [[$box getTechLayer] getName]]
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
  }
}
check [expr {$misplaced eq {}}] "ports on their plan edges [first_few $misplaced]"
check [expr {$wrong_layer eq {}}] "port pins on [lindex $pin_layers 0] at the top and bottom, [lindex $pin_layers 1] at the sides\
  [first_few $wrong_layer]"
check [expr {$astray eq {}}] "port pins beside the logic that they serve [first_few $astray]"
set crowded {}
dict for {edge pins} $along {
  set pins [lsort -integer -index 0 $pins]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins [expr {$index - 1}]] a first
    lassign [lindex $pins $index] b second layer
    if {$b - $a < $pin_pitch_tracks * [[$tech findLayer $layer] getPitch]} {
      lappend crowded "$first $second"
    }
  }
}
check [expr {$crowded eq {}}] "port pins at least $pin_pitch_tracks tracks apart [first_few $crowded]"

# Routing layers
# Supply nets alone may use met5. Signal wire segments, special or not, and the top layer
# of each via stay on the signal layers, since cell pins are reached from met1 down to li1.
set stray {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $routing_layers} {
        lappend stray "[$net getName] ([[$box getTechLayer] getName])"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set used {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $point ne $previous} {
        lappend used $layer
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend used [[[$decoder getVia] getTopLayer] getName]
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend used [[[$decoder getTechVia] getTopLayer] getName]
      set layer [[$decoder getLayer] getName]
    }
  }
  foreach layer [lsort -unique $used] {
    if {$layer ni $routing_layers} {
      lappend stray "[$net getName] ($layer)"
    }
  }
}
check [expr {$stray eq {}}] "signal wires on [join $routing_layers /] only ([llength $stray] off) [first_few $stray]"

# Macro pins and reserved tracks
# Every met4 signal pin of a turned macro stands on its west or east edge, and every one
# keeps at least the met4 spacing to the nearest reserved track.
set met4 [$tech findLayer $reserved_track_layer]
set spacing [$met4 getSpacing]
set reserved [reserved_tracks]
lassign $reserved reserved_start reserved_period track_half

proc track_at_or_below {x} {
  return [expr {$::reserved_start + int(floor(double($x - $::reserved_start) / $::reserved_period)) * $::reserved_period}]
}

set pin_count 0
set near {}
set off_edge {}
set edge_pins [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [lmap shape [$iterm getGeometries] {
      expr {[[lindex $shape 0] getName] eq $reserved_track_layer ? [lindex $shape 1] : [continue]}
    }]
    if {$shapes eq {}} {
      continue
    }
    incr pin_count
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set hit 0
    set sides {}
    foreach rect $shapes {
      if {[on_reserved_track [expr {[$rect xMin] - $spacing}] [expr {[$rect xMax] + $spacing}] $reserved]} {
        set hit 1
      }
      if {[$rect xMin] == [$box xMin]} {
        lappend sides west
      } elseif {[$rect xMax] == [$box xMax]} {
        lappend sides east
      } else {
        lappend sides other
      }
    }
    if {$hit} {
      lappend near $pin
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1 || $sides eq "other"} {
      lappend off_edge $pin
      continue
    }
    set net [$iterm getNet]
    set live [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    dict lappend edge_pins [list $inst $sides] $live
  }
}
check [expr {$off_edge eq {}}] "$reserved_track_layer macro pins on the west and east macro edges\
  ([llength $off_edge] elsewhere) [first_few $off_edge]"
check [expr {$pin_count > 0 && $near eq {}}] \
  "[llength $near] of $pin_count $reserved_track_layer macro pins within [um $spacing] um of a reserved track [first_few $near]"

# Live pin edges
# An edge is live when most of its met4 pins connect to other cells. The global router's
# cell that holds a live edge's pins, on its grid from the die origin, keeps at least half
# of itself outside the macro, and the nearest reserved track outside the edge leaves room
# for the pins' vias.
set cell [dbu $route_cell]
set room [dbu $reserved_escape_room]
dict for {key flags} $edge_pins {
  lassign $key inst side
  set connected [llength [lsearch -all $flags 1]]
  if {2 * $connected <= [llength $flags]} {
    continue
  }
  set box [$inst getBBox]
  if {$side eq "west"} {
    set edge [$box xMin]
    set phase [expr {($edge - [$die xMin]) % $cell}]
    set cell_out $phase
    set track_out [expr {$edge - [track_at_or_below $edge]}]
  } else {
    set edge [$box xMax]
    set phase [expr {($edge - [$die xMin]) % $cell}]
    set cell_out [expr {($cell - $phase) % $cell}]
    set track_out [expr {[track_at_or_below [expr {$edge - 1}]] + $reserved_period - $edge}]
  }
  check [expr {$cell_out >= [dbu $pin_edge_cell_outside] && $track_out >= $room}] \
    [format "%s %s edge at %.3f um, live (%d of %d pins): router cell %.2f um outside, reserved track %.3f um out" \
      [$inst getName] $side [um $edge] $connected [llength $flags] [um $cell_out] [um $track_out]]
}

# Reserved tracks
# Each reserved track is an obstruction over the die, open only across the macros that
# it crosses and in the escape windows of macro pins on or beside it. With every pin
# clear of the tracks, no window is expected.
set windows [dict create]
set window_count 0
foreach window [escape_windows] {
  lassign $window x y0 y1
  dict lappend windows $x [list $y0 $y1]
  incr window_count
}
check [expr {$window_count == 0}] "no pin escape window on a reserved track ($window_count found)"

proc merged {spans} {
  set result {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y1 <= $y0} {
      continue
    }
    if {$result ne {} && $y0 <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $y1)}]
    } else {
      lappend result [list $y0 $y1]
    }
  }
  return $result
}

proc closed_spans {open top} {
  set closed {}
  set y 0
  foreach span [merged $open] {
    lassign $span y0 y1
    if {$y0 > $y} {
      lappend closed [list $y $y0]
    }
    set y [expr {max($y, $y1)}]
  }
  if {$y < $top} {
    lappend closed [list $y $top]
  }
  return $closed
}

set obstructed [dict create]
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4 && [$box getDX] == 2 * $track_half} {
    dict lappend obstructed [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
  }
}
set track_count 0
set wrong {}
for {set x $reserved_start} {$x + $track_half <= [$die xMax]} {incr x $reserved_period} {
  incr track_count
  set open {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $x + $track_half && [$box xMax] > $x - $track_half} {
      lappend open [list [$box yMin] [$box yMax]]
    }
  }
  if {[dict exists $windows $x]} {
    lappend open {*}[dict get $windows $x]
  }
  set expected [closed_spans $open [$die yMax]]
  set found [expr {[dict exists $obstructed $x] ? [merged [dict get $obstructed $x]] : {}}]
  if {$found ne $expected} {
    lappend wrong [format "x %.2f" [um $x]]
  }
  dict unset obstructed $x
}
set elsewhere [lmap x [dict keys $obstructed] {format "x %.2f" [um $x]}]
check [expr {$wrong eq {} && $elsewhere eq {}}] "$track_count reserved $reserved_track_layer tracks closed outside\
  the macros ([llength $wrong] differ, [llength $elsewhere] track obstructions off them) [first_few [concat $wrong $elsewhere]]"

set blocked 0
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met4 && [on_reserved_track [$box xMin] [$box xMax] $reserved]} {
        incr blocked
      }
    }
  }
}
check [expr {$blocked == 0}] "no special wire on a reserved $reserved_track_layer track ($blocked found)"

# Padding
# Fill cells hold no device, so a routed layout's fill may stand in the clear sites.
set rows [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [[$inst getMaster] getName] ni $fill_masters} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded_set [[$inst getMaster] getName]]]
  }
}
set crowded 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded
    lassign [lindex $cells $index] right_x0 right_x1 right_padded
    if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site_width * $padding_sites} {
      incr crowded
    }
  }
}
check [expr {$crowded == 0}] "padded cells keep $padding_sites clear site each side ($crowded pairs too close)"

# Scan chains
# Each chain is traced from its scan input port through buffers to the gate at its scan output port.
proc chain_sink {net} {
  set pending [list $net]
  set seen [dict create]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      # A scan output's gate passes the chain on its A pin, with scan_en on B
      set scan_gate [expr {[regexp {__and2_} [[$inst getMaster] getName]] && $pin eq "A"}]
      if {([llength $inputs] == 1 || $scan_gate) && [llength $outputs] == 1 && [$iterm isInputSignal]} {
        set next [[lindex $outputs 0] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return {}
}

set stitched [dict create]
set lengths [dict create]
for {set index 0} {$index < [llength $chain_domains]} {incr index} {
  set domain [lindex $chain_domains $index]
  set port [[block] findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "chain $index has no scan input"
    continue
  }
  set sink [chain_sink [$port getNet]]
  set length 0
  set foreign 0
  set last ""
  while {[lindex $sink 0] eq "flop"} {
    set flop [lindex $sink 1]
    if {[dict exists $stitched $flop]} {
      break
    }
    dict set stitched $flop $index
    incr length
    if {[clock_source [[clock_pin $flop] getNet]] ne $domain} {
      incr foreign
    }
    set last $flop
    set sink [chain_sink [[$flop findITerm Q] getNet]]
  }
  check [expr {$sink eq [list port "scan_out\[$index\]"]}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\]"
  check [expr {$length > 0 && $foreign == 0}] "chain $index: $length flops, all on $domain"
  if {$last ne ""} {
    set name [string map {\\ ""} [$last getName]]
    set first_stage 0
    foreach pattern $sync_first_patterns {
      if {[string match [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern] $name]} {
        set first_stage 1
      }
    }
    check [expr {!$first_stage}] "chain $index ends on $name, not a synchronizer's first stage"
  }
  dict lappend lengths $domain $length
}
set flops [scan_flops]
check [expr {[dict size $stitched] == [llength $flops]}] "[dict size $stitched] of [llength $flops] scan flops on a chain"
dict for {domain counts} $lengths {
  set counts [lsort -integer $counts]
  check [expr {[lindex $counts end] - [lindex $counts 0] <= 1}] "$domain chains balanced: $counts"
}

puts "$failures target(s) missed"
if {$failures > 0} {
  exit 1
}
