# Layouts with one known rule violation each, for the compliance report's self-test
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

set folder $::env(FAULT_DIR)
file mkdir $folder
set faults [open $folder/faults.txt w]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Two padded cells made to abut
# A scan flop's right-hand neighbour in its row, itself a padded cell, is moved left
# against it.
read_layout $::env(COMPLIANCE_DEF)
set tech [ord::get_db_tech]
set padded [dict create]
foreach master [padded_masters] {
  dict set padded $master 1
}
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set by_row [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set moved ""
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    lassign [lindex $cells $index] x0 x1 flop
    lassign [lindex $cells [expr {$index + 1}]] n0 n1 neighbour
    if {[$flop findITerm SCD] ne "NULL" && [dict exists $padded [[$neighbour getMaster] getName]]
        && [$neighbour getPlacementStatus] eq "PLACED" && $n0 - $x1 >= $site_width} {
      lassign [$neighbour getLocation] nx ny
      $neighbour setLocation [expr {$nx - ($n0 - $x1)}] $ny
      set moved [list [plain [$flop getName]] [plain [$neighbour getName]]]
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no scan flop with a movable neighbour"
}
write_def $folder/abut.def
$neighbour setLocation $nx $ny
puts $faults "abut [join $moved { }]"
puts "abut: [lindex $moved 1] moved against [lindex $moved 0]"

# A signal wire on a reserved met4 track
# The wire runs 20 um up the first reserved track 50 um inside the core, at the lowest
# height from 50 um up where it is clear of every macro and its halo, since wire over a
# macro is not counted. With the history banks on the south edge, that is in the strip.
lassign [reserved_tracks] start period half
set core [[block] getCoreArea]
set x $start
while {$x < [$core xMin] + [dbu 50.0]} {
  incr x $period
}
set length [dbu 20.0]
set halo [dbu $macro_halo]
set y [expr {[$core yMin] + [dbu 50.0]}]
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box [lsort -integer -index 1 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {$x0 - $halo < $x + $half && $x1 + $halo > $x - $half && $y0 - $halo < $y + $length && $y1 + $halo > $y} {
    set y [expr {$y1 + $halo}]
  }
}
if {$y + $length > [$core yMax]} {
  error "no 20 um of the reserved track at x [um $x] um clear of the macros"
}
# A net of its own carries the wire, since a routed layout's nets already have theirs.
set net [odb::dbNet_create [block] reserved_track_fault]
set encoder [odb::dbWireEncoder]
set wire [odb::dbWire_create $net]
$encoder begin $wire
$encoder newPath [$tech findLayer met4] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $length}]
$encoder end
write_def $folder/reserved.def
puts $faults "reserved [plain [$net getName]] [um $x]"
puts "reserved: [plain [$net getName]] on met4 at x [um $x] um from y [um $y] um"
odb::dbNet_destroy $net

# A macro pin beside a reserved met4 track
# The first coefficient macro moves west until the reserved track west of its westmost met4
# pin lies half the met4 spacing from the pin.
set spacing [[$tech findLayer $reserved_track_layer] getSpacing]
set inst [lindex [find_macros $coefficient_master $coefficient_pattern $coefficient_keys] 0]
set west ""
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq $reserved_track_layer && ($west eq "" || [$rect xMin] < [lindex $west 0])} {
      set west [list [$rect xMin] [[$iterm getMTerm] getName]]
    }
  }
}
if {$west eq ""} {
  error "[$inst getName] has no $reserved_track_layer signal pin"
}
lassign $west pin_x pin
set track [expr {$pin_x - $half - $spacing / 2}]
set track [expr {$start + (($track - $start) / $period) * $period}]
set shift [expr {$track + $half + $spacing / 2 - $pin_x}]
# A fixed instance does not move, so the macro is released for the move and fixed again.
lassign [$inst getLocation] macro_x macro_y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$macro_x + $shift}] $macro_y
$inst setPlacementStatus $status
write_def $folder/pin.def
$inst setPlacementStatus PLACED
$inst setLocation $macro_x $macro_y
$inst setPlacementStatus $status
puts $faults "pin [plain [$inst getName]]/$pin"
puts "pin: [plain [$inst getName]] moved by [um $shift] um, $pin [um [expr {$spacing / 2}]] um from the track at x [um $track] um"

