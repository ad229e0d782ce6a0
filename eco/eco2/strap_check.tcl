# Supply strap check
# A strap is a connected piece of a supply net's met4. The check prints every strap with its
# counts and returns those that break a rule.

set strap_run_limit 30.0

# The straps that join met5 straps along bank halos, where no row runs. Cutting them frees
# met4 beside the clock channel and bank 3 but is not part of this change.
set strap_runs_kept {{VPWR 913.56} {VGND 954.96} {VPWR 1907.16}}

proc via4_rules {} {
  set tech [ord::get_db_tech]
  set rule [$tech findViaGenerateRule M4M5_PR]
  if {$rule eq "NULL"} {
    error "no via generate rule M4M5_PR in the technology LEF"
  }
  set rules [dict create]
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set name [[$layer_rule getLayer] getName]
    if {[$layer_rule hasEnclosure]} {
      dict set rules $name [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
    }
    if {[$layer_rule hasRect]} {
      set rect [$layer_rule getRect]
      dict set rules cut [expr {[$rect xMax] - [$rect xMin]}]
    }
    if {[$layer_rule hasSpacing]} {
      dict set rules pitch [lindex [$layer_rule getSpacing] 1]
    }
  }
  foreach key {met4 met5 cut pitch} {
    if {![dict exists $rules $key]} {
      error "M4M5_PR gives no $key"
    }
  }
  dict set rules space [expr {[dict get $rules pitch] - [dict get $rules cut]}]
  return $rules
}

# Special wiring of a net: wire boxes by layer, and via cuts by cut layer with their centres
proc supply_shapes {net} {
  set shapes [dict create met1 {} met4 {} met5 {} via {} via2 {} via3 {} via4 {}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {[dict exists $shapes $layer]} {
          dict lappend shapes $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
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
        if {$layer ne "NULL" && [$layer getType] eq "CUT" && [dict exists $shapes [$layer getName]]} {
          dict lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $x $y]
        }
      }
    }
  }
  return $shapes
}

proc box_inside {inner boxes} {
  lassign $inner a0 b0 a1 b1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1} {
      return 1
    }
  }
  return 0
}

proc point_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Connected pieces of boxes; each piece is a list of its boxes
proc box_pieces {boxes} {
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
    dict lappend pieces [piece_root group $i] [lindex $boxes $i]
  }
  return [dict values $pieces]
}

