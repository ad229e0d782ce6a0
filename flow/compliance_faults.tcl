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
# 6 um or more that was written under the trunk rule, one wire width and one minimum spacing
# above its centre line, so that the two stand the default spacing apart.
set met3 [$tech findLayer met3]
set width [$met3 getWidth]
set spacing [$met3 getSpacing]
set segment ""
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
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
puts $faults "spacing [plain [$trunk getName]] spacing_fault"
puts "spacing: spacing_fault on met3 at y [um $y], [um $spacing] um above [plain [$trunk getName]] from x [um $x0] to [um $x1]"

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
puts $faults "taper [plain [$trunk getName]] [plain [$signal getName]]"
puts "taper: 1 um of [plain [$trunk getName]] without its rule on met3 at y [um $y], [um $spacing] um above\
  [plain [$signal getName]] at x [um $middle]"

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