# A trunk cell's output put back over its own input
# The first delay buffer whose input and output are both trunk nets gets its output's met3
# along the track over its input pin, and the input reaches that pin by met2 from two tracks
# away, as the router left 15 such pins in Release 1.2. Both are added to the nets' wires.
set cell ""
foreach inst [[block] getInsts] {
  if {[string match clk_delay_* [$inst getName]]} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    if {$in ne "NULL" && $out ne "NULL" && [$in getNonDefaultRule] ne "NULL" && [$out getNonDefaultRule] ne "NULL"
        && [$in getWire] ne "NULL" && [$out getWire] ne "NULL"} {
      set cell $inst
      break
    }
  }
}
if {$cell eq ""} {
  error "no delay buffer between two routed trunk nets"
}
set met3 [$tech findLayer met3]
set tracks [lsort -integer -unique [[[block] findTrackGrid $met3] getGridY]]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin [[$cell findITerm A] getBBox]
set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
set track [lindex $tracks [lsearch -exact -integer -sorted -bisect $tracks $py]]
# Copies of both wires on a net of their own bring them back once the layout is written.
set keep [odb::dbNet_create [block] over_fault_keep]
set saved {}
foreach net [list $in $out] {
  set copy [odb::dbWire_create $keep]
  $copy append [$net getWire]
  lappend saved $net $copy
  odb::dbWire_detach $copy
}
set encoder [odb::dbWireEncoder]
$encoder append [$in getWire]
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $px $track
$encoder addPoint $px [expr {$track - 2 * $pitch}]
$encoder addTechVia [$tech findVia M2M3_PR]
$encoder end
set encoder [odb::dbWireEncoder]
$encoder append [$out getWire]
$encoder newPath $met3 ROUTED
$encoder addPoint [expr {$px - [dbu 2.0]}] $track
$encoder addPoint [expr {$px + [dbu 2.0]}] $track
$encoder end
write_def $folder/over.def
foreach {net copy} $saved {
  odb::dbWire_destroy [$net getWire]
  odb::dbWire_attach $copy $net
}

# A trunk run split in two
# Two met2 segments of 0.7 um end to end on the same trunk net, 20 um east of the pin, are
# one run of 1.4 um, although neither segment alone is over the allowance.
set copy [odb::dbWire_create $keep]
$copy append [$in getWire]
odb::dbWire_detach $copy
set x [expr {$px + [dbu 20.0]}]
set encoder [odb::dbWireEncoder]
$encoder append [$in getWire]
foreach step {0 1} {
  $encoder newPath [$tech findLayer met2] ROUTED
  $encoder addPoint $x [expr {$track - $step * [dbu 0.7]}]
  $encoder addPoint $x [expr {$track - ($step + 1) * [dbu 0.7]}]
}
$encoder end
write_def $folder/split.def
puts $faults "split [plain [$in getName]]"
puts "split: [plain [$in getName]] with two 0.7 um met2 segments end to end at x [um $x]"
odb::dbWire_destroy [$in getWire]
odb::dbWire_attach $copy $in
odb::dbNet_destroy $keep
puts $faults "over [plain [$in getName]] [plain [$cell getName]]"
puts "over: [plain [$out getName]] over [plain [$cell getName]]/A at y [um $track], [plain [$in getName]] by met2 from two tracks below"

