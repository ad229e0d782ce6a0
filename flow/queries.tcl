# Database queries shared by the flow and its checks

# Placed layout from a DEF, for the checks and pictures that run outside the flow
proc read_layout {def} {
  foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Reserved met4 tracks
# Every fifth track, counted from the first one inside the core, is kept for the chip's
# wires over the block. Returns the first reserved track, the period and half the layer's
# width, in DBU.
proc reserved_tracks {} {
  set layer [[ord::get_db_tech] findLayer $::reserved_track_layer]
  set xs [[[block] findTrackGrid $layer] getGridX]
  set core_x [[[block] getCoreArea] xMin]
  set first [lsearch -exact -integer -sorted -bisect $xs $core_x]
  if {[lindex $xs $first] < $core_x} {
    incr first
  }
  set index [expr {$first + $::reserved_track_index}]
  set pitch [expr {[lindex $xs [expr {$first + 1}]] - [lindex $xs $first]}]
  set start [lindex $xs $index]
  set period [expr {$pitch * $::reserved_track_period}]
  while {$start - $period >= 0} {
    set start [expr {$start - $period}]
  }
  return [list $start $period [expr {[$layer getWidth] / 2}]]
}

# A shape from x0 to x1 lies on a reserved track when a minimum-width wire on the track
# would touch it.
proc on_reserved_track {x0 x1 reserved} {
  lassign $reserved start period half
  set step [expr {int(ceil(double($x0 - $half - $start) / $period))}]
  set track [expr {$start + $step * $period}]
  if {$track == $x0 - $half} {
    incr track $period
  }
  return [expr {$track < $x1 + $half}]
}

# Master shape in placed coordinates
# Orientation as in DEF, then the shift that takes the turned outline onto the instance's
# box. Written out rather than through dbTransform, whose apply the checks' OpenROAD does
# not take from Tcl.
proc placed_rect {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1 0 0 [$master getWidth] [$master getHeight]] {
    switch [$inst getOrient] {
      R0 {lappend corners $x $y}
      R90 {lappend corners [expr {-$y}] $x}
      R180 {lappend corners [expr {-$x}] [expr {-$y}]}
      R270 {lappend corners $y [expr {-$x}]}
      MY {lappend corners [expr {-$x}] $y}
      MX {lappend corners $x [expr {-$y}]}
      MYR90 {lappend corners [expr {-$y}] [expr {-$x}]}
      MXR90 {lappend corners $y $x}
    }
  }
  lassign $corners a0 b0 a1 b1 c0 d0 c1 d1
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - min($c0, $c1)}]
  set dy [expr {[$box yMin] - min($d0, $d1)}]
  return [list [expr {min($a0, $a1) + $dx}] [expr {min($b0, $b1) + $dy}] [expr {max($a0, $a1) + $dx}] \
    [expr {max($b0, $b1) + $dy}]]
}

