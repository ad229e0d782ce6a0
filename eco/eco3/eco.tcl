# Power recovery ECO 3 on the routed Release 1.8 database
source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow clock_tree.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set eco_report [open $results/reports/eco3.rpt w]
proc note {text} {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
}

# Limits that the measures put at risk
# Insertion and skew are read from the clk pin with the derates in force. The stage read the
# skew 0.027 ns below the clock report with sign-off's parasitics on the start database and
# 0.057 ns below it after a trial of the clock measures, so it holds the skew 0.07 ns under
# the plan's budget. Its extraction reads the worst setup path about 0.2 ns below sign-off's
# figure, so setup may fall by a set amount from its start, and hold about 6 ps above it, so
# hold keeps 0.01 ns. The slew aim of the leaf drivers at the slow corner holds at the
# register and macro clock pins, and stands for the 150 ps limit at the typical corner (flow
# settings, Clock tree); the other pins of the tree, on the taps' long nets, keep the data
# cells' slew bound.
set insertion_limit 3.5
set skew_budget 0.5
set skew_stage_gap 0.07
set setup_drop_most 0.1
set hold_floor 0.01
set clock_slew_aim $clock_max_slew
set tree_slew_most [expr {0.75 * (100 - $eco_slew_margin) / 100.0}]

# Settings of the measures
# Copies of one gate on one tap merge while the merged cluster's estimated load fits the
# gate's load aim. A clock buffer or gate steps down while the arrival at every pin that it
# drives moves by no more than the window at both corners. A data cell steps down one size
# where its setup slack at the slow corner is large, and keeps it only while the slack and
# its output slew stay within bounds.
set merge_load $clock_gate_load
set merge_setup_least 0.2
set merge_hold_least 0.1
set clock_cell_sizes [dict create $clock_leaf_buffer {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4} \
  $clock_gate_cell {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}]
set clock_cell_window 0.02
set clock_cell_guard 0.05
set clock_cell_slew_margin 0.02
set data_slack_least 1.0
set data_slack_kept 0.6
set data_slew_most [expr {0.75 * (100 - $eco_slew_margin) / 100.0}]
set data_excluded {^sky130_fd_sc_hd__(clk|sdlclkp|dlclkp|dlygate|clkdly|fill|decap|tap|diode|conb|lpflow)}

# The data cells' measure is left out of the release: its route of about 9,000 nets left 23
# to 28 tracks of global overflow in every trial. ECO3_MEASURES can still name it.
set measures {merge clock_cells}
if {[info exists ::env(ECO3_MEASURES)]} {
  set measures $::env(ECO3_MEASURES)
}

# Power table of the start database
# The typical-corner table of the start database's sign-off run gives each cell's internal
# power. A resized cell is expected to save that power in the ratio of the two masters'
# internal energy per transition in the typical Liberty (cell_energy.py).
set power [dict create]
set table [open $::env(ECO3_POWER_TABLE)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $::env(ECO3_POWER_TABLE): $header"
}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]} {
    error "unparsed line in $::env(ECO3_POWER_TABLE): $line"
  }
  dict set power [lindex $fields 0] [lrange $fields 2 3]
}
close $table
set energy [dict create]
set table [open $::env(ECO3_CELL_ENERGY)]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line \t] master value
  if {![string is double -strict $value]} {
    error "unparsed line in $::env(ECO3_CELL_ENERGY): $line"
  }
  dict set energy $master $value
}
close $table

# The table names cells without the escapes of the database's names.
proc table_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set unknown {}
foreach inst [$block getInsts] {
  if {![dict exists $power [table_name $inst]]} {
    lappend unknown [$inst getName]
  }
}
if {$unknown ne {}} {
  error "[llength $unknown] cells of the start database are missing from the power table: [lrange $unknown 0 4]"
}
note "power table: [dict size $power] cells; internal energy of [dict size $energy] masters"

proc resize_estimate {inst new_master} {
  set old_master [[$inst getMaster] getName]
  foreach master [list $old_master $new_master] {
    if {![dict exists $::energy $master]} {
      error "no internal energy of $master in $::env(ECO3_CELL_ENERGY)"
    }
  }
  set ratio [expr {[dict get $::energy $new_master] / [dict get $::energy $old_master]}]
  if {$ratio <= 0 || $ratio >= 1} {
    return 0.0
  }
  return [expr {[lindex [dict get $::power [table_name $inst]] 0] * (1.0 - $ratio)}]
}

