# Clock trunk pin access plates

# Track positions of a layer
proc layer_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# Track nearest a coordinate
proc nearest_track {tracks value} {
  set index [lsearch -exact -integer -sorted -bisect $tracks $value]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $value) < abs($best - $value)} {
    set best $next
  }
  return $best
}

# Via point of a pin on the met2 and met3 tracks
# An output keeps two tracks or more off its cell's input track, so that the input's wire
# can still pass along that track. It gets no point where the pin has none.
proc access_point {iterm {input {}}} {
  set pitch [expr {[lindex $::access_ytracks 1] - [lindex $::access_ytracks 0]}]
  set candidates {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ni {li1 met1}} {
      continue
    }
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    # The via from li1 wants its cut inside the shape, so the met2 track must cross it.
    set x [nearest_track $::access_xtracks [expr {($x0 + $x1) / 2}]]
    if {$x < $x0 || $x > $x1} {
      continue
    }
    foreach y $::access_ytracks {
      if {$y > $y1} {
        break
      }
      if {$y >= $y0} {
        lappend candidates [list $x $y]
      }
    }
  }
  set box [$iterm getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$input eq {}} {
    if {$candidates eq {}} {
      # No shape holds a track: the tracks nearest the pin's middle
      return [list [nearest_track $::access_xtracks $middle_x] [nearest_track $::access_ytracks $middle_y]]
    }
    set scored [lmap point $candidates {
      lassign $point x y
      list $point [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    }]
    return [lindex [lsort -integer -index 1 -increasing $scored] 0 0]
  }
  lassign $input input_x input_y
  set scored {}
  foreach point $candidates {
    lassign $point x y
    if {abs($y - $input_y) >= 2 * $pitch} {
      lappend scored [list $point [expr {abs($x - $input_x)}]]
    }
  }
  if {$scored eq {}} {
    return {}
  }
  return [lindex [lsort -integer -index 1 -decreasing $scored] 0 0]
}

# Supply met3 shapes
proc supply_met3_shapes {} {
  set shapes {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {"met3" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            continue
          }
        } elseif {[[$sbox getTechLayer] getName] ne "met3"} {
          continue
        }
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
      }
    }
  }
  return [lsort -integer -index 0 $shapes]
}

# Box near another net's box
proc box_near {box net sorted span distance} {
  lassign $box x0 y0 x1 y1
  set first [lsearch -exact -integer -sorted -bisect -index 0 $sorted [expr {$x0 - $span - $distance}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $sorted]} {incr index} {
    lassign [lindex $sorted $index] a0 b0 a1 b1 other
    if {$a0 >= $x1 + $distance} {
      break
    }
    if {$other ne $net && $a1 > $x0 - $distance && $b0 < $y1 + $distance && $b1 > $y0 - $distance} {
      return 1
    }
  }
  return 0
}