# Macro pin escapes
# A pin leaves its macro on met4, so where a met4 pin stands on a reserved track, or closer
# to it than the met4 spacing, the track's obstruction leaves a window outside the macro.
# At a pin on a horizontal edge the escape runs along the track, and the window is the
# escape depth beyond the edge. At a pin on a vertical edge (a turned macro) the escape runs
# across the tracks, and the window is the pin's own span along the track, widened by the
# spacing, on each hit track outside the macro. Returns windows {x y0 y1} in DBU: the
# reserved track at x is open from y0 to y1.
proc escape_windows {} {
  lassign [reserved_tracks] start period half
  set layer [[ord::get_db_tech] findLayer $::reserved_track_layer]
  set reach [expr {$half + [$layer getSpacing]}]
  set depth [dbu $::reserved_escape_depth]
  set windows {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne $::reserved_track_layer} {
            continue
          }
          lassign [placed_rect $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x0 y0 x1 y1
          set vertical_edge [expr {$x0 == [$box xMin] || $x1 == [$box xMax]}]
          set bottom [expr {$y0 + $y1 < [$box yMin] + [$box yMax]}]
          set step [expr {int(ceil(double($x0 - $reach - $start) / $period))}]
          for {set track [expr {$start + $step * $period}]} {$track < $x1 + $reach} {incr track $period} {
            if {$track <= $x0 - $reach} {
              continue
            }
            if {$vertical_edge} {
              if {$track + $half <= [$box xMin] || $track - $half >= [$box xMax]} {
                lappend windows [list $track [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
              }
            } elseif {$bottom} {
              lappend windows [list $track [expr {[$box yMin] - $depth}] [$box yMin]]
            } else {
              lappend windows [list $track [$box yMax] [expr {[$box yMax] + $depth}]]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $windows]
}

# Macros by master and by the index in their name
# The index is the first number after the first of the keys found in the name.
proc find_macros {master pattern keys} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    set index ""
    foreach key $keys {
      if {[regexp "${key}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        break
      }
    }
    if {![string match $pattern $name] || $index eq ""} {
      error "macro $name of $master does not match $pattern"
    }
    lappend found [list [scan $index %d] $inst]
  }
  set found [lsort -integer -index 0 $found]
  set expected 0
  foreach pair $found {
    if {[lindex $pair 0] != $expected} {
      error "$master: indices [lmap p $found {lindex $p 0}] are not 0 to [expr {[llength $found] - 1}]"
    }
    incr expected
  }
  return [lmap pair $found {lindex $pair 1}]
}

# Padded masters
# Scan flops and cells with five or more signal pins keep one clear site on each side. The
# masters come from the library's pin lists, so new drive strengths are covered too.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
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
      if {$scan || $signals >= $::padding_min_signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Clock port behind a clock pin
# Walks back from a net through buffers, inverters and clock gates to the port that drives
# it; returns an empty string where the walk meets any other cell.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK A}} {
        set next [$iterm getNet]
      } elseif {$pin ni {GATE SCE TE}} {
        return ""
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan flops and their chain pins
proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

# Plan regions
# The history banks stand in one row on the south edge and the coefficient macros in one row
# on the north edge. The lane tiles run from the coefficient row down into the strip and meet
# in the middle of the columns between coefficient macros; the east column, east of the last
# coefficient macro, holds the AHB front end. The history blocks reach a band's depth above
# the history halo, and the clock channel between banks 1 and 2 is a region of its own.
proc plan_regions {} {
  set history [find_macros $::history_master $::history_pattern $::history_keys]
  set coefficient [find_macros $::coefficient_master $::coefficient_pattern $::coefficient_keys]
  set core [[block] getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
  lassign [lmap inst $history {$inst getBBox}] bank0 bank1 bank2 bank3
  lassign [lmap inst $coefficient {$inst getBBox}] lane0 lane1 lane2
  set history_top 0
  foreach bank [list $bank0 $bank1 $bank2 $bank3] {
    set history_top [expr {max($history_top, [$bank yMax])}]
  }
  set split [expr {$history_top + [dbu $::macro_halo] + [dbu $::history_band_depth]}]
  set edge1 [expr {([$lane0 xMax] + [$lane1 xMin]) / 2}]
  set edge2 [expr {([$lane1 xMax] + [$lane2 xMin]) / 2}]
  return [list \
    "lane tile 1" [list $x0 $split $edge1 $y1] \
    "lane tile 2" [list $edge1 $split $edge2 $y1] \
    "lane tile 3" [list $edge2 $split [$lane2 xMax] $y1] \
    "east column" [list [$lane2 xMax] $split $x1 $y1] \
    "south-west block" [list $x0 $y0 [$bank1 xMax] $split] \
    "south-east block" [list [$bank2 xMin] $y0 $x1 $split] \
    "clock channel" [list [$bank1 xMax] $y0 [$bank2 xMin] $split]]
}

proc overlap {box x0 y0 x1 y1} {
  lassign $box a0 b0 a1 b1
  set width [expr {min($a1, $x1) - max($a0, $x0)}]
  set height [expr {min($b1, $y1) - max($b0, $y0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Cell area, padded cell area and row area of each plan region, in square microns
proc region_density {padded_masters} {
  set regions [plan_regions]
  set site [[[lindex [[block] getRows] 0] getSite] getWidth]
  set scale [expr {1.0 / [[block] getDbUnitsPerMicron] ** 2}]
  set result [dict create]
  dict for {name box} $regions {
    dict set result $name [dict create cells 0.0 padded 0.0 rows 0.0 open 0.0]
  }
  set blockages [lmap blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict for {name region} $regions {
      lassign $region a0 b0 a1 b1
      set c0 [expr {max($a0, [$box xMin])}]
      set d0 [expr {max($b0, [$box yMin])}]
      set c1 [expr {min($a1, [$box xMax])}]
      set d1 [expr {min($b1, [$box yMax])}]
      if {$c1 <= $c0 || $d1 <= $d0} {
        continue
      }
      set area [expr {$scale * ($c1 - $c0) * ($d1 - $d0)}]
      set free $area
      foreach blockage $blockages {
        set free [expr {$free - $scale * [overlap $blockage $c0 $d0 $c1 $d1]}]
      }
      dict with result $name {
        set rows [expr {$rows + $area}]
        set open [expr {$open + $free}]
      }
    }
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 b0 a1 b1
    set pad [expr {[dict exists $padded_masters [[$inst getMaster] getName]] ? $site * $::padding_sites : 0}]
    dict for {name region} $regions {
      set area [overlap $region $a0 $b0 $a1 $b1]
      if {$area == 0} {
        continue
      }
      dict with result $name {
        set cells [expr {$cells + $scale * $area}]
        set padded [expr {$padded + $scale * [overlap $region [expr {$a0 - $pad}] $b0 [expr {$a1 + $pad}] $b1]}]
      }
    }
  }
  return $result
}

# Cells of each unit
# Registers and clock gates keep their hierarchical names through synthesis, the gates
# between them do not. Each unnamed cell joins the unit of the nearest named cell that it
# feeds, found by a breadth-first walk back from all named cells at once. Named cells that
# match no pattern stop the walk too, so logic that feeds another unit stays out.
proc unit_cells {patterns} {
  set label [dict create]
  set front {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first . $name] < 0} {
      continue
    }
    set unit ""
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set unit member
        break
      }
    }
    dict set label $inst $unit
    lappend front $inst
  }
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      set unit [dict get $label $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && ![dict exists $label $source]} {
            dict set label $source $unit
            lappend next $source
          }
        }
      }
    }
    set front $next
  }
  set members {}
  dict for {inst unit} $label {
    if {$unit ne "" && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  return $members
}

# Units of the flat netlist
# Registers keep their RTL names, gates don't. Each register belongs to the first unit in
# the settings' unit_patterns whose pattern matches its name, and each gate to the unit of
# the nearest register that it feeds: all units grow backwards through the drivers of
# their cells' inputs one level at a time, and a gate goes to the first unit that reaches
# it, in the settings' order. Returns a dict of instance to unit, without macros, taps and
# cells that no unit reaches.
proc unit_labels {} {
  set label [dict create]
  set front {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {unit pattern} $::unit_patterns {
      if {[regexp $pattern $name]} {
        dict set label $inst $unit
        lappend front $inst
        break
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      set unit [dict get $label $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && ![dict exists $label $source] && ![[$source getMaster] isBlock]
              && [[$source getMaster] getType] eq "CORE"} {
            dict set label $source $unit
            lappend next $source
          }
        }
      }
    }
    set front $next
  }
  return $label
}

# Wire segments, via shapes and patches of a net
# Each item is {layer x0 y0 x1 y1 kind ruled} in DBU: the footprint of a segment with its
# width and end extensions (kind wire), of one via layer (via) or of a patch that the router
# added (patch). Ruled is 1 for a segment or via of a path written under the net's
# non-default rule, 0 for one written without it (default rule, or a tapered part).
# The decoder names a patch but gives its offsets only through reference arguments, which
# Tcl can't pass, so they are read from the wire's own opcode stream, where each patch is
# the opcode 14 with its four offsets, in the decoder's order.
proc wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
      incr index 3
    }
  }
  return $patches
}

proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rule [$net getNonDefaultRule]
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set ruled 0
  set previous {}
  set patches {}
  set patch_count -1
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set ruled 0
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
      set ruled 1
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      # A point may carry its own end extension; otherwise a wire ends half its width past
      # the point.
      set values [expr {$op == $odb::dbWireDecoder_POINT_EXT ? [$decoder getPoint_ext] : [$decoder getPoint]}]
      set point [lrange $values 0 1]
      set extension [expr {[llength $values] > 2 ? [lindex $values 2] : ""}]
      if {$previous ne {} && $previous ne $point} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set half [expr {$width / 2}]
        set start [expr {$previous_extension eq "" ? $half : $previous_extension}]
        set end [expr {$extension eq "" ? $half : $extension}]
        if {$x0 == $x1} {
          lassign [expr {$y0 < $y1 ? [list $start $end] : [list $end $start]}] low high
          lappend shapes [list [$layer getName] [expr {$x0 - $half}] [expr {min($y0, $y1) - $low}] \
            [expr {$x0 + $half}] [expr {max($y0, $y1) + $high}] wire $ruled]
        } else {
          lassign [expr {$x0 < $x1 ? [list $start $end] : [list $end $start]}] low high
          lappend shapes [list [$layer getName] [expr {min($x0, $x1) - $low}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $high}] [expr {max($y0, $y1) + $half}] wire $ruled]
        }
      }
      set previous $point
      set previous_extension $extension
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$previous ne {}} {
        lassign $previous x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
            lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via $ruled]
          }
        }
        set previous_extension ""
      }
      # The path goes on in the via's other layer, at that layer's width or its rule's.
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$ruled && $rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set width [$layer_rule getWidth]
        }
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$patch_count < 0} {
        set patches [wire_patches $wire]
        set patch_count [llength $patches]
      }
      if {$patches eq {} || $previous eq {}} {
        error "[$net getName]: a patch that the wire's opcodes do not hold or that has no point"
      }
      set patches [lassign $patches patch]
      lassign $patch a0 b0 a1 b1
      lassign $previous x y
      lappend shapes [list [$layer getName] [expr {$x + min($a0, $a1)}] [expr {$y + min($b0, $b1)}] \
        [expr {$x + max($a0, $a1)}] [expr {$y + max($b0, $b1)}] patch $ruled]
    }
  }
  if {$patches ne {}} {
    error "[$net getName]: [llength $patches] of $patch_count patches in the wire's opcodes were not decoded"
  }
  return $shapes
}