proc supply_strap_check {report_path} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set limit [expr {round($::strap_run_limit * $unit)}]
  set rules [via4_rules]
  set cut [dict get $rules cut]
  set met5_enclosure [dict get $rules met5]
  set met4_enclosure [dict get $rules met4]
  set report [open $report_path w]
  set failures {}
  set count 0
  puts $report [format "%-5s %10s %6s %10s %10s %5s %5s %8s %9s %9s  %s" net x width y0 y1 rows met5 crossing \
    low_run high_run verdict]
  foreach name {VPWR VGND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $report
      error "no supply net $name"
    }
    set shapes [supply_shapes $net]

    # Row stacks: a via3 with a via2 and a via on the same centre, standing on a rail
    set lower [dict create]
    foreach layer {via via2} {
      foreach cut_box [dict get $shapes $layer] {
        dict set lower $layer [lindex $cut_box 4],[lindex $cut_box 5] 1
      }
    }
    set stacks {}
    foreach cut_box [dict get $shapes via3] {
      lassign $cut_box - - - - x y
      if {[dict exists $lower via $x,$y] && [dict exists $lower via2 $x,$y] && [point_inside $x $y [dict get $shapes met1]]} {
        lappend stacks $cut_box
      }
    }
    set tops {}
    foreach cut_box [dict get $shapes via4] {
      lassign $cut_box - - - - x y
      if {[point_inside $x $y [dict get $shapes met5]]} {
        lappend tops $cut_box
      }
    }

    foreach piece [lsort -command compare_pieces [box_pieces [dict get $shapes met4]]] {
      incr count
      set x0 [tcl::mathfunc::min {*}[lmap box $piece {lindex $box 0}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $piece {lindex $box 1}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $piece {lindex $box 2}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $piece {lindex $box 3}]]
      set upright [expr {$y1 - $y0 >= $x1 - $x0}]
      set rows [lsort -unique -integer [lmap cut_box $stacks {
        expr {[box_inside $cut_box $piece] ? [lindex $cut_box [expr {$upright ? 5 : 4}]] : [continue]}
      }]]
      set feeds [lsort -unique [lmap cut_box $tops {expr {[box_inside $cut_box $piece] ? [lrange $cut_box 4 5] : [continue]}}]]
      # A via4 on the strap that lands on a met5 strap, and a full stack to a rail
      set breaks {}
      if {$feeds eq {}} {
        lappend breaks "no via to met5"
      }
      if {$rows eq {}} {
        lappend breaks "feeds no row"
      }

      # A via4 at every crossing with a met5 strap of the net whose overlap holds one
      set missed 0
      set crossings 0
      if {$upright && $x1 - $x0 >= $cut + 2 * $met4_enclosure} {
        foreach strap [dict get $shapes met5] {
          lassign $strap m0 n0 m1 n1
          if {$m0 > $x0 || $m1 < $x1} {
            continue
          }
          set low [expr {max($n0, $y0)}]
          set high [expr {min($n1, $y1)}]
          if {$high - $low < $cut + 2 * max($met5_enclosure, $met4_enclosure)} {
            continue
          }
          incr crossings
          set found 0
          foreach point $feeds {
            lassign $point x y
            if {$y >= $low && $y <= $high} {
              set found 1
            }
          }
          if {!$found} {
            incr missed
          }
        }
      }
      if {$missed > 0} {
        lappend breaks "$missed of $crossings crossings with met5 without a via"
      }

      # Neither end more than strap_run_limit past the outermost row, but for the kept runs
      set along_low [expr {$upright ? $y0 : $x0}]
      set along_high [expr {$upright ? $y1 : $x1}]
      if {$rows eq {}} {
        set low_run [expr {$along_high - $along_low}]
        set high_run $low_run
      } else {
        set low_run [expr {[tcl::mathfunc::min {*}$rows] - $along_low}]
        set high_run [expr {$along_high - [tcl::mathfunc::max {*}$rows]}]
      }
      set centre [format %.2f [expr {($x0 + $x1) / 2 / $unit}]]
      set kept [expr {[list $name $centre] in $::strap_runs_kept}]
      foreach run [list $low_run $high_run] side {below above} {
        if {$run > $limit} {
          if {$kept} {
            set note [format "kept: runs %.2f um %s its rows" [expr {$run / $unit}] $side]
          } else {
            lappend breaks [format "runs %.2f um %s its rows" [expr {$run / $unit}] $side]
          }
        }
      }
      if {$breaks ne {}} {
        set verdict "FAIL [join $breaks {, }]"
      } elseif {$kept && [info exists note]} {
        set verdict "pass ($note)"
      } else {
        set verdict pass
      }
      unset -nocomplain note
      set line [format "%-5s %10.3f %6.3f %10.3f %10.3f %5d %5d %8s %9.2f %9.2f  %s" $name \
        [expr {($x0 + $x1) / 2 / $unit}] [expr {($x1 - $x0) / $unit}] [expr {$y0 / $unit}] [expr {$y1 / $unit}] \
        [llength $rows] [llength $feeds] "$missed/$crossings" [expr {$low_run / $unit}] [expr {$high_run / $unit}] $verdict]
      puts $report $line
      if {$breaks ne {}} {
        lappend failures [list $name $centre $line]
      }
    }
  }
  if {$count == 0} {
    lappend failures [list - - "no met4 piece of VPWR or VGND found"]
  }
  set summary "supply strap check: $count met4 straps, [llength $failures] break a rule"
  puts $report $summary
  close $report
  puts $summary
  foreach failure $failures {
    puts "  [lindex $failure 2]"
  }
  return $failures
}

proc compare_pieces {a b} {
  set ax [tcl::mathfunc::min {*}[lmap box $a {lindex $box 0}]]
  set bx [tcl::mathfunc::min {*}[lmap box $b {lindex $box 0}]]
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  set ay [tcl::mathfunc::min {*}[lmap box $a {lindex $box 1}]]
  set by [tcl::mathfunc::min {*}[lmap box $b {lindex $box 1}]]
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
}
