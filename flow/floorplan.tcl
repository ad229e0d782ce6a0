# Outline, macros, keep-outs, pins and taps
source [file join [file dirname [info script]] setup.tcl]
read_stage 1_synth

# Outline
# Margins are whole sites and rows, so that rows, tracks and the die share one grid.
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x0 [expr {$margin_sites * $site_width}]
set core_y0 [expr {$margin_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
make_tracks
puts [format "die %.2f x %.2f um, aspect %.4f; core %.2f x %.2f um" \
  [um $die_x1] [um $die_y1] [expr {double($die_x1) / $die_y1}] \
  [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]]]

# Placed shapes of a macro
# Boxes {pin x0 y0 x1 y1} of the instance's pins on one layer, through its own transform,
# so that every orientation is covered. Signal pins unless a net type is given.
proc pin_boxes {inst layer {types {SIGNAL CLOCK}}} {
  set transform [$inst getTransform]
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni $types} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $layer} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend boxes [list [$mterm getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# Bottom edge under a met5 pair
# The lowest ground and power met4 pieces of a turned SRAM's ring run along its bottom edge.
# The macro goes where the middle of those two pieces meets the middle of pair k of the
# mesh, so that the VGND strap lies on the one and the VPWR strap on the other.
proc pair_bottom {inst k} {
  $inst setLocation 0 0
  set pieces {}
  foreach type {GROUND POWER} {
    set lowest ""
    foreach box [pin_boxes $inst met4 $type] {
      lassign $box name x0 y0 x1 y1
      if {$x1 - $x0 > $y1 - $y0 && ($lowest eq "" || $y0 < [lindex $lowest 0])} {
        set lowest [list $y0 $y1]
      }
    }
    if {$lowest eq ""} {
      error "[$inst getName] in [$inst getOrient] has no horizontal $type piece on met4"
    }
    lappend pieces {*}$lowest
  }
  set ring_middle [expr {([tcl::mathop::+ {*}$pieces]) / 4}]
  set pair_middle [expr {[dbu $::mesh_offset] + ([dbu $::mesh_width] + [dbu $::mesh_spacing]) / 2}]
  return [expr {$::core_y0 + $pair_middle + $k * [dbu $::mesh_pitch] - $ring_middle}]
}

# Macro x with every met4 pin clear of the reserved tracks
# With the macros turned, all met4 pins of a pin edge share one x span, so one x decides
# the whole edge. Every manufacturing-grid step within a few microns of the planned x is
# tried. Beyond a clear pin, port 0 gets room outside its edge for today's via position,
# and then the x that keeps both edges farthest from a reserved track wins.
set reserved [reserved_tracks]
lassign $reserved reserved_start reserved_period track_half
set grid [[ord::get_db_tech] getManufacturingGrid]
set met4_spacing [[[ord::get_db_tech] findLayer $reserved_track_layer] getSpacing]

proc track_below {x} {
  return [expr {$::reserved_start + (($x - $::reserved_start) / $::reserved_period) * $::reserved_period}]
}

# Met4 pin spans of the west and east edges, relative to the macro's west edge, and the
# edge that holds port 0
proc pin_spans {inst} {
  set box [$inst getBBox]
  set spans [dict create west {} east {}]
  foreach pin [pin_boxes $inst $::reserved_track_layer] {
    lassign $pin name x0 y0 x1 y1
    set span [list [expr {$x0 - [$box xMin]}] [expr {$x1 - [$box xMin]}]]
    if {$x0 == [$box xMin]} {
      set side west
    } elseif {$x1 == [$box xMax]} {
      set side east
    } else {
      error "[$inst getName]: met4 pin $name is off the west and east edges in [$inst getOrient]"
    }
    dict lappend spans $side $span
    if {$name eq {din0[0]}} {
      dict set spans port0 $side
    }
  }
  return $spans
}

# Edge x, the distance out from the edge to the nearest reserved track and in from the
# pins' inner end to the nearest one, the pins within met4 spacing of a track, and the
# pin count, for a macro whose west edge is at x
proc edge_rooms {spans side x width} {
  set hits 0
  set ends {}
  foreach span [dict get $spans $side] {
    lassign $span x0 x1
    lappend ends [expr {$x + $x0}] [expr {$x + $x1}]
    incr hits [on_reserved_track [expr {$x + $x0 - $::met4_spacing}] [expr {$x + $x1 + $::met4_spacing}] $::reserved]
  }
  if {$side eq "west"} {
    set edge $x
    set inner [tcl::mathfunc::max {*}$ends]
    set outside [expr {$edge - [track_below $edge]}]
    set inside [expr {[track_below $inner] + $::reserved_period - $inner}]
  } else {
    set edge [expr {$x + $width}]
    set inner [tcl::mathfunc::min {*}$ends]
    set outside [expr {[track_below $edge] + $::reserved_period - $edge}]
    set inside [expr {$inner - [track_below $inner]}]
  }
  return [list $edge $outside $inside $hits [llength [dict get $spans $side]]]
}

# Live pin edges
# An edge is live when most of its met4 pins connect to other cells; port 1 of a history
# bank holds only three tie pins and is not.
proc live_sides {inst} {
  set box [$inst getBBox]
  set counts [dict create west {0 0} east {0 0}]
  foreach pin [pin_boxes $inst $::reserved_track_layer] {
    lassign $pin name x0 y0 x1 y1
    set side [expr {$x0 == [$box xMin] ? "west" : "east"}]
    lassign [dict get $counts $side] pins connected
    incr pins
    set net [[$inst findITerm $name] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr connected
    }
    dict set counts $side [list $pins $connected]
  }
  set live {}
  dict for {side count} $counts {
    lassign $count pins connected
    if {2 * $connected > $pins} {
      lappend live $side
    }
  }
  return $live
}

# Part of the global router's cell at a pin edge that lies outside the macro
proc cell_outside {side edge} {
  set cell [dbu $::route_cell]
  set phase [expr {$edge % $cell}]
  if {$side eq "west"} {
    return $phase
  }
  return [expr {$phase == 0 ? $cell : $cell - $phase}]
}

proc key_less {a b} {
  foreach p $a q $b {
    if {$p != $q} {
      return [expr {$p < $q}]
    }
  }
  return 0
}

# Pin rows onto met3 tracks
# A turned macro's met4 pins leave it by a via to met3 at the pin, and the router puts that
# via on a met3 track. Pins 0.19 um off the tracks had their vias beside the pin, where the
# via's met4 pad came within spacing of the macro's obstruction. The mesh offset puts the
# pins on the tracks, and each macro moves by what is left. Returns the shift in DBU.
proc track_shift {inst} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $::pin_track_layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set phases {}
  foreach box [pin_boxes $inst $::reserved_track_layer] {
    lassign $box name x0 y0 x1 y1
    dict incr phases [expr {(($y0 + $y1) / 2 - $origin) % $step}]
  }
  if {[dict size $phases] != 1} {
    error "[$inst getName]: met4 pins on [dict size $phases] different phases to the $::pin_track_layer tracks"
  }
  set phase [lindex [dict keys $phases] 0]
  set shift [expr {$phase > $step / 2 ? $step - $phase : -$phase}]
  if {abs($shift) > [dbu $::pin_track_max_shift]} {
    error "[$inst getName]: its pins lie [um $shift] um off the $::pin_track_layer tracks, over $::pin_track_max_shift"
  }
  return $shift
}

set macro_report [open $results/reports/2_floorplan.macros.rpt w]
proc place_at {inst planned_x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 $y
  set track_offset [track_shift $inst]
  set y [expr {$y + $track_offset}]
  $inst setLocation 0 $y
  set spans [pin_spans $inst]
  set port0_side [dict get $spans port0]
  set width [[$inst getBBox] getDX]
  set planned_x [expr {$planned_x / $::grid * $::grid}]
  set window [expr {[dbu $::macro_x_search] / $::grid}]
  set needed [dbu $::reserved_escape_room]
  set best ""
  for {set step [expr {-$window}]} {$step <= $window} {incr step} {
    set x [expr {$planned_x + $step * $::grid}]
    set hits 0
    set worst ""
    set short 0
    foreach side {west east} {
      lassign [edge_rooms $spans $side $x $width] edge outside inside count
      incr hits $count
      set low [expr {min($outside, $inside)}]
      set worst [expr {$worst eq "" ? $low : min($worst, $low)}]
      if {$side eq $port0_side && $outside < $needed} {
        set short 1
      }
    }
    set key [list $hits $short [expr {-$worst}] [expr {abs($step)}]]
    if {$best eq "" || [key_less $key [lindex $best 0]]} {
      set best [list $key $x]
    }
  }
  set x [lindex $best 1]

  # Shift onto the router's grid
  # Shifts by whole reserved-track periods keep every pin's track clearance and move the
  # edges against the 6.9 um cells in steps of 2.3 um; the first that gives every live edge
  # half a cell outside the macro, with the macro inside the core, is taken.
  set live [live_sides $inst]
  set core [[block] getCoreArea]
  set shifted ""
  foreach shift $::pin_edge_shifts {
    set candidate [expr {$x + [dbu $shift]}]
    if {$candidate < [$core xMin] || $candidate + $width > [$core xMax]} {
      continue
    }
    set clear 1
    foreach side $live {
      set edge [expr {$side eq "west" ? $candidate : $candidate + $width}]
      if {[cell_outside $side $edge] < [dbu $::pin_edge_cell_outside]} {
        set clear 0
      }
    }
    if {$clear} {
      set shifted $candidate
      break
    }
  }
  if {$shifted eq ""} {
    error "[$inst getName]: no shift in $::pin_edge_shifts um gives its live edges ($live) half a router cell outside"
  }
  set x $shifted
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  set line [format "%-45s %-5s x %8.3f (planned %8.3f) y %8.3f (%+.3f onto tracks), port 0 %s" [$inst getName] \
    $orient [um $x] [um $planned_x] [um $y] [um $track_offset] $port0_side]
  foreach side {west east} {
    lassign [edge_rooms $spans $side $x $width] edge outside inside count pins
    append line [format ", %s edge %8.3f%s: %d met4 pins, track %.3f out, %.3f in, %d on tracks, router cell %.2f out" \
      $side [um $edge] [expr {$side in $live ? " (live)" : ""}] $pins [um $outside] [um $inside] $count \
      [um [cell_outside $side $edge]]]
    if {$count > 0} {
      error "[$inst getName]: $count met4 pins on or beside a reserved track at the $side edge"
    }
  }
  puts $line
  puts $::macro_report $line
}

# History row
# The banks stand on the south edge, turned so that banks 0 and 1 face each other with
# port 0 across a column of their own, as do banks 2 and 3. Banks 1 and 2 turn their port-1
# ties towards the clock channel in the middle, banks 0 and 3 towards the core edge.
set history [find_macros $history_master $history_pattern $history_keys]
if {[llength $history] != 4} {
  error "expected 4 history banks, found [llength $history]"
}
foreach inst $history orient $history_orient {
  $inst setOrient $orient
}
set history_box [[lindex $history 0] getBBox]
set history_width [$history_box getDX]
set history_height [$history_box getDY]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set channel [dbu $history_channel]
set inset [dbu $history_edge_inset]
set history_y [pair_bottom [lindex $history 0] 0]
if {$history_y < $core_y0} {
  set history_y [pair_bottom [lindex $history 0] 1]
}
foreach inst [lrange $history 1 end] {
  if {[pair_bottom $inst 0] != [pair_bottom [lindex $history 0] 0]} {
    error "[$inst getName]: its ring sits differently from bank 0's in [$inst getOrient]"
  }
}
set history_x [list [expr {$core_x0 + $inset}] [expr {$centre_x - $channel / 2 - $history_width}] \
  [expr {$centre_x + $channel / 2}] [expr {$core_x1 - $inset - $history_width}]]
set history_x [lmap x $history_x shift $history_shifts {expr {$x + [dbu $shift]}}]
foreach inst $history x $history_x orient $history_orient {
  place_at $inst $x $history_y $orient
}

# Coefficient row
# Lanes 0 to 2 from west to east along the north edge, read port (port 1) on the west edge.
# Lane 1 is centred between the others. Each macro stands on the highest mesh pair that keeps
# it inside the core, less the pitches of the north channel over it.
set coefficient [find_macros $coefficient_master $coefficient_pattern $coefficient_keys]
if {[llength $coefficient] != 3} {
  error "the floorplan has three lane tiles, found [llength $coefficient] coefficient macros"
}
foreach inst $coefficient orient $coefficient_orient {
  $inst setOrient $orient
}
set coefficient_box [[lindex $coefficient 0] getBBox]
set coefficient_width [$coefficient_box getDX]
set coefficient_height [$coefficient_box getDY]
set k [expr {($core_y1 - $core_y0) / [dbu $mesh_pitch]}]
while {[pair_bottom [lindex $coefficient 0] $k] + $coefficient_height > $core_y1} {
  incr k -1
}
if {[llength $north_channel_pitches] != [llength $coefficient]} {
  error "north_channel_pitches gives [llength $north_channel_pitches] lanes, the netlist has [llength $coefficient]"
}
foreach inst [lrange $coefficient 1 end] {
  if {[pair_bottom $inst $k] != [pair_bottom [lindex $coefficient 0] $k]} {
    error "[$inst getName]: its ring sits differently from lane 0's in [$inst getOrient]"
  }
}
set lane_y [lmap inst $coefficient pitches $north_channel_pitches {pair_bottom $inst [expr {$k - $pitches}]}]
# The strip's centre, on which the west and east pins stand, is taken under lane 0.
set coefficient_y [lindex $lane_y 0]
set west_x [expr {$core_x0 + [dbu $coefficient_inset_west]}]
set east_x [expr {$core_x1 - [dbu $coefficient_inset_east] - $coefficient_width}]
set lane_x [list $west_x [expr {($west_x + $east_x) / 2}] $east_x]
foreach inst $coefficient x $lane_x y $lane_y orient $coefficient_orient {
  place_at $inst $x $y $orient
}
puts "north channel [lmap inst $coefficient {um [expr {$core_y1 - [[$inst getBBox] yMax]}]}] um over lanes 0 to 2"
close $macro_report

# Gaps to the core edge
foreach inst [concat $history $coefficient] {
  set box [$inst getBBox]
  set gap [expr {min([$box yMin] - $core_y0, $core_y1 - [$box yMax])}]
  if {$gap >= $row_height} {
    puts "warning: [$inst getName] leaves [um $gap] um of rows to the core edge"
  }
}

# Hard halos and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# North channel
# The channel over each coefficient macro holds wires only: rows above a macro and its side
# halos, up to the core edge, are cut, so no cell draws wires into the channel or up the
# macro's corners. With one pitch the halo leaves no rows to cut.
proc cut_rows_in {x0 y0 x1 y1} {
  set cut 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] ox oy
    set name [$row getName]
    set orient [$row getOrient]
    set pieces {}
    if {$x0 - [$box xMin] >= $width} {
      lappend pieces [list [$box xMin] [expr {($x0 - [$box xMin]) / $width}]]
    }
    if {[$box xMax] - $x1 >= $width} {
      set start [expr {[$box xMin] + (($x1 - [$box xMin] + $width - 1) / $width) * $width}]
      lappend pieces [list $start [expr {([$box xMax] - $start) / $width}]]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x count
      if {$count > 0} {
        odb::dbRow_create [block] ${name}_[incr index] $site $x $oy $orient HORIZONTAL $count $width
      }
    }
    incr cut
  }
  return $cut
}
foreach inst $coefficient {
  set box [$inst getBBox]
  set top [expr {$north_channel_clear eq "" ? $core_y1 : min($core_y1, [$box yMax] + [dbu $north_channel_clear])}]
  set cut [cut_rows_in [expr {[$box xMin] - [dbu $macro_halo]}] [$box yMax] [expr {[$box xMax] + [dbu $macro_halo]}] $top]
  puts "[$inst getName]: $cut rows cut over it"
}
tapcell -distance $tap_distance -tapcell_master $tap_master

