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
set signal_pin_layers {met2 met3}
set routing_layers {met1 met2 met3 met4}
set chain_domains {clk clk clk clk clk clk clk hclk}

set failures 0
proc check {passed text} {
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

# Settings
check [expr {$macro_halo >= $keepout}] "macro halo $macro_halo um, at least $keepout"
check [expr {$padding_sites >= 1 && $padding_min_signal_pins <= 5}] \
  "padding of $padding_sites site on cells with $padding_min_signal_pins or more signal pins"
check [expr {$signal_layers eq "met1-met4"}] "signal layers $signal_layers"
check [expr {$clock_layers in {met3-met4 met3-met3 met4-met4}}] "clock layers $clock_layers"
check [expr {$scan_chains == [llength $chain_domains]}] "$scan_chains scan chains planned"
check [expr {$reserved_track_period == 5 && $reserved_track_index == 4}] \
  "reserved $reserved_track_layer track index $reserved_track_index mod $reserved_track_period"

set padded_set [dict create]
foreach master [concat [padded_masters] $npc_padded_masters] {
  dict set padded_set $master 1
}

# Utilization and region density
# Both are measured at the first global placement, before repair and the trees, from the
# density report of that stage. Regions count every cell with its padding. Utilization
# counts the netlist's cells alone, without taps, over the rows outside the macros and
# their halos.
set density_report $::env(DENSITY_REPORT)
set handle [open $density_report]
set regions 0
set utilization ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^utilization ([0-9.]+)%} $line -> utilization]} {
    continue
  }
  if {[regexp {^(.+?)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+$} $line -> name density]} {
    set name [string trim $name]
    if {![string match *channel $name] && $name ne "all regions"} {
      check [expr {$density <= $region_limit}] [format "%s at %.1f%% with padding" $name $density]
      incr regions
    }
  }
}
close $handle
check [expr {$regions > 0}] "$regions regions read from $density_report"
check [expr {$utilization ne "" && $utilization <= $utilization_limit}] "utilization $utilization% of the rows"

# Macros
set history [find_macros $history_master $history_pattern $history_keys]
set coefficient [find_macros $coefficient_master $coefficient_pattern $coefficient_keys]
set macros [concat $history $coefficient]
check [expr {[llength $history] == 4 && [llength $coefficient] == 3}] \
  "[llength $history] history and [llength $coefficient] coefficient macros"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}] "$name inside the core"
  check [expr {([$box yMax] - [dbu $macro_top_offset]) % [dbu $macro_top_grid] == 0}] \
    "$name top edge at [um [$box yMax]] um on the $macro_top_grid um grid"
  foreach other $macros {
    if {$other ne $inst && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {*}[lmap side {xMin yMin xMax yMax} {[$other getBBox] $side}]] > 0} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}
foreach inst $history orient {MX MX R0 R0} {
  check [expr {[$inst getOrient] eq $orient}] "[$inst getName] in $orient, found [$inst getOrient]"
}
lassign [lmap inst $history {$inst getBBox}] bank0 bank1 bank2 bank3
# A bank's top edge keeps to the SRAM routing grid, so it may stand up to one grid step
# inside the core edge.
set flush [dbu $macro_top_grid]
check [expr {[$bank0 yMin] - [$core yMin] < $flush && [$bank1 yMin] - [$core yMin] < $flush}] \
  "banks 0 and 1 flush with the south core edge"
check [expr {[$core yMax] - [$bank2 yMax] < $flush && [$core yMax] - [$bank3 yMax] < $flush}] \
  "banks 2 and 3 flush with the north core edge"
check [expr {[$bank0 xMax] < [$bank1 xMin] && [$bank2 xMax] < [$bank3 xMin]}] "banks 0 and 2 west of banks 1 and 3"
set west 0
foreach inst $coefficient {
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in R0, found [$inst getOrient]"
  check [expr {[$box xMin] > $west && [$box yMin] > [$bank0 yMax] && [$box yMax] < [$bank2 yMin]}] \
    "[$inst getName] in the band, east of the lane before it"
  set west [$box xMax]
}

# Keep-outs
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
  check [expr {$inside == 0}] "no cell within $keepout um of [$inst getName] ($inside found)"
}

# Pin sides and layers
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

set misplaced {}
set wrong_layer {}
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
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[pin_edge $box] ne $expected} {
        lappend misplaced "$name ([pin_edge $box])"
      }
      if {[[$box getTechLayer] getName] ni $signal_pin_layers} {
        lappend wrong_layer $name
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
  }
}
check [expr {$misplaced eq {}}] "ports on their plan edges [lrange $misplaced 0 9]"
check [expr {$wrong_layer eq {}}] "signal pins on $signal_pin_layers [lrange $wrong_layer 0 9]"
set clock_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
check [expr {[$clock_box xMin] >= [$bank0 xMax] && [$clock_box xMax] <= [$bank1 xMin]}] \
  "clk at the mouth of the channel between banks 0 and 1"

# Supply layers and reserved tracks
set met4 [[ord::get_db_tech] findLayer $reserved_track_layer]
set reserved [reserved_tracks]
lassign $reserved reserved_start reserved_period track_half
set blocked 0
foreach net [[block] getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {!$supply && $layer ni $routing_layers} {
        check 0 "[$net getName] has a special wire on $layer"
      }
      if {$layer eq $reserved_track_layer && [on_reserved_track [$box xMin] [$box xMax] $reserved]} {
        incr blocked
      }
    }
  }
}
check [expr {$blocked == 0}] "no special wire on a reserved $reserved_track_layer track ($blocked found)"

# Macro pins on reserved tracks are reached by a via from met3 at the pin, so they are
# counted here but are no fault.
set pins_on_tracks 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $met4 && [on_reserved_track [$rect xMin] [$rect xMax] $reserved]} {
        incr pins_on_tracks
      }
    }
  }
}
puts "note  $pins_on_tracks macro $reserved_track_layer pins on reserved tracks"
set covered 0
set expected 0
for {set x $reserved_start} {$x + $track_half <= [$die xMax]} {incr x $reserved_period} {
  set length [$die dy]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $x + $track_half && [$box xMax] > $x - $track_half} {
      set length [expr {$length - [$box getDY]}]
    }
  }
  incr expected $length
}
# Pin escape windows stay open beside the macros, where a macro pin stands on or beside
# the track.
set open 0
set windows [dict create]
foreach window [escape_windows] {
  lassign $window x y0 y1
  dict lappend windows $x [list $y0 $y1]
}
dict for {x spans} $windows {
  set y 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    set y0 [expr {max($y0, $y)}]
    if {$y1 > $y0} {
      incr open [expr {$y1 - $y0}]
      set y $y1
    }
  }
}
set expected [expr {$expected - $open}]
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4 && [$box getDX] == 2 * $track_half} {
    incr covered [$box getDY]
  }
}
check [expr {$covered == $expected}] \
  "reserved tracks closed outside the macros and pin escapes ([um $covered] of [um $expected] um, [um $open] um of escapes)"

# Padding
set rows [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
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