# A signal wire beside a trunk's met3 at single spacing
# A net of its own gets 5 um of met3 along the middle of the first trunk met3 segment of
# 6 um or more that was written under the trunk rule, on a trunk below the ports' own nets,
# one wire width and one minimum spacing above its centre line, so that the two stand the
# default spacing apart.
set met3 [$tech findLayer met3]
set width [$met3 getWidth]
set spacing [$met3 getSpacing]
set segment ""
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getBTerms] ne {}} {
    continue
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 kind ruled
    if {$layer eq "met3" && $kind eq "wire" && $ruled && $y1 - $y0 == $width && $x1 - $x0 >= [dbu 6.0]} {
      set segment [list $net $x0 $y0 $x1 $y1]
      break
    }
  }
  if {$segment ne ""} {
    break
  }
}
if {$segment eq ""} {
  error "no trunk met3 segment of 6 um under the trunk rule"
}
lassign $segment trunk x0 y0 x1 y1
set trunk_segment [list $x0 $y0 $x1 $y1]
set middle [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2 + $width + $spacing}]
set net [odb::dbNet_create [block] spacing_fault]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $met3 ROUTED
$encoder addPoint [expr {$middle - [dbu 2.5]}] $y
$encoder addPoint [expr {$middle + [dbu 2.5]}] $y
$encoder end
write_def $folder/spacing.def
odb::dbNet_destroy $net
puts $faults "spacing [plain [$trunk getName]] wire;[format %.3f [um $spacing]] um  spacing_fault (signal)"
puts "spacing: spacing_fault on met3 at y [um $y], [um $spacing] um above [plain [$trunk getName]] from x [um $x0] to [um $x1]"

# A signal wire at exactly the double spacing from trunk met3, which must pass
# A net of its own gets 5 um of met3 along the middle of a trunk met3 segment of 6 um or
# more written under the trunk rule, on a trunk below the ports' own nets, its edge 0.6 um
# above or below the segment's edge, at the first such place where no other trunk met3
# comes within 0.6 um of it.
set reach [expr {2 * $spacing}]
set gap $reach
set trunk_met3 {}
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    foreach shape [concat [net_shapes $net] [special_shapes $net]] {
      if {[lindex $shape 0] eq "met3"} {
        lappend trunk_met3 [list $net {*}[lrange $shape 1 6]]
      }
    }
  }
}
set exact ""
foreach item $trunk_met3 {
  lassign $item net x0 y0 x1 y1 kind ruled
  if {$kind ne "wire" || !$ruled || [$net getBTerms] ne {} || $y1 - $y0 != $width || $x1 - $x0 < [dbu 6.0]} {
    continue
  }
  set middle [expr {($x0 + $x1) / 2}]
  foreach side {1 -1} {
    set y [expr {($y0 + $y1) / 2 + $side * ($width + $gap)}]
    set box [list [expr {$middle - [dbu 2.5] - $width / 2}] [expr {$y - $width / 2}] \
      [expr {$middle + [dbu 2.5] + $width / 2}] [expr {$y + $width / 2}]]
    set clear 1
    foreach other $trunk_met3 {
      lassign $other - a0 b0 a1 b1
      if {[list $a0 $b0 $a1 $b1] ne [list $x0 $y0 $x1 $y1] && [box_distance {*}$box $a0 $b0 $a1 $b1] < $reach} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set exact [list $net $middle $y]
      break
    }
  }
  if {$exact ne ""} {
    break
  }
}
if {$exact eq ""} {
  error "no trunk met3 segment of 6 um under the trunk rule with room for a wire at [um $gap] um"
}
lassign $exact exact_trunk middle y
set net [odb::dbNet_create [block] exact_pass]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $met3 ROUTED
$encoder addPoint [expr {$middle - [dbu 2.5]}] $y
$encoder addPoint [expr {$middle + [dbu 2.5]}] $y
$encoder end
write_def $folder/exact.def
odb::dbNet_destroy $net
puts $faults "exact [plain [$exact_trunk getName]]"
puts "exact: exact_pass on met3 at y [um $y], [um $gap] um from [plain [$exact_trunk getName]] at x [um $middle]"