# Clock channel
# Only buffers should use the channel between banks 1 and 2, so global placement keeps out
# of it.
set macros [concat $history $coefficient]
set west_bank [[lindex $history 1] getBBox]
set east_bank [[lindex $history 2] getBBox]
set blockage [odb::dbBlockage_create [block] [$west_bank xMax] [$west_bank yMin] [$east_bank xMin] [$west_bank yMax]]
$blockage setSoft
puts "clock channel [um [$west_bank xMax]] to [um [$east_bank xMin]] um, soft blockage"

# Bank columns
# Lane logic that settled deep in the columns between banks 0 and 1 and between banks 2 and
# 3 wired back up through the full strip, up to 19 times its straight length, and logic at
# the top of the narrow column between banks 0 and 1 overflowed its mouth. Placement keeps
# out of each column below its open depth; the open part gets a density ceiling during
# global placement.
foreach {west east} [list [lindex $history 0] [lindex $history 1] [lindex $history 2] [lindex $history 3]] \
    depth $column_open_depths {
  set a [$west getBBox]
  set b [$east getBBox]
  set top [expr {min([$a yMax], [$b yMax]) - [dbu $depth]}]
  if {$top <= [$a yMin]} {
    continue
  }
  set blockage [odb::dbBlockage_create [block] [$a xMax] [$a yMin] [$b xMin] $top]
  $blockage setSoft
  puts "column [um [$a xMax]] to [um [$b xMin]] um, soft blockage up to [um $top] um"
}