# Connected pieces of metal on one layer
# Shapes that touch or overlap form one piece, so that a run that the router split into
# several segments, or that ends in via pads, is measured whole. Returns the bounding box
# {x0 y0 x1 y1} of each piece.
proc layer_pieces {shapes layer_name} {
  set boxes [lmap shape $shapes {expr {[lindex $shape 0] eq $layer_name ? [lrange $shape 1 4] : [continue]}}]
  set count [llength $boxes]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group $index
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] a0 b0 a1 b1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] c0 d0 c1 d1
      if {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1} {
        set root_i [piece_root group $i]
        set root_j [piece_root group $j]
        if {$root_i != $root_j} {
          lset group $root_j $root_i
        }
      }
    }
  }
  set pieces [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set root [piece_root group $i]
    lassign [lindex $boxes $i] x0 y0 x1 y1
    if {[dict exists $pieces $root]} {
      lassign [dict get $pieces $root] p0 q0 p1 q1
      dict set pieces $root [list [expr {min($p0, $x0)}] [expr {min($q0, $y0)}] [expr {max($p1, $x1)}] [expr {max($q1, $y1)}]]
    } else {
      dict set pieces $root [list $x0 $y0 $x1 $y1]
    }
  }
  return [dict values $pieces]
}

proc piece_root {group_name index} {
  upvar 1 $group_name group
  while {[lindex $group $index] != $index} {
    set index [lindex $group $index]
  }
  return $index
}

# Shapes of a net's special wiring on routing layers, {layer x0 y0 x1 y1} in DBU, via
# layers included
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