# A tapered trunk piece at single spacing beside another net
# The same trunk net gets 1 um of met3 written without its rule, as the router writes its
# taper, one minimum spacing above the middle of the first signal net's met3 segment of 4 um
# or more.
set segment ""
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp {^[A-Za-z0-9_]+$} [$net getName]]} {
    continue
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$layer eq "met3" && $kind eq "wire" && $y1 - $y0 == $width && $x1 - $x0 >= [dbu 4.0]} {
      set segment [list $net $x0 $y0 $x1 $y1]
      break
    }
  }
  if {$segment ne ""} {
    break
  }
}
if {$segment eq ""} {
  error "no signal met3 segment of 4 um"
}
lassign $segment signal x0 y0 x1 y1
set middle [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2 + $width + $spacing}]
set copy [odb::dbWire_create [odb::dbNet_create [block] taper_fault_keep]]
$copy append [$trunk getWire]
odb::dbWire_detach $copy
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath $met3 ROUTED
$encoder addPoint [expr {$middle - [dbu 0.5]}] $y
$encoder addPoint [expr {$middle + [dbu 0.5]}] $y
$encoder end
write_def $folder/taper.def
odb::dbWire_destroy [$trunk getWire]
odb::dbWire_attach $copy $trunk
odb::dbNet_destroy [[block] findNet taper_fault_keep]
puts $faults "taper [plain [$trunk getName]] wire tapered;[format %.3f [um $spacing]] um  [plain [$signal getName]] (signal)"
puts "taper: 1 um of [plain [$trunk getName]] without its rule on met3 at y [um $y], [um $spacing] um above\
  [plain [$signal getName]] at x [um $middle]"

