# Hand-built tree of clk
# Items are {x y weight iterm}: a sink pin, or the input pin of a leaf driver that stands
# for its sinks.
proc sink_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y 1 $iterm]
}

proc item_spread {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Two halves of equal weight, cut across the longer side
proc item_halves {items} {
  lassign [item_spread $items] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  set sum 0
  set cut 0
  foreach item $items {
    if {$cut > 0 && 2 * ($sum + [lindex $item 2] / 2.0) > $total} {
      break
    }
    incr sum [lindex $item 2]
    incr cut
  }
  set cut [expr {min(max($cut, 1), [llength $items] - 1)}]
  return [list [lrange $items 0 $cut-1] [lrange $items $cut end]]
}

# Leaf clusters are cut until each one's estimated load, pins and wire, fits one leaf
# driver. The wire of a net over n pins in a box is taken as 0.7 sqrt(n area) plus half
# the box's perimeter.
proc leaf_load {items {pin_load ""}} {
  if {$pin_load eq ""} {
    set pin_load $::clock_sink_load
  }
  lassign [item_spread $items] dx dy
  set count [llength $items]
  set wire [expr {0.7 * sqrt($count * [um $dx] * [um $dy]) + ([um $dx] + [um $dy]) / 2.0}]
  return [expr {$count * $pin_load + $wire * $::clock_wire_load}]
}

proc leaf_clusters {items size load} {
  if {[llength $items] == 1 || ([llength $items] <= $size && [leaf_load $items] <= $load)} {
    return [list $items]
  }
  set clusters {}
  foreach half [item_halves $items] {
    lappend clusters {*}[leaf_clusters $half $size $load]
  }
  return $clusters
}

# Weighted median, the point that splits each axis' weight in two
proc item_middle {items} {
  set middle {}
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $items]
    set total 0
    foreach item $sorted {
      incr total [lindex $item 2]
    }
    set sum 0
    foreach item $sorted {
      incr sum [lindex $item 2]
      if {2 * $sum >= $total} {
        lappend middle [lindex $item $axis]
        break
      }
    }
  }
  return $middle
}

# A net is named after its driver with _net added, since a Verilog netlist can't give a
# cell and a net the same name.
proc clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Taps
# Each level splits its share of the leaf drivers into four or eight parts of equal count
# and puts a buffer at the middle of each. At the upper levels the buffer moves part of the
# way back towards its parent, which shortens the parent's net, whose wire every branch
# below shares.
proc build_taps {items depth net prefix parent {level 0}} {
  if {$depth == 0} {
    foreach item $items {
      move_pin [lindex $item 3] $net
    }
    return
  }
  set groups [list $items]
  set halvings [expr {int(round(log([lindex $::clock_tap_branching $level]) / log(2)))}]
  for {set step 0} {$step < $halvings} {incr step} {
    set next {}
    foreach group $groups {
      if {[llength $group] > 1} {
        lappend next {*}[item_halves $group]
      } else {
        lappend next $group
      }
    }
    set groups $next
  }
  set index 0
  foreach group $groups {
    lassign [item_middle $group] x y
    set pull [lindex $::clock_tap_pull $level]
    if {$pull ne ""} {
      lassign $parent px py
      set x [expr {int($x + $pull * ($px - $x))}]
      set y [expr {int($y + $pull * ($py - $y))}]
    }
    set name ${prefix}_$index
    set tap [clock_cell $::clock_tap_buffer $name $x $y]
    set out [clock_net ${name}_net]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $out
    incr ::clock_taps
    build_taps $group [expr {$depth - 1}] $out $name [list $x $y] [expr {$level + 1}]
    incr index
  }
}