# A new master keeps the cell's place: the lower left corner of its box, as the DEF gives it.
# The database keeps the origin of a mirrored cell's transform instead, which would move a
# smaller cell's left edge.
proc resize_cell {inst master} {
  lassign [$inst getLocation] x y
  $inst swapMaster $master
  $inst setLocation $x $y
}

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

# Timing state
# Setup at the slow corner, hold at the fast one, and the clk tree's insertion, skew and
# slews, each on the parasitics loaded.
set clock_period [get_property [get_clocks clk] period]
proc clock_sinks {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc worst {command} {
  tee -variable text $command
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "no figure from $command: $text"
  }
  return $value
}
proc clock_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}
proc timing_state {label} {
  set origin [get_property [get_pins clk_root/A] arrival_max_rise]
  set early 1e9
  set late -1e9
  foreach pin [clock_sinks] {
    set edge [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || $arrival < -1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set early [expr {min($early, $arrival - $origin)}]
    set late [expr {max($late, $arrival - $origin)}]
  }
  set slew_max 0.0
  set sink_slew_max 0.0
  set over {}
  foreach pin [clock_sinks] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set sink_slew_max [expr {max($sink_slew_max, $slew)}]
    if {$slew > $::clock_slew_aim} {
      lappend over [get_full_name $pin]
    }
  }
  foreach {inst pin_name} [clock_pins] {
    set pin [get_pins [get_name_of $inst]/$pin_name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set slew_max [expr {max($slew_max, $slew)}]
    if {$slew > $::tree_slew_most} {
      lappend over [get_full_name $pin]
    }
  }
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violators [lsort -unique [regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\)\s*$)} $limits]]
  set state [dict create setup [worst {report_worst_slack -max -digits 3}] hold [worst {report_worst_slack -min -digits 3}] \
    violators $violators \
    early $early late $late skew [expr {$late - $early}] slew $slew_max over [lsort -unique $over]]
  note [format "%-24s setup %+.3f ns, hold %+.3f ns, insertion %.3f to %.3f ns, skew %.3f ns, clock slew up to %.3f ns at the sinks and %.3f ns in the tree (%d pins over), %d pins over a slew, load or fanout limit" \
    $label [dict get $state setup] [dict get $state hold] $early $late [dict get $state skew] $sink_slew_max $slew_max \
    [llength [dict get $state over]] [llength $violators]]
  return $state
}
proc get_name_of {inst} {
  return [string map {[ \\[ ] \\]} [$inst getName]]
}

# Stop where a measure breaks a limit that it puts at risk
proc hold_limits {measure state start} {
  set broken {}
  if {[dict get $state setup] < [dict get $start setup] - $::setup_drop_most} {
    lappend broken "setup [dict get $state setup] ns"
  }
  if {[dict get $state hold] < $::hold_floor} {
    lappend broken "hold [dict get $state hold] ns"
  }
  if {[dict get $state late] > $::insertion_limit} {
    lappend broken "insertion [dict get $state late] ns"
  }
  if {[dict get $state skew] > $::skew_budget - $::skew_stage_gap} {
    lappend broken "skew [dict get $state skew] ns"
  }
  set new_over [lmap pin [dict get $state over] {expr {$pin in [dict get $start over] ? [continue] : $pin}}]
  if {$new_over ne {}} {
    lappend broken "clock slew over $::clock_slew_aim ns at a sink or $::tree_slew_most ns in the tree at [llength $new_over]\
      more pins: [lrange $new_over 0 9]"
  }
  set new_violators [lmap pin [dict get $state violators] {expr {$pin in [dict get $start violators] ? [continue] : $pin}}]
  if {$new_violators ne {}} {
    lappend broken "[llength $new_violators] more pins over a slew, load or fanout limit: [lrange $new_violators 0 9]"
  }
  if {$broken ne {}} {
    note "STOP after $measure: [join $broken {; }]"
    close $::eco_report
    error "$measure breaks a limit: [join $broken {; }]"
  }
}

# Start
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
confine_trunks
set_padding
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
extract_corners 5_eco3_start
set start [timing_state "start"]
report_clock_tree 5_eco3_start

proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_insts $name] end]
    }
  }
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}
proc touch_cell {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Route of the changed nets
# Every net that gained or lost a pin, or whose cell changed its master, loses its wires and
# is routed again. Trunk nets keep their rule and layers, and the trunk access and spacing
# rounds of the flow follow.
set routes 0
set rerouted_all [dict create]
proc route_changes {measure} {
  incr ::routes
  set nets {}
  foreach name [lsort [dict keys $::touched]] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $name
    dict set ::rerouted_all $name 1
  }
  set trunks [llength [lmap name $nets {expr {$name in $::trunk_nets ? $name : [continue]}}]]
  note "$measure: [llength $nets] nets to route again, $trunks of them trunk nets"
  set ::touched [dict create]
  file delete $::results/reports/5_global_route.congestion.rpt
  tee -variable messages {global_route -end_incremental -verbose}
  set table_total {GRT-0096[^\n]*\n(?:[^\n]*\n)*?Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)}
  set overflow_report [open $::results/reports/5_global_route.overflow.rpt a]
  if {![regexp $table_total $messages -> overflow]} {
    puts $overflow_report "global route overflow of the ECO incremental route after $measure: no figure printed"
    close $overflow_report
    error "$measure: the global route printed no overflow figure"
  }
  puts $overflow_report "global route overflow: $overflow tracks (limit $::route_overflow_limit), ECO incremental route after $measure"
  close $overflow_report
  note "$measure: global route overflow $overflow tracks"
  # Detailed routing starts only from a global route without overflow.
  if {$overflow > $::route_overflow_limit} {
    note "STOP after $measure: global route overflow $overflow tracks, over the plan's $::route_overflow_limit"
    close $::eco_report
    error "$measure: global route overflow $overflow tracks"
  }
  lock_start_cells
  route_clean 5_eco3_$measure
  release_start_cells
  extract_corners 5_eco3
}
file delete $results/reports/5_global_route.overflow.rpt

# Measure 1: merge copies of one gate on one tap
# Copies with the same enable, test enable and tap are grouped. The pair whose merged
# cluster has the least estimated load merges first, while that load fits the aim. The copy
# with more sinks stays, the other one's sinks move to it, and the other one is removed.
proc merge_gate_copies {} {
  set groups [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    set key [lmap pin {CLK GATE SCE} {[[$inst findITerm $pin] getNet] getName}]
    dict lappend groups $key $inst
  }
  set merges 0
  set saving 0.0
  set near 0
  foreach key [lsort [dict keys $groups]] {
    set clusters {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $key]] {
      set items [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [sink_item $iterm] : [continue]}
      }]
      # A copy whose registers lie near a setup or hold miss keeps its cluster.
      set tight 0
      foreach item $items {
        set sink [[lindex $item 3] getInst]
        if {[cell_slack $sink] < $::merge_setup_least || [cell_slack $sink min] < $::merge_hold_least} {
          set tight 1
          break
        }
      }
      if {$tight} {
        incr near
        continue
      }
      lappend clusters [list $inst $items]
    }
    while {[llength $clusters] > 1} {
      set best {}
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
          set load [leaf_load [concat [lindex $clusters $i 1] [lindex $clusters $j 1]]]
          if {$load <= $::merge_load && ($best eq {} || $load < [lindex $best 0])} {
            set best [list $load $i $j]
          }
        }
      }
      if {$best eq {}} {
        break
      }
      lassign $best load i j
      lassign [lindex $clusters $i] first first_items
      lassign [lindex $clusters $j] second second_items
      if {[llength $second_items] > [llength $first_items]} {
        lassign [list $second $first] kept removed
      } else {
        lassign [list $first $second] kept removed
      }
      set kept_net [[$kept findITerm GCLK] getNet]
      set removed_net [[$removed findITerm GCLK] getNet]
      set items [concat $first_items $second_items]
      foreach iterm [$removed_net getITerms] {
        if {[$iterm isInputSignal]} {
          move_pin $iterm $kept_net
        }
      }
      set estimate [expr {[lindex [dict get $::power [table_name $removed]] 0] + $::clock_pin_power}]
      note [format "merge %s into %s: %d sinks, estimated load %.1f fF, saves %s mW" [$removed getName] \
        [$kept getName] [llength $items] $load [mw $estimate]]
      touch_cell $removed
      touch $kept_net
      dict unset ::touched [$removed_net getName]
      odb::dbInst_destroy $removed
      odb::dbNet_destroy $removed_net
      set clusters [lreplace $clusters $j $j]
      set clusters [lreplace $clusters $i $i [list $kept $items]]
      incr merges
      set saving [expr {$saving + $estimate}]
    }
  }
  note "merge: $near copies kept for registers near a setup or hold miss; $merges copies removed, estimated saving [mw $saving] mW"
  return $saving
}