# Trunk metal that the report must read in full
# Each of these puts new metal of the same trunk net, and of a net of its own or the supply,
# near the die's lower left corner, outside the core, with met4 kept off the reserved
# tracks. Each is one layout, and each pair stands between the single and the double
# spacing, or closer than the double spacing only as the straight line between corners.
proc fault_net {name layer x0 y0 x1 y1} {
  set net [odb::dbNet_create [block] $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  return $net
}

proc saved_wire {net} {
  set copy [odb::dbWire_create [odb::dbNet_create [block] "[$net getName]_saved"]]
  $copy append [$net getWire]
  odb::dbWire_detach $copy
  odb::dbNet_destroy [[block] findNet "[$net getName]_saved"]
  return $copy
}

proc restore_wire {net copy} {
  odb::dbWire_destroy [$net getWire]
  odb::dbWire_attach $copy $net
}

# An x on met4 off the reserved tracks for a shape from x - left to x + right, from x on
proc free_met4_x {x left right} {
  set reserved [reserved_tracks]
  set pitch [[[ord::get_db_tech] findLayer met4] getPitch]
  while {[on_reserved_track [expr {$x - $left}] [expr {$x + $right}] $reserved]} {
    incr x $pitch
  }
  return $x
}

set met2 [$tech findLayer met2]
set met4 [$tech findLayer met4]
set rule [$trunk getNonDefaultRule]

# A met3 segment after a via, in one path: met2 up to a via2 and on along met3, with a
# signal 0.53 um from the met3 edge. Read at the met2 width after the via, the gap would
# be 0.61 um.
set copy [saved_wire $trunk]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath $met2 ROUTED
$encoder addPoint [dbu 3.0] [dbu 2.0]
$encoder addPoint [dbu 3.0] [dbu 3.0]
$encoder addTechVia [$tech findVia M2M3_PR]
$encoder addPoint [dbu 8.0] [dbu 3.0]
$encoder end
set net [fault_net viawidth_fault met3 [dbu 5.0] [dbu 3.83] [dbu 8.0] [dbu 3.83]]
write_def $folder/viawidth.def
odb::dbNet_destroy $net
restore_wire $trunk $copy
puts $faults "viawidth [plain [$trunk getName]] wire tapered;0.530 um  viawidth_fault (signal)"
puts "viawidth: [plain [$trunk getName]] met2 to via2 to 5 um of met3 in one path, viawidth_fault 0.53 um from it"

# A met3 segment with end extensions of 0.45 um, and a signal 0.40 um past its real end.
# Read with half-width ends, the gap would be 0.70 um.
set copy [saved_wire $trunk]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath $met3 ROUTED
$encoder addPoint [dbu 3.0] [dbu 13.0] [dbu 0.45]
$encoder addPoint [dbu 6.0] [dbu 13.0] [dbu 0.45]
$encoder end
set net [fault_net extension_fault met3 [dbu 7.0] [dbu 12.0] [dbu 7.0] [dbu 14.0]]
write_def $folder/extension.def
odb::dbNet_destroy $net
restore_wire $trunk $copy
puts $faults "extension [plain [$trunk getName]] wire tapered;0.400 um  extension_fault (signal)"
puts "extension: [plain [$trunk getName]] met3 with 0.45 um end extensions, extension_fault 0.40 um past its end"

# A via3 of the trunk with 2 um of met4 above it, under its rule, and a signal's met4 whose
# corner stands 0.42 um right of and 0.42 um below the corner of the via's met4 pad: 0.594 um
# apart on the diagonal, where a measure that added the two gaps would read 0.84 um.
set via [$tech findVia M3M4_PR]
set pad ""
foreach box [$via getBoxes] {
  if {[$box getTechLayer] eq $met4} {
    set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $pad p0 q0 p1 q1
set gap [dbu 0.42]
set half4 [expr {[$met4 getWidth] / 2}]
set x [free_met4_x [dbu 4.0] [expr {-$p0}] [expr {$p1 + $gap + 2 * $half4}]]
set y [dbu 23.0]
set copy [saved_wire $trunk]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath $met3 ROUTED [$rule getLayerRule $met3]
$encoder addPoint [expr {$x - [dbu 1.0]}] $y
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint $x [expr {$y + [dbu 2.0]}]
$encoder end
set signal_x [expr {$x + $p1 + $gap + $half4}]
set net [fault_net corner_fault met4 $signal_x [expr {$y + $q0 - $gap - [dbu 2.0]}] $signal_x [expr {$y + $q0 - $gap - $half4}]]
write_def $folder/corner.def
odb::dbNet_destroy $net
restore_wire $trunk $copy
puts $faults "corner [plain [$trunk getName]] via;0.594 um  corner_fault (signal)"
puts "corner: [plain [$trunk getName]] via3 pad at x [um $x] y [um $y], corner_fault's met4 0.42 um right and below its corner"

# 5 um of trunk met4 under its rule, and a supply strap piece 0.45 um beside it
set x [free_met4_x [dbu 4.0] $half4 [expr {$half4 + [dbu 0.45] + [dbu 0.5]}]]
set y [dbu 30.0]
set copy [saved_wire $trunk]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath $met4 ROUTED [$rule getLayerRule $met4]
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [dbu 5.0]}]
$encoder end
set supply [[block] findNet VPWR]
set swire [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $swire $met4 [expr {$x + $half4 + [dbu 0.45]}] [expr {$y + [dbu 1.0]}] \
  [expr {$x + $half4 + [dbu 0.95]}] [expr {$y + [dbu 4.0]}] STRIPE
write_def $folder/supply.def
odb::dbSWire_destroy $swire
restore_wire $trunk $copy
puts $faults "supply [plain [$trunk getName]] wire;0.450 um  VPWR (supply)"
puts "supply: [plain [$trunk getName]] 5 um of met4 at x [um $x], a VPWR met4 piece 0.45 um beside it"

# A clock leaf and another trunk beside the trunk's met3, and trunk met3 beside a macro's
# obstruction
# The leaf net and the other trunk each get 2 um of met3 appended to their wires along the
# middle of the spacing fault's trunk segment, 0.45 um from its edge, between the single and
# the double spacing. The trunk gets 1 um of met3 0.45 um above the top edge of the first met3
# obstruction of the first coefficient macro, over its middle.
proc beside_segment {net layer_name x y} {
  set copy [saved_wire $net]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint [expr {$x - [dbu 1.0]}] $y
  $encoder addPoint [expr {$x + [dbu 1.0]}] $y
  $encoder end
  return $copy
}
lassign $trunk_segment x0 y0 x1 y1
set middle [expr {($x0 + $x1) / 2}]
set y [expr {$y1 + [dbu 0.45] + $width / 2}]
set leaf ""
set other_trunk ""
foreach net [[block] getNets] {
  if {$leaf eq "" && [$net getNonDefaultRule] eq "NULL" && [string match clk_leaf_*_net [$net getName]] && [$net getWire] ne "NULL"} {
    set leaf $net
  }
  if {$other_trunk eq "" && [$net getNonDefaultRule] ne "NULL" && $net ne $trunk && [$net getWire] ne "NULL"} {
    set other_trunk $net
  }
}
if {$leaf eq "" || $other_trunk eq ""} {
  error "no routed clock leaf net or second trunk net"
}
foreach {fault net kind} [list leaf $leaf "clock leaf" trunks $other_trunk "other trunk"] {
  set copy [beside_segment $net met3 $middle $y]
  write_def $folder/$fault.def
  restore_wire $net $copy
  # A pair of trunks is listed under the one whose name sorts first.
  if {$fault eq "trunks" && [lindex [lsort [list [$trunk getName] [$net getName]]] 0] ne [$trunk getName]} {
    puts $faults "$fault [plain [$net getName]] wire tapered;0.450 um  [plain [$trunk getName]] ($kind)"
  } else {
    puts $faults "$fault [plain [$trunk getName]] wire;0.450 um  [plain [$net getName]] ($kind)"
  }
  puts "$fault: 2 um of [plain [$net getName]] on met3 0.45 um above [plain [$trunk getName]] at x [um $middle]"
}
set macro [lindex [find_macros $coefficient_master $coefficient_pattern $coefficient_keys] 0]
set obstruction ""
foreach box [[$macro getMaster] getObstructions] {
  if {[$box getTechLayer] eq $met3} {
    set obstruction [placed_rect $macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    break
  }
}
if {$obstruction eq ""} {
  error "[$macro getName] has no met3 obstruction"
}
lassign $obstruction a0 b0 a1 b1
set copy [saved_wire $trunk]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath $met3 ROUTED
set x [expr {($a0 + $a1) / 2}]
set y [expr {$b1 + [dbu 0.45] + $width / 2}]
$encoder addPoint [expr {$x - [dbu 0.5]}] $y
$encoder addPoint [expr {$x + [dbu 0.5]}] $y
$encoder end
write_def $folder/obstruction.def
restore_wire $trunk $copy
puts $faults "obstruction [plain [$trunk getName]] wire tapered;um  [plain [$macro getName]] (obstruction)"
puts "obstruction: 1 um of [plain [$trunk getName]] on met3 0.45 um above a met3 obstruction of [plain [$macro getName]] at x [um $x]"

# Trunk metal beside a macro pin, at the double spacing, which must pass, and at single
# spacing
# Both are 1 um of trunk met3 or met4 under the rule, on the layer of a macro's signal
# pin, standing out from one side of the pin 0.6 um and 0.45 um away, beside the pin's
# middle or just past either end of that side. Every pin is connected and its own wire
# leaves it outward, so the place is the first where the metal at 0.6 um has nothing
# within 0.6 um and the metal at 0.45 um has only the pin's net, with the pin closest, as
# the report measures it. Met4 stays off the reserved tracks. All candidates are measured
# at once as special wiring of a probe net.
set reserved [reserved_tracks]
set length [dbu 1.0]
set probe [odb::dbNet_create [block] macro_pin_probe]
set probe_wire [odb::dbSWire_create $probe ROUTED]
set candidates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set owner [$iterm getNet]
    set pin_name [expr {$owner eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$owner getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ni {met3 met4}} {
        continue
      }
      set rule_width [[$rule getLayerRule $layer] getWidth]
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] p0 q0 p1 q1
      foreach side {east west north south} {
        lassign [expr {$side in {east west} ? [list $q0 $q1] : [list $p0 $p1]}] low high
        set middle [expr {($low + $high - $rule_width) / 2}]
        foreach across [list [expr {$low - $rule_width}] $middle $high] {
          set boxes {}
          foreach gap [list [expr {2 * [$layer getSpacing]}] [dbu 0.45]] {
            switch $side {
              east {set box [list [expr {$p1 + $gap}] $across [expr {$p1 + $gap + $length}] [expr {$across + $rule_width}]]}
              west {set box [list [expr {$p0 - $gap - $length}] $across [expr {$p0 - $gap}] [expr {$across + $rule_width}]]}
              north {set box [list $across [expr {$q1 + $gap}] [expr {$across + $rule_width}] [expr {$q1 + $gap + $length}]]}
              south {set box [list $across [expr {$q0 - $gap - $length}] [expr {$across + $rule_width}] [expr {$q0 - $gap}]]}
            }
            lappend boxes $box
            odb::dbSBox_create $probe_wire $layer {*}$box STRIPE
          }
          lappend candidates [list [$layer getName] $pin_name {*}$boxes]
        }
      }
    }
  }
}
set near [dict create]
foreach pair [trunk_spacing [list $probe] {met3 met4} [expr {2 * [$met3 getSpacing]}] [dict create]] {
  lassign $pair - layer - - x0 y0 x1 y1 other other_kind a0 b0 a1 b1 distance
  dict lappend near [list $layer $x0 $y0 $x1 $y1] [list $other $other_kind $distance]
}
odb::dbNet_destroy $probe
set beside ""
foreach candidate $candidates {
  lassign $candidate layer_name pin_name pass fail
  set key [list $layer_name {*}$fail]
  if {($layer_name eq "met4" && ([on_reserved_track [lindex $pass 0] [lindex $pass 2] $reserved]
      || [on_reserved_track [lindex $fail 0] [lindex $fail 2] $reserved]))
      || [dict exists $near [list $layer_name {*}$pass]] || ![dict exists $near $key]} {
    continue
  }
  set pin_distance ""
  set other_distance ""
  foreach item [dict get $near $key] {
    lassign $item other other_kind distance
    if {$other ne $pin_name} {
      set pin_distance ""
      break
    }
    if {$other_kind eq "macro pin"} {
      set pin_distance [expr {$pin_distance eq "" ? $distance : min($pin_distance, $distance)}]
    } else {
      set other_distance [expr {$other_distance eq "" ? $distance : min($other_distance, $distance)}]
    }
  }
  if {$pin_distance ne "" && ($other_distance eq "" || $pin_distance < $other_distance)} {
    set beside $candidate
    break
  }
}
if {$beside eq ""} {
  error "no macro pin with room for trunk metal at the double spacing beside it"
}
lassign $beside layer_name pin_name pass fail
set layer [$tech findLayer $layer_name]
foreach {fault box} [list pinpass $pass macropin $fail] {
  lassign $box x0 y0 x1 y1
  set half_width [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
  set copy [saved_wire $trunk]
  set encoder [odb::dbWireEncoder]
  $encoder append [$trunk getWire]
  $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
  if {$x1 - $x0 > $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    $encoder addPoint [expr {$x0 + $half_width}] $y
    $encoder addPoint [expr {$x1 - $half_width}] $y
  } else {
    set x [expr {($x0 + $x1) / 2}]
    $encoder addPoint $x [expr {$y0 + $half_width}]
    $encoder addPoint $x [expr {$y1 - $half_width}]
  }
  $encoder end
  write_def $folder/$fault.def
  restore_wire $trunk $copy
  puts "$fault: 1 um of [plain [$trunk getName]] on $layer_name at x [um $x0]-[um $x1] y [um $y0]-[um $y1], beside the pin of\
    [plain $pin_name]"
}
puts $faults "pinpass [plain [$trunk getName]]"
puts $faults "macropin [plain [$trunk getName]] wire;0.450 um  [plain $pin_name] (macro pin)"

# A signal net that carries the trunk rule, outside every clock tree
set ruled ""
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "SIGNAL" && [regexp {^[A-Za-z0-9_]+$} [$net getName]]
      && [$net getBTerms] eq {}} {
    set ruled $net
    break
  }
}
if {$ruled eq ""} {
  error "no signal net without a rule"
}
$ruled setNonDefaultRule $rule
write_def $folder/ruled.def
$ruled setNonDefaultRule NULL
puts $faults "ruled [plain [$ruled getName]]"
puts "ruled: [plain [$ruled getName]] given [$rule getName]"

# A clock trunk with the double-spacing rule but a long met2 run
set rule [odb::dbTechNonDefaultRule_create [block] trunk_double_space]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set net [[[block] findBTerm hclk] getNet]
$net setNonDefaultRule $rule
set pin [[lindex [[[block] findBTerm hclk] getBPins] 0] getBBox]
set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint $px $py
$encoder addPoint $px [expr {$py - [dbu 10.0]}]
$encoder addTechVia [$tech findVia M2M3_PR]
$encoder addPoint [expr {$px - [dbu 20.0]}] [expr {$py - [dbu 10.0]}]
$encoder end
write_def $folder/trunk.def
puts $faults "trunk [plain [$net getName]]"
puts "trunk: [plain [$net getName]] with [$rule getName] and 20 um of met2"

close $faults