proc build_clock_tree {port} {
  set root_net [[block] findNet $port]
  $root_net setSigType CLOCK
  set gates {}
  set free {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      lappend gates [$iterm getInst]
    } else {
      lappend free [sink_item $iterm]
    }
  }

  # Leaf drivers
  # Ungated sinks get a buffer for each cluster. A clock gate is copied for each cluster of
  # its registers, and each copy drives its cluster directly, so that a gated register
  # sits exactly as deep as an ungated one.
  set leaves {}
  set sizes {}
  set index 0
  foreach cluster [leaf_clusters $free $::clock_leaf_size $::clock_leaf_load] {
    lassign [item_middle $cluster] x y
    set name ${port}_leaf_$index
    set buffer [clock_cell $::clock_leaf_buffer $name $x $y]
    set out [clock_net ${name}_net]
    foreach item $cluster {
      move_pin [lindex $item 3] $out
    }
    [$buffer findITerm X] connect $out
    lappend leaves [list $x $y 1 [$buffer findITerm A]]
    lappend sizes [llength $cluster]
    incr index
  }
  set buffers $index
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      sink_item $iterm
    }]
    set clusters [leaf_clusters $sinks $::clock_leaf_size $::clock_gate_load]
    $gate swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
    set copy 0
    foreach cluster $clusters {
      lassign [item_middle $cluster] x y
      if {$copy == 0} {
        set cell $gate
        set box [$gate getBBox]
        $gate setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
        set out $gated
      } else {
        set cell [clock_cell $::clock_gate_cell "[$gate getName]_copy_$copy" $x $y]
        foreach pin {GATE SCE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set out [clock_net "[$gated getName]_copy_$copy"]
        [$cell findITerm GCLK] connect $out
        foreach item $cluster {
          move_pin [lindex $item 3] $out
        }
        incr copies
      }
      lappend leaves [list $x $y 1 [$cell findITerm CLK]]
      lappend sizes [llength $cluster]
      incr copy
    }
  }
  set histogram [dict create]
  foreach size $sizes {
    dict incr histogram [expr {$size / 4 * 4}]
  }
  puts "$port: leaf clusters by sinks (from, count): [lsort -integer -stride 2 -index 0 $histogram]"
  puts "$port: [llength $free] ungated sinks under $buffers leaf buffers, [llength $gates] clock gates with $copies copies,\
    [llength $leaves] leaf drivers"

  # Root at the pin, then the levels of taps
  set depth [llength $::clock_tap_branching]
  set pin [lindex [[lindex [$root_net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set core [[block] getCoreArea]
  set y [expr {max([$box yMin], [$core yMin] + [dbu [expr {2 * $::macro_halo}]])}]
  set root [clock_cell $::clock_root_buffer ${port}_root $x $y]
  set trunk [clock_net ${port}_root_net]
  foreach item $leaves {
    [lindex $item 3] disconnect
  }
  [$root findITerm A] connect $root_net
  [$root findITerm X] connect $trunk

  # Channel mouth
  # The pin sits at the foot of the channel between the history banks, so the first taps
  # gather towards the channel's mouth at the top of the bank row, where a trunk buffer
  # takes over from the root. Pulled towards the root instead, they landed in the bank
  # columns.
  set mouth $y
  foreach inst [find_macros $::history_master $::history_pattern $::history_keys] {
    set mouth [expr {max($mouth, [[$inst getBBox] yMax] + [dbu $::macro_halo])}]
  }
  if {$::clock_trunk_buffer ne ""} {
    set buffer [clock_cell $::clock_trunk_buffer ${port}_trunk $x $mouth]
    [$buffer findITerm A] connect $trunk
    set trunk [clock_net ${port}_trunk_net]
    [$buffer findITerm X] connect $trunk
  }
  set ::clock_taps 0
  build_taps $leaves $depth $trunk ${port}_tap [list $x $mouth]
  puts "$port: root at the pin, trunk to [um $mouth] um, $depth levels of taps ($::clock_taps buffers), then the leaf drivers"
}

# Balancing at the last taps
# Most of the skew lies between the last taps, whose nets differ in length, and little
# under each one. The latest sink under each last tap is held to the tree's latest before
# balancing. A tap further ahead than a delay buffer's step gets one in front of it, a
# short way towards its parent, since a trunk net between neighbouring cells could only
# reach its pins through met1 and met2. One ahead by more than the window steps one size
# down where its load keeps the slew at the leaves low, or else gets the delay buffer once
# it is ahead by more than the least delay. Each round
# acts once on a tap, so that no tap overshoots the target.
proc balance_taps {port rounds window step {parasitics placement} {prefix ""}} {
  set delays 0
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$parasitics ne "extracted"} {
      estimate_parasitics -$parasitics
    }
    set taps [dict create]
    dict for {inst arrival} [leaf_arrivals $port] {
      set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      set tap [net_driver [$input getNet]]
      if {![dict exists $taps $tap] || [dict get $taps $tap] < $arrival} {
        dict set taps $tap $arrival
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $taps]]
    if {$target eq ""} {
      set target $latest
    }
    set delayed 0
    set smaller 0
    dict for {tap arrival} $taps {
      set early [expr {$target - $arrival}]
      set index [lsearch $::clock_tap_sizes [[$tap getMaster] getName]]
      set smaller_fits [expr {$index > 0 && [tap_load $tap] <= $::clock_small_tap_load}]
      if {$early > $step || ($early > $window && !$smaller_fits && $early > $::clock_balance_delay_least)} {
        # A tap delayed before gets the new buffer in front of its first delay buffer, so
        # that the chain runs back towards the parent instead of stacking trunk cells.
        set front $tap
        while {[regexp "^${port}_delay_" [[net_driver [[$front findITerm A] getNet]] getName]]} {
          set front [net_driver [[$front findITerm A] getNet]]
        }
        set input [$front findITerm A]
        lassign [cell_middle $front] x y
        lassign [cell_middle [net_driver [$input getNet]]] px py
        set name ${port}_delay_$prefix$delays
        set distance [expr {max(abs($px - $x) + abs($py - $y), 1)}]
        set share [expr {min(1.0, double([dbu $::clock_delay_offset]) / $distance)}]
        set delay [clock_cell $::clock_delay_buffer $name [expr {int($x + $share * ($px - $x))}] \
          [expr {int($y + $share * ($py - $y))}]]
        set net [clock_net ${name}_net]
        [$delay findITerm A] connect [$input getNet]
        move_pin $input $net
        [$delay findITerm X] connect $net
        incr delays
        incr delayed
      } elseif {$early > $window && $smaller_fits} {
        $tap swapMaster [[ord::get_db] findMaster [lindex $::clock_tap_sizes [expr {$index - 1}]]]
        incr smaller
      }
    }
    puts [format "tap balance, round %d: target %.3f ns, latest sink %.3f ns, %d taps delayed, %d a size smaller" \
      $round $target $latest $delayed $smaller]
  }
}

proc leaf_arrivals {port} {
  set leaf_of [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni [list $::clock_leaf_buffer $::clock_gate_cell]} {
      continue
    }
    set out [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    if {[$out getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$out getNet] getITerms] {
      if {[$sink isInputSignal]} {
        dict set leaf_of [string map {\\ ""} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] $inst
      }
    }
  }
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $port] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {![string is double -strict $arrival] || $arrival < -1e6 || ![dict exists $leaf_of $name]} {
      continue
    }
    set inst [dict get $leaf_of $name]
    if {![dict exists $arrivals $inst] || [dict get $arrivals $inst] < $arrival} {
      dict set arrivals $inst $arrival
    }
  }
  return $arrivals
}

# Estimated load of a tap's net, with 4 fF for each leaf driver's input
proc tap_load {tap} {
  set items {}
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [sink_item $iterm]
    }
  }
  return [leaf_load $items 4.0]
}

proc cell_middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}
