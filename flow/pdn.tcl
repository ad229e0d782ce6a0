# Power grid
source [file join [file dirname [info script]] setup.tcl]
read_stage 2_floorplan

connect_supplies
set_voltage_domain -power VPWR -ground VGND

set history [find_macros $history_master $history_pattern $history_keys]
set coefficient [find_macros $coefficient_master $coefficient_pattern $coefficient_keys]
set core [[block] getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]

# Met4 strap phase
# pdngen takes a strap offset to the strap's centre. Every strap sits halfway between two
# reserved tracks, which leaves one phase in each reserved-track period of the strap pitch.
# The clock channel between banks 1 and 2 is narrower than the pitch, so the phase must put
# a strap of each net into it. Among those phases, the one whose straps cross the rows of
# the most openings between history banks wins, since a row there reaches no other strap.
lassign [reserved_tracks] reserved_start reserved_period
set pitch [dbu $strap_pitch]
set pair_gap [dbu $strap_pair_gap]
set half_width [expr {[dbu $strap_width] / 2}]
set halo [dbu $macro_halo]
set openings {}
foreach left [lrange $history 0 end-1] right [lrange $history 1 end] {
  lappend openings [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
set channel [lindex $openings 1]

proc straps_inside {first x0 x1} {
  set nets {}
  foreach net {VPWR VGND} shift [list 0 $::pair_gap] {
    set centre [expr {$first + $shift}]
    set centre [expr {$centre + (($x0 + $::half_width - $centre + $::pitch - 1) / $::pitch) * $::pitch}]
    if {$centre + $::half_width <= $x1} {
      lappend nets $net
    }
  }
  return $nets
}

set best ""
for {set phase 0} {$phase < $pitch / $reserved_period} {incr phase} {
  set first [expr {$reserved_start + $reserved_period / 2 + $phase * $reserved_period}]
  while {$first - $half_width < $core_x0} {
    incr first $pitch
  }
  while {$first - $pitch - $half_width >= $core_x0} {
    incr first -$pitch
  }
  if {[llength [straps_inside $first {*}$channel]] < 2} {
    continue
  }
  set crossed 0
  foreach opening $openings {
    lassign $opening x0 x1
    incr crossed [llength [straps_inside $first [expr {$x0 + $halo}] [expr {$x1 - $halo}]]]
  }
  if {$best eq "" || $crossed > [lindex $best 0]} {
    set best [list $crossed $first]
  }
}
if {$best eq ""} {
  error "no met4 strap phase puts both nets into the clock channel [um [lindex $channel 0]] to [um [lindex $channel 1]] um"
}
lassign $best crossed strap_centre
set strap_offset [um [expr {$strap_centre - $core_x0}]]
set strap_spacing [expr {$strap_pair_gap - $strap_width}]
puts [format "met4 straps from %.2f um: both nets in the clock channel, %d net rows crossed in the %d openings between banks" \
  [um $strap_centre] $crossed [llength $openings]]

# Met5 pairs over the macro rings
# Each regular pair lies VGND below VPWR, as the bottom ring pieces do. The top pieces run
# VPWR below VGND, so each macro row gets a reversed pair of narrower straps over them,
# which takes the place of the regular pair that it meets or that lies just below it.
# pdngen dropped a reversed VPWR strap 1.82 um above a regular VPWR strap, although the
# gap is legal, so the regular pair there goes too.
proc ring_piece {inst type end} {
  set found ""
  foreach box [pin_boxes $inst met4 $type] {
    lassign $box name x0 y0 x1 y1
    if {$x1 - $x0 <= $y1 - $y0} {
      continue
    }
    if {$found eq "" || ($end eq "top" ? $y1 > [lindex $found 1] : $y0 < [lindex $found 0])} {
      set found [list $y0 $y1]
    }
  }
  if {$found eq ""} {
    error "[$inst getName] has no horizontal $type piece on met4"
  }
  return $found
}

proc pin_boxes {inst layer types} {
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

set met5_spacing [[[ord::get_db_tech] findLayer met5] getSpacing]
# One reversed pair for each height at which top ring pieces stand: one for the history row,
# and one for each height of the coefficient macros.
set reversed {}
foreach inst [concat $history $coefficient] {
  lassign [ring_piece $inst POWER top] power0 power1
  lassign [ring_piece $inst GROUND top] ground0 ground1
  set pair [list [expr {($power0 + $power1) / 2}] [expr {($ground0 + $ground1) / 2}]]
  if {$pair ni $reversed} {
    lappend reversed $pair
  }
}
set ring_half [expr {[dbu $ring_strap_width] / 2}]
set lowest_reversed [tcl::mathfunc::min {*}[lmap pair $reversed {lindex $pair 0}]]
set highest_reversed [tcl::mathfunc::max {*}[lmap pair $reversed {lindex $pair 0}]]
set mesh_half [expr {[dbu $mesh_width] / 2}]
set pair_step [expr {[dbu $mesh_width] + [dbu $mesh_spacing]}]
set kept {}
set dropped {}
for {set k 0} {1} {incr k} {
  set ground [expr {$core_y0 + [dbu $mesh_offset] + $k * [dbu $mesh_pitch]}]
  set low [expr {$ground - $mesh_half}]
  set high [expr {$ground + $pair_step + $mesh_half}]
  if {$high > [$core yMax]} {
    break
  }
  set clear 1
  foreach pair $reversed {
    lassign $pair power ground_centre
    set bottom [expr {$power - $ring_half}]
    set top [expr {$ground_centre + $ring_half}]
    if {$low < $top + $met5_spacing && $high + $pair_step > $bottom} {
      set clear 0
    }
  }
  if {$clear} {
    lappend kept $k
  } else {
    lappend dropped $k
  }
}
set runs {}
foreach k $kept {
  if {$runs ne {} && [lindex $runs end 0] + [lindex $runs end 1] == $k} {
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
  } else {
    lappend runs [list $k 1]
  }
}
puts "[llength $kept] regular met5 pairs, pairs $dropped left out, reversed pairs at\
  [lmap pair $reversed {format %.3f [um [lindex $pair 0]]}] um"

define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset
# Met5 pairs start with VGND, the outer piece of an SRAM ring.
foreach run $runs {
  lassign $run first count
  add_pdn_stripe -grid core -layer met5 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [expr {$mesh_offset + $first * $mesh_pitch}] -starts_with GROUND -extend_to_boundary -number_of_straps $count
}
foreach pair $reversed {
  lassign $pair power ground
  add_pdn_stripe -grid core -layer met5 -width $ring_strap_width -pitch $mesh_pitch \
    -spacing [um [expr {$ground - $power - 2 * $ring_half}]] -offset [um [expr {$power - $core_y0}]] \
    -starts_with POWER -extend_to_boundary -number_of_straps 1
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# The turned SRAMs have their met4 ring pieces along their bottom and top edges, parallel to
# the met5 straps. The floorplan puts a regular met5 pair over each bottom edge and the
# reversed pair runs over each top edge, and the vias run the length of the pieces.
define_pdn_grid -name sram -macro -cells [list $history_master $coefficient_master] -starts_with POWER
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Ring connections
# A turned macro meets the mesh only where a strap lies along a ring piece, so every macro
# must show met4 to met5 vias of both nets on the bottom and the top pieces of its ring.
set vias [dict create VPWR {} VGND {}]
foreach name {VPWR VGND} {
  foreach swire [[[block] findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "met4" && [[$via getTopLayer] getName] eq "met5"} {
        dict lappend vias $name [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
}
set unfed {}
foreach inst [concat $history $coefficient] {
  set box [$inst getBBox]
  set line [$inst getName]
  foreach name {VPWR VGND} type {POWER GROUND} {
    foreach end {bottom top} {
      lassign [ring_piece $inst $type $end] y0 y1
      set count 0
      foreach point [dict get $vias $name] {
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= $y0 && $y <= $y1} {
          incr count
        }
      }
      append line ", $name $end $count vias"
      if {$count == 0} {
        lappend unfed "[$inst getName] $name $end"
      }
    }
  }
  puts $line
}
if {$unfed ne {}} {
  write_def $results/2_pdn.failed.def
  error "no met4 to met5 via on these ring pieces: $unfed"
}

# Feed points
# The met5 straps run out to the die edge, where pdngen makes pins of their ends. The chip's
# ring feeds the grid there, on the west and east edges only.
set die [[block] getDieArea]
foreach name {VPWR VGND} {
  set west 0
  set east 0
  foreach bterm [[[block] findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          error "$name has a pin on [[$box getTechLayer] getName]"
        }
        if {[$box xMin] == [$die xMin]} {
          incr west
        } elseif {[$box xMax] == [$die xMax]} {
          incr east
        } else {
          error "$name has a pin away from the west and east edges"
        }
      }
    }
  }
  puts "$name: $west feed pins on the west edge, $east on the east edge"
  if {$west == 0 || $east == 0} {
    error "$name is not fed from both edges"
  }
}

write_stage 2_pdn