# Plates on trunk pins
# Where another trunk's met3 runs over a trunk pin, or one track beside it, the double
# spacing pushes the pin's via stack one to three tracks away, and the router joins it to
# the pin with 1 to 3 um of met2. In Release 1.2 the wire there was the cell's own output or
# another trunk, and every reroute put it back. We give each pin a met3 plate of its own
# net over the track above the pin and one track each side. The router keeps other nets off
# special wiring but lets the pin's own net land inside it, so the stack stays on the pin's
# track. A plate that crowds another net's plate or pin track, or the supply grid, shrinks
# to its own track.
proc hold_trunk_access {} {
  set tech [ord::get_db_tech]
  set met3 [$tech findLayer met3]
  set ::access_ytracks [layer_tracks met3]
  set ::access_xtracks [layer_tracks met2]
  set pitch [expr {[lindex $::access_ytracks 1] - [lindex $::access_ytracks 0]}]
  set half_length [expr {[dbu $::trunk_access_length] / 2}]
  set half_width [expr {[$met3 getWidth] / 2}]
  set spacing [expr {round($::trunk_access_spacing * [$met3 getSpacing])}]

  # Via points
  set points {}
  set input_points [dict create]
  set outputs {}
  foreach name $::trunk_nets {
    set net [[block] findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [list $name $iterm]
        continue
      }
      set point [access_point $iterm]
      if {[info exists ::trunk_access_offset]} {
        lset point 1 [expr {[lindex $point 1] + $::trunk_access_offset * ([lindex $::access_ytracks 1] - [lindex $::access_ytracks 0])}]
      }
      lappend points [list $name {*}$point plate $iterm]
      dict set input_points [$inst getName] $point
    }
  }
  set apart 0
  foreach output $outputs {
    lassign $output name iterm
    set inst_name [[$iterm getInst] getName]
    if {$::trunk_access_outputs eq "plate"} {
      lappend points [list $name {*}[access_point $iterm] plate $iterm]
      incr apart
      continue
    }
    if {$::trunk_access_outputs eq "none" || ![dict exists $input_points $inst_name]} {
      continue
    }
    set point [access_point $iterm [dict get $input_points $inst_name]]
    if {$point ne {}} {
      lappend points [list $name {*}$point own $iterm]
      incr apart
    }
  }

  # Full plate, then own track only
  set choices {}
  foreach point $points {
    lassign $point name x y kind
    set x0 [expr {$x - $half_length}]
    set x1 [expr {$x + $half_length}]
    set plate [list $x0 [expr {$y - $pitch - $half_width}] $x1 [expr {$y + $pitch + $half_width}] $name]
    set own [list $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] $name]
    lappend choices [expr {$kind eq "plate" ? [list $plate $own] : [list $own]}]
  }

  # Clearance to supply, pin tracks and plates
  set supply [supply_met3_shapes]
  set supply_span [tcl::mathfunc::max 0 {*}[lmap box $supply {expr {[lindex $box 2] - [lindex $box 0]}}]]
  set pads [lsort -integer -index 0 [lmap point $points {
    lassign $point name x y kind
    list [expr {$x - $half_length}] [expr {$y - $half_width}] [expr {$x + $half_length}] [expr {$y + $half_width}] $name
  }]]
  set firsts [lsort -integer -index 0 [lmap choice $choices {lindex $choice 0}]]
  set span [expr {2 * $half_length}]
  set shrunk 0
  set left_out 0
  set kept {}
  # Each pin's plate, for the plate report: net, pin, via point, whole or shrunk, and box
  set ::trunk_plates {}
  foreach choice $choices point $points {
    set placed ""
    foreach plate $choice {
      set box [lrange $plate 0 3]
      set name [lindex $plate 4]
      if {![box_near $box $name $supply $supply_span [$met3 getSpacing]] && ![box_near $box $name $pads $span $spacing]
          && ![box_near $box $name $firsts $span $spacing]} {
        set placed $plate
        break
      }
    }
    lassign $point name x y kind iterm
    if {$placed eq ""} {
      incr left_out
      lappend ::trunk_plates [list $name $iterm $x $y none {}]
      continue
    }
    if {$placed ne [lindex $choice 0]} {
      incr shrunk
    }
    lappend ::trunk_plates [list $name $iterm $x $y [expr {$placed eq [lindex $choice 0] ? "whole" : "shrunk"}] \
      [lrange $placed 0 3]]
    lappend kept $placed
  }

  set swires [dict create]
  foreach plate $kept {
    lassign $plate x0 y0 x1 y1 name
    if {![dict exists $swires $name]} {
      dict set swires $name [odb::dbSWire_create [[block] findNet $name] ROUTED]
    }
    odb::dbSBox_create [dict get $swires $name] $met3 $x0 $y0 $x1 $y1 NONE
  }
  puts "trunk access held: [llength $points] pins of [llength $::trunk_nets] trunk nets ($apart outputs),\
    [llength $kept] plates, $shrunk shrunk to the pin's track, $left_out left out"
  return [llength $points]
}

# Plate removal
proc free_trunk_access {} {
  set count 0
  foreach name $::trunk_nets {
    foreach swire [[[block] findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
      incr count
    }
  }
  return $count
}

# Trunk runs over the access allowance
# Each run is a connected piece of met1 or met2 with its via pads, as the compliance report
# measures it.
proc long_trunk_access {} {
  set allowance [dbu $::trunk_access_allowance]
  set runs {}
  foreach name $::trunk_nets {
    set shapes [net_shapes [[block] findNet $name]]
    foreach layer {met1 met2} {
      foreach box [layer_pieces $shapes $layer] {
        lassign $box x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) > $allowance} {
          lappend runs [list $name $layer $box]
        }
      }
    }
  }
  return $runs
}

# Other nets' met3 at a held plate
proc plate_intruders {} {
  set met3 [[ord::get_db_tech] findLayer met3]
  set spacing [$met3 getSpacing]
  set plates {}
  set span 0
  foreach name $::trunk_nets {
    foreach swire [[[block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        lappend plates [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name]
        set span [expr {max($span, [$sbox xMax] - [$sbox xMin])}]
      }
    }
  }
  set plates [lsort -integer -index 0 $plates]
  set count 0
  set names {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    foreach shape [net_shapes $net] {
      if {[lindex $shape 0] ne "met3"} {
        continue
      }
      set box [lrange $shape 1 4]
      if {[box_near $box $name $plates $span [expr {$spacing - 1}]]} {
        incr count
        if {[llength $names] < 5 && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  return [list $count $names]
}