# A removed copy also takes its clock pin off the tap's net, which switches every cycle.
set clock_pin_cap [get_property [lindex [get_lib_pins */${clock_gate_cell}/CLK] 0] capacitance]
set clock_pin_power [expr {[lindex $clock_pin_cap 0] * 1e-12 * 1.8 * 1.8 / ($clock_period * 1e-9)}]

# Measure 2: smaller clock cells
# Balancing buffers drive one tap, leaf buffers and gates drive registers; all are found by
# what their nets drive. Each steps down to the smallest size that keeps the arrival at the
# pins that it drives, and its output slew, within bounds at both corners.
proc clk_tree_cells {} {
  set cells {}
  set nets [list [[block] findNet clk]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach output {X GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend cells $inst
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}
proc output_pin {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
}
proc driven_pins {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm [output_pin $inst]] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[get_name_of [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc arrivals {pins} {
  return [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]}]
}
proc output_slew {inst pin_name} {
  set pin [get_pins "[get_name_of $inst]/$pin_name"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
# Register and macro clock pins below a cell of the tree
proc sinks_below {inst} {
  set pins {}
  set nets [list [[$inst findITerm [output_pin $inst]] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set below [$iterm getInst]
      set out [expr {[$below findITerm GCLK] ne "NULL" ? [$below findITerm GCLK] : [$below findITerm X]}]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend nets [$out getNet]
      } else {
        lappend pins [get_pins "[get_name_of $below]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
proc sink_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# A cell whose sinks reach the earliest or latest arrivals of the tree, within the guard, may
# not move them outwards, so that the skew does not grow with the steps. The output slew keeps
# a margin under the leaf aim for the routes that follow; without it a route of the data
# cells' nets took two sinks of a smaller gate from 0.215 to 0.221 ns.
proc smaller_clock_cells {} {
  set saving [dict create]
  set count 0
  set all [sink_range [clock_sinks]]
  set floor [expr {[lindex $all 0] + $::clock_cell_guard}]
  set ceiling [expr {[lindex $all 1] - $::clock_cell_guard}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clk_tree_cells]] {
    set old_master [$inst getMaster]
    if {![dict exists $::clock_cell_sizes [$old_master getName]]} {
      continue
    }
    set output [output_pin $inst]
    set loads [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set into_buffers [llength [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "A" ? $iterm : [continue]}}]]
    if {$output eq "GCLK"} {
      set role gate
    } elseif {$into_buffers == 1 && [llength $loads] == 1} {
      set role balancing
    } elseif {$into_buffers == 0} {
      set role leaf
    } else {
      continue
    }
    set pins [driven_pins $inst]
    set before [arrivals $pins]
    set slew_before [output_slew $inst $output]
    set sinks [sinks_below $inst]
    lassign [sink_range $sinks] early late
    set chosen {}
    foreach size [dict get $::clock_cell_sizes [$old_master getName]] {
      resize_cell $inst [[ord::get_db] findMaster $size]
      set shift 0.0
      foreach old $before new [arrivals $pins] {
        foreach a $old b $new {
          set shift [expr {max($shift, abs($b - $a))}]
        }
      }
      set slew [output_slew $inst $output]
      lassign [sink_range $sinks] new_early new_late
      if {$shift <= $::clock_cell_window && $slew <= max($::clock_slew_aim - $::clock_cell_slew_margin, $slew_before)
          && $new_late <= max($late, $ceiling) && $new_early >= min($early, $floor)} {
        set chosen [list $size $shift $slew]
        break
      }
    }
    resize_cell $inst $old_master
    if {$chosen eq {}} {
      continue
    }
    lassign $chosen size shift slew
    set estimate [resize_estimate $inst $size]
    resize_cell $inst [[ord::get_db] findMaster $size]
    note [format "resize %s (%s) %s -> %s: arrival moves %.3f ns, slew %.3f ns, saves %s mW" [$inst getName] \
      $role [$old_master getName] $size $shift $slew [mw $estimate]]
    touch_cell $inst
    incr count
    dict set saving $role [expr {([dict exists $saving $role] ? [dict get $saving $role] : 0.0) + $estimate}]
  }
  set total 0.0
  dict for {role value} $saving {
    note "clock cells: $role [mw $value] mW"
    set total [expr {$total + $value}]
  }
  note "clock cells: $count resized, estimated saving [mw $total] mW"
  return $total
}

# Measure 3: smaller data cells
# A cell steps one drive size down within its family, largest estimated saving first, where
# every pin of it has the least slack before and the kept slack after, at the slow corner.
# Cells on clock nets or at macro pins, and the special cells, stay. The smaller cell keeps
# the origin, so it may not be wider, and it may not be one that needs a clear site of its
# own against the npc.2 rule.
proc next_size_down {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
    return ""
  }
  set best ""
  set best_drive -1
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(.*)_([0-9]+)$} [$other getName] -> other_family other_drive] && $other_family eq $family
          && $other_drive < $drive && $other_drive > $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  if {$best ne "" && [lsort [lmap mterm [$best getMTerms] {$mterm getName}]] ne [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]} {
    return ""
  }
  return $best
}
proc cell_slack {inst {kind max}} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [get_name_of $inst]]] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc smaller_data_cells {} {
  set smaller [dict create]
  set candidates {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp $::data_excluded [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set skip 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
        set skip 1
        break
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set skip 1
          break
        }
      }
    }
    if {$skip} {
      continue
    }
    if {![dict exists $smaller [$master getName]]} {
      dict set smaller [$master getName] [next_size_down $master]
    }
    set new [dict get $smaller [$master getName]]
    if {$new eq "" || [$new getWidth] > [$master getWidth] || [$new getName] in $::npc_padded_masters} {
      continue
    }
    set clock_pin [$master findMTerm CLK]
    if {$clock_pin ne "NULL"} {
      set old_cap [get_property [lindex [get_lib_pins */[$master getName]/CLK] 0] capacitance]
      set new_cap [get_property [lindex [get_lib_pins */[$new getName]/CLK] 0] capacitance]
      if {[lindex $new_cap 0] > [lindex $old_cap 0]} {
        continue
      }
    }
    set estimate [resize_estimate $inst [$new getName]]
    if {$estimate > 0} {
      lappend candidates [list $estimate $inst $new]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  note "data cells: [llength $candidates] cells have a smaller size"

  # The cells with the least slack step down together, and those that end below the kept
  # slack or over the slew bound go back, round by round, until none does.
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate estimate inst new
    if {[cell_slack $inst] >= $::data_slack_least} {
      lappend chosen [list $estimate $inst $new [$inst getMaster]]
    }
  }
  note "data cells: [llength $chosen] of them have [format %.1f $::data_slack_least] ns of setup slack or more"
  foreach item $chosen {
    resize_cell [lindex $item 1] [lindex $item 2]
  }
  for {set round 1} {$round <= 10} {incr round} {
    set kept {}
    set back 0
    foreach item $chosen {
      lassign $item estimate inst new old
      set slack [cell_slack $inst]
      set slews [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? [output_slew $inst [[$iterm getMTerm] getName]] : [continue]}
      }]
      if {$slack < $::data_slack_kept || [tcl::mathfunc::max {*}$slews] > $::data_slew_most} {
        resize_cell $inst $old
        incr back
      } else {
        lappend kept [list {*}$item $slack]
      }
    }
    note "data cells, round $round: $back of [llength $chosen] go back"
    set chosen [lmap item $kept {lrange $item 0 3}]
    if {$back == 0} {
      break
    }
  }
  if {$back > 0} {
    error "data cells: still $back cells below the kept slack after $round rounds"
  }
  set saving 0.0
  foreach item $kept {
    lassign $item estimate inst new old slack
    note [format "resize %s %s -> %s: slack %.3f ns, saves %s mW" [$inst getName] [$old getName] [$new getName] \
      $slack [mw $estimate]]
    touch_cell $inst
    set saving [expr {$saving + $estimate}]
  }
  set ::data_resized $kept
  note "data cells: [llength $kept] resized, estimated saving [mw $saving] mW"
  return $saving
}