# Reserved met4 tracks
# Each reserved track is an obstruction over the whole die except inside the macros and in
# the escape windows of macro pins that stand on or beside it. The floorplan keeps every
# pin clear of the tracks, so no window is expected.
set layer [[ord::get_db_tech] findLayer $reserved_track_layer]
set obstructions 0
set windows [dict create]
foreach window [escape_windows] {
  lassign $window x y0 y1
  dict lappend windows $x [list $y0 $y1]
}
for {set x $reserved_start} {$x + $track_half <= $die_x1} {incr x $reserved_period} {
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
  set y 0
  foreach span [lsort -integer -index 0 $open] {
    lassign $span bottom top
    if {$bottom > $y} {
      odb::dbObstruction_create [block] $layer [expr {$x - $track_half}] $y [expr {$x + $track_half}] $bottom
      incr obstructions
    }
    set y [expr {max($y, $top)}]
  }
  if {$y < $die_y1} {
    odb::dbObstruction_create [block] $layer [expr {$x - $track_half}] $y [expr {$x + $track_half}] $die_y1
    incr obstructions
  }
}
puts "reserved $reserved_track_layer tracks from [um $reserved_start] um every [um $reserved_period] um:\
  $obstructions obstructions, [dict size $windows] tracks with pin escape windows"