# Edge-to-edge distance of two boxes in DBU: the straight line between their nearest
# points, 0 where they touch or overlap.
proc box_distance {a0 b0 a1 b1 c0 d0 c1 d1} {
  set dx [expr {max(0, max($a0, $c0) - min($a1, $c1))}]
  set dy [expr {max(0, max($b0, $d0) - min($b1, $d1))}]
  return [expr {hypot($dx, $dy)}]
}

# Metal of anything else near trunk wire
# Finds each pair of a trunk net's shape on one of the given layers and a shape of anything
# else on the same layer that stand closer than reach (DBU) edge to edge. A trunk's shapes
# are its wire, via pads and patches (net_shapes) and its special wiring. Anything else is
# every other net's shapes of the same kinds, trunks and supplies too, the pins of macros
# and ports, and the obstructions of macros and cells. Shapes are sorted into square bins
# of the given size first. Returns items
#   {net layer kind ruled x0 y0 x1 y1 other other_kind a0 b0 a1 b1 distance}
# where kind is wire, via, patch or special, other is the other net's name (the instance's
# for an obstruction), and other_kind comes from the kinds dict (net to kind), or is
# "signal", "supply", "macro pin", "port" or "obstruction".
proc trunk_spacing {trunks layer_names reach kinds {bin 4000}} {
  set trunk_shapes {}
  set bins [dict create]
  foreach net $trunks {
    set shapes [net_shapes $net]
    foreach shape [special_shapes $net] {
      lappend shapes [list {*}$shape special 1]
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni $layer_names} {
        continue
      }
      set index [llength $trunk_shapes]
      lappend trunk_shapes [list $net {*}$shape]
      for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
          dict lappend bins "$layer $bx $by" $index
        }
      }
    }
  }
  set found {}
  # Tests one shape of something else against the trunk shapes in its bins
  set test {
    if {$layer in $layer_names} {
      set near [dict create]
      for {set bx [expr {$a0 / $bin}]} {$bx <= $a1 / $bin} {incr bx} {
        for {set by [expr {$b0 / $bin}]} {$by <= $b1 / $bin} {incr by} {
          if {[dict exists $bins "$layer $bx $by"]} {
            foreach index [dict get $bins "$layer $bx $by"] {
              dict set near $index 1
            }
          }
        }
      }
      foreach index [dict keys $near] {
        lassign [lindex $trunk_shapes $index] net - x0 y0 x1 y1 kind ruled
        if {$net eq $owner} {
          continue
        }
        set distance [box_distance $x0 $y0 $x1 $y1 $a0 $b0 $a1 $b1]
        if {$distance < $reach} {
          lappend found [list [$net getName] $layer $kind $ruled $x0 $y0 $x1 $y1 $other_name $other_kind \
            $a0 $b0 $a1 $b1 $distance]
        }
      }
    }
  }
  foreach net [[block] getNets] {
    set owner $net
    set other_name [$net getName]
    if {[dict exists $kinds $net]} {
      set other_kind [dict get $kinds $net]
    } elseif {[$net getSigType] in {POWER GROUND}} {
      set other_kind supply
    } else {
      set other_kind signal
    }
    foreach shape [concat [net_shapes $net] [special_shapes $net]] {
      lassign $shape layer a0 b0 a1 b1
      eval $test
    }
  }
  foreach bterm [[block] getBTerms] {
    set owner [$bterm getNet]
    set other_name [$bterm getName]
    set other_kind port
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 b0 a1 b1
        eval $test
      }
    }
  }
  # Pins and obstructions of cells; masters without shapes on the layers are passed over
  set masters [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $masters $master]} {
      set on_layers 0
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layer_names} {
          set on_layers 1
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layer_names} {
              set on_layers 1
            }
          }
        }
      }
      dict set masters $master $on_layers
    }
    if {![dict get $masters $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set owner [$iterm getNet]
      set other_name [expr {$owner eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$owner getName]}]
      set other_kind [expr {[$iterm getSigType] in {POWER GROUND} ? "supply pin" : "macro pin"}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer_object rect
        set layer [$layer_object getName]
        lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] a0 b0 a1 b1
        eval $test
      }
    }
    set owner ""
    set other_name [$inst getName]
    set other_kind obstruction
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      lassign [placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 b0 a1 b1
      eval $test
    }
  }
  return $found
}