# Smaller data cells back where the route broke their bounds
# The route of the changed nets can take a longer way than the start's wire, so the smaller
# cells are held to the same bounds on the extracted wires, and those that miss take their
# old size back and are routed again. In a trial a buf_1 in place of a buf_2 drove such a
# detour at 0.81 ns in sign-off's extraction.
proc data_cells_over {} {
  set over {}
  foreach item $::data_resized {
    lassign $item estimate inst new old
    set slews [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? [output_slew $inst [[$iterm getMTerm] getName]] : [continue]}
    }]
    if {[cell_slack $inst] < $::data_slack_kept || [tcl::mathfunc::max {*}$slews] > $::data_slew_most} {
      lappend over $item
    }
  }
  return $over
}
proc data_cells_back {over} {
  set lost 0.0
  foreach item $over {
    lassign $item estimate inst new old
    resize_cell $inst $old
    touch_cell $inst
    note [format "back %s %s -> %s: saves %s mW less" [$inst getName] [$new getName] [$old getName] [mw $estimate]]
    set lost [expr {$lost + $estimate}]
  }
  set ::data_resized [lmap item $::data_resized {expr {$item in $over ? [continue] : $item}}]
  note "data cells: [llength $over] back to their old size after the route, [mw $lost] mW less"
  return $lost
}