# Pins
# Each interface sits on its plan edge, next to the logic that serves it, in bus order.
proc ports {args} {
  set names {}
  foreach base $args {
    set bits {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      set index 0
      if {$name eq $base || ([regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base)} {
        lappend bits [list $index $name]
      }
    }
    if {$bits eq {}} {
      error "no port $base"
    }
    lappend names {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
  return $names
}

proc place_edge_pins {names edge centre} {
  set vertical [expr {$edge in {top bottom}}]
  set layer [lindex $::pin_layers [expr {$vertical ? 0 : 1}]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [$tech_layer getPitch]
  set offset [$tech_layer getOffset]
  set pitch [expr {$track * $::pin_pitch_tracks}]
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  set first [expr {($first - $offset) / $track * $track + $offset}]
  set width [expr {2 * [$tech_layer getWidth]}]
  set length [dbu 1.0]
  set size [lmap value [expr {$vertical ? [list $width $length] : [list $length $width]}] {um $value}]
  foreach name $names {
    switch $edge {
      left {set location [list [expr {$length / 2}] $first]}
      right {set location [list [expr {$::die_x1 - $length / 2}] $first]}
      bottom {set location [list $first [expr {$length / 2}]]}
      top {set location [list $first [expr {$::die_y1 - $length / 2}]]}
    }
    place_pin -pin_name $name -layer $layer -location [lmap value $location {um $value}] -pin_size $size
    set first [expr {$first + $pitch}]
  }
}

lassign [lmap inst $history {$inst getBBox}] bank0 bank1 bank2 bank3
set east_lane [[lindex $coefficient end] getBBox]
set strip_centre [expr {([$bank0 yMax] + $coefficient_y) / 2}]

place_edge_pins [ports rst_n gnss_valid gnss_i gnss_q ref_valid ref_txon ref_channel ref_i ref_q] left $strip_centre
place_edge_pins [ports clean_valid clean_i clean_q] right $strip_centre
# The AHB pins stand over the rows of the east column, clear of lane 2's halo, where their
# wires crowded the corner of the macro.
place_edge_pins [ports hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr \
  ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp ahb_irq] top \
  [expr {([$east_lane xMax] + [dbu $macro_halo] + $core_x1) / 2}]
place_edge_pins [ports scan_en {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} \
  {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}] bottom [expr {([$bank0 xMax] + [$bank1 xMin]) / 2}]
place_edge_pins [ports test_mode {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} \
  {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}] bottom [expr {([$bank2 xMax] + [$bank3 xMin]) / 2}]

# The clock enters at the mouth of the clock channel between banks 1 and 2, where the trunk
# starts.
place_edge_pins clk bottom [expr {([$bank1 xMax] + [$bank2 xMin]) / 2}]

set unplaced [lmap bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] > 0} continue
  $bterm getName
}]
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}

write_stage 2_floorplan