# Measures in turn, each routed, extracted and held to the limits
set estimates [dict create]
set state $start
foreach measure $measures {
  global_route -start_incremental
  switch $measure {
    merge { dict set estimates $measure [merge_gate_copies] }
    clock_cells { dict set estimates $measure [smaller_clock_cells] }
    data_cells { dict set estimates $measure [smaller_data_cells] }
    default { error "unknown measure $measure" }
  }
  route_changes $measure
  if {$measure eq "data_cells"} {
    for {set round 1} {$round <= 3} {incr round} {
      set over [data_cells_over]
      if {$over eq {}} {
        break
      }
      global_route -start_incremental
      dict set estimates $measure [expr {[dict get $estimates $measure] - [data_cells_back $over]}]
      route_changes data_cells_back_$round
    }
  }
  set state [timing_state "after $measure"]
  hold_limits $measure $state $start
}

# Antennas and limits after the last route
tee -variable messages {check_antennas}
if {![regexp {Found ([0-9]+) net violations} $messages -> antenna_nets]} {
  error "the antenna check printed no count"
}
note "antenna check: $antenna_nets net(s) in violation"
if {$antenna_nets > 0} {
  error "$antenna_nets net(s) break the antenna rules after the route"
}
report_slack 5_eco3 extracted
tee -file $results/reports/5_eco3.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clock_tree 5_eco3

# Fill and cells
filler_placement $fill_masters
release_start_cells
check_placement -verbose
connect_supplies
check_sram_pin_nets

set changes [dict create added 0 removed 0 resized 0 moved 0]
set resized_kinds [dict create]
set listing [open $results/reports/eco3.cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_insts $name]} {
    if {$master ni $fill_masters} {
      dict incr changes added
      note "added $name ($master)"
      puts $listing $name
    }
    continue
  }
  lassign [dict get $start_insts $name] old_master x y orient
  if {$master in $fill_masters || $old_master in $fill_masters} {
    dict unset start_insts $name
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    dict incr changes moved
    note "moved $name"
  }
  if {$master ne $old_master} {
    dict incr changes resized
    dict lappend resized_kinds "$old_master -> $master" $name
    puts $listing $name
  }
  dict unset start_insts $name
}
close $listing
dict for {name record} $start_insts {
  if {[lindex $record 0] ni $fill_masters} {
    dict incr changes removed
  }
}
note "cells: [dict get $changes added] added, [dict get $changes removed] removed, [dict get $changes resized] resized,\
  [dict get $changes moved] moved; [dict size $rerouted_all] nets routed again in $routes routes"
dict for {kind names} $resized_kinds {
  note "resized $kind: [llength $names]"
}
set total 0.0
dict for {measure saving} $estimates {
  set total [expr {$total + $saving}]
}
note "estimated saving: [join [lmap {measure saving} $estimates {format "%s %s mW" $measure [mw $saving]}] {, }]; total [mw $total] mW"
if {[dict get $changes moved] > 0} {
  error "[dict get $changes moved] cells of the start database moved"
}

write_stage 6_final
write_def $results/final.def
write_verilog $results/final.v
close $eco_report
