# Functional ECO 4 on the routed Release 1.9 database
# Each lane gains two flops that carry the ENABLE of the last two samples, each loaded through
# a mux at the window move, and an OR gate that lets the read schedule start for a sample when
# it or the sample two before took ENABLE = 1. Every start cell stays where it is, so new cells
# take free sites only.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix eco4_
set eco_report [open $results/reports/eco4.rpt w]
proc note {text} {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The database keeps the brackets of bus bits escaped in instance and net names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net of a signal, or of one of the buffers that repeat it, with a load nearest to a point
proc nearest_copy {net x y} {
  set best {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend pending [pin_net $inst X]
        continue
      }
      lassign [inst_centre $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  return [lindex $best 1]
}

# Start
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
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
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# Lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[([0-9]+)\]\.u_lane\.window_shift_reg} [plain_name [$inst getName]] -> lane]} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer -unique $lanes]
if {$lanes eq {}} {
  error "no lane in the start database"
}
note "lanes: $lanes"

set history_master sky130_fd_sc_hd__sdfrtp_1
set hold_mux_master sky130_fd_sc_hd__mux2_1
set or_master sky130_fd_sc_hd__or2_1
set new_flops {}
set new_cells {}

# Per lane: the ENABLE net's loads in the read schedule, the two history flops on the clock,
# reset and scan enable nets of the read schedule's own register, and the OR gate in front of
# the loads
foreach lane $lanes {
  set source [find_inst [db_name "u_basis_generator.lane_enable\[$lane\]\$_DFF_PP0_"]]
  set enable_net [pin_net $source Q]
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
      error "lane $lane: ENABLE reaches [[$iterm getInst] getName] ([$master getName]), a repeater"
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "lane $lane: the ENABLE net [$enable_net getName] has no load in the read schedule"
  }
  note "lane $lane: [$enable_net getName] feeds [join [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"

  # Start place: the middle of the ENABLE flop and its loads
  set xs {}
  set ys {}
  foreach inst [concat [list $source] [lmap iterm $loads {$iterm getInst}]] {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  set reference [find_inst [db_name "gen_lane\[$lane\].u_lane.read_active_reg\$_DFF_PP0_"]]
  set shift_net [nearest_copy [pin_net [find_inst [db_name "gen_lane\[$lane\].u_lane.window_shift_reg\$_DFF_PP0_"]] Q] $cx $cy]
  note "lane $lane: clock [[pin_net $reference CLK] getName], reset and scan enable as [$reference getName],\
    load at the window move from [$shift_net getName]"

  # History flops, named as synthesis names them, each holding its value through a mux
  set d_net $enable_net
  foreach bit {0 1} {
    set name [db_name "gen_lane\[$lane\].u_lane.enable_history_reg\[$bit\]\$_DFFE_PP0P_"]
    set inst [odb::dbInst_create $block [$db findMaster $history_master] $name]
    if {$inst eq "NULL"} {
      error "could not create $name"
    }
    set q_net [odb::dbNet_create $block [db_name "gen_lane\[$lane\].u_lane.enable_history_reg\[$bit\]"]]
    set mux [odb::dbInst_create $block [$db findMaster $hold_mux_master] "${eco_prefix}history_hold_${lane}_$bit"]
    set mux_net [odb::dbNet_create $block "${eco_prefix}history_hold_${lane}_${bit}_net"]
    [$mux findITerm A0] connect $q_net
    [$mux findITerm A1] connect $d_net
    [$mux findITerm S] connect $shift_net
    [$mux findITerm X] connect $mux_net
    [$inst findITerm D] connect $mux_net
    [$inst findITerm Q] connect $q_net
    foreach pin {CLK RESET_B SCE} {
      set net [pin_net $reference $pin]
      [$inst findITerm $pin] connect $net
      touch $net
    }
    foreach net [list $d_net $q_net $mux_net $shift_net] {
      touch $net
    }
    foreach cell [list $inst $mux] {
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
    }
    lappend new_flops $inst
    lappend new_cells $mux
    note "added $history_master $name and $hold_mux_master [$mux getName]"
    set d_net $q_net
  }

  # OR of this sample's ENABLE and that of the sample two before, in front of the loads
  set name "${eco_prefix}read_enable_$lane"
  set inst [odb::dbInst_create $block [$db findMaster $or_master] $name]
  set out [odb::dbNet_create $block "${eco_prefix}read_enable_${lane}_net"]
  [$inst findITerm A] connect $enable_net
  [$inst findITerm B] connect $d_net
  [$inst findITerm X] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  touch $out
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  note "added $or_master $name"
}

# Placement
# Every start cell is locked, and legalization puts the new cells on the nearest free sites
# with the clear sites of the manufacturability rules.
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
lock_start_cells
detailed_placement
check_placement -verbose
set placed_new [concat $new_flops $new_cells]

# Scan stitching
proc chain_index {inst} {
  set net [pin_net $inst SCD]
  for {set steps 0} {$steps < 5000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set from [$driver getInst]
    if {[$from findITerm SCD] ne "NULL"} {
      set net [pin_net $from SCD]
    } else {
      set input [lindex [lmap iterm [$from getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set net [$input getNet]
    }
  }
  return -1
}

# Each lane's two flops form one scan segment, the second taking the first's output as its
# scan input, since that is already its data input. The segment goes in ahead of a chain flop
# on the same clock net, where it adds the least scan wire, provided the flop that
# feeds that chain flop has 1 ns of setup slack or more: the scan wire loads that flop's output,
# which may lie on a critical path.
set scan_slack_least 1.0
estimate_parasitics -placement
proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set stitched {}
foreach {first second} $new_flops {
  [$second findITerm SCD] connect [pin_net $first Q]
  set best {}
  foreach iterm [[pin_net $first CLK] getITerms] {
    set inst [$iterm getInst]
    if {$inst in $new_flops || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set driver [driver_of [pin_net $inst SCD]]
    if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      continue
    }
    set from [$driver getInst]
    set slack [get_property [get_pins -of_objects [get_cells [$from getName]] -filter "name == Q"] slack_max]
    if {![string is double -strict $slack] || $slack < $scan_slack_least} {
      continue
    }
    set added [expr {[distance $from $first] + [distance $second $inst] - [distance $from $inst]}]
    if {$best eq {} || $added < [lindex $best 0]} {
      set best [list $added $inst $slack]
    }
  }
  if {$best eq {}} {
    error "no chain flop on [[pin_net $first CLK] getName] to stitch [$first getName] ahead of"
  }
  lassign $best added next slack
  set scd [pin_net $next SCD]
  set chain [chain_index $next]
  if {$chain < 0} {
    error "[$next getName] leads back to no scan input"
  }
  set from [[driver_of $scd] getInst]
  [$next findITerm SCD] disconnect
  [$first findITerm SCD] connect $scd
  [$next findITerm SCD] connect [pin_net $second Q]
  touch $scd
  lappend stitched [list $chain [$first getName]] [list $chain [$second getName]]
  note "stitched [$first getName] and [$second getName] into chain $chain between [$from getName]\
    (setup slack [format %.3f $slack] ns) and [$next getName], [format %.1f [um $added]] um of scan wire added"
}

# Repair of the new nets
# Every start cell and net is kept from the repair, so it buffers and sizes the nets that the
# stage made alone, and hold is repaired on them too. The stage stops if a repair cell lands
# on a start net.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin 20
repair_timing -hold -hold_margin 0.05
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
set repair_cells [lmap inst [$block getInsts] {
  expr {[dict exists $start_insts [$inst getName]] || $inst in $placed_new ? [continue] : $inst}
}]
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [dict exists $start_nets [$net getName]]} {
      error "repair cell [$inst getName] landed on the start net [$net getName]"
    }
    touch $net
  }
}
note "[llength $repair_cells] cells added by the repair of the new nets"
detailed_placement
check_placement -verbose

# Chain table of the ECO
set table [open $::env(ECO_CHAINS_START)]
set lines [split [string trimright [read $table] "\n"] "\n"]
close $table
set grown [dict create]
foreach item $stitched {
  dict incr grown [lindex $item 0]
}
set table [open $results/reports/3_scan_stitch.chains.rpt w]
puts $table [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if {[regexp {^([0-9]+)(\s+\S+\s+)([0-9]+)(.*)$} $line -> index domain flops rest] && [dict exists $grown $index]} {
    set width [string length $flops]
    set line [format "%s%s%${width}d%s" $index $domain [expr {$flops + [dict get $grown $index]}] $rest]
  }
  puts $table $line
}
close $table

# Routing
# Every net that gained or lost a pin loses its wires and is routed again, trunk nets with
# their rule and layers, and the trunk access and spacing rounds of the flow follow.
set rerouted 0
set trunks 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$name in $::trunk_nets} {
    incr trunks
  }
  incr rerouted
}
note "$rerouted nets to route again, $trunks of them trunk nets"
file delete $results/reports/5_global_route.congestion.rpt
tee -variable messages {global_route -end_incremental -verbose}
set table_total {GRT-0096[^\n]*\n(?:[^\n]*\n)*?Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)}
set overflow_report [open $results/reports/5_global_route.overflow.rpt w]
if {![regexp $table_total $messages -> overflow]} {
  puts $overflow_report "global route overflow of the ECO incremental route: no figure printed"
  close $overflow_report
  error "the global route printed no overflow figure"
}
puts $overflow_report "global route overflow: $overflow tracks (limit $::route_overflow_limit), ECO incremental route"
close $overflow_report
note "global route overflow: $overflow tracks"
# Detailed routing starts only from a global route without overflow.
if {$overflow > $::route_overflow_limit} {
  close $eco_report
  error "global route overflow $overflow tracks, over the plan's $::route_overflow_limit"
}
lock_start_cells
route_clean 5_eco4

# Timing on extracted wires
tee -variable messages {check_antennas}
if {![regexp {Found ([0-9]+) net violations} $messages -> antenna_nets]} {
  error "the antenna check printed no count"
}
note "antenna check: $antenna_nets net(s) in violation"
if {$antenna_nets > 0} {
  error "$antenna_nets net(s) break the antenna rules after the route"
}
extract_corners 5_eco4
report_slack 5_eco4 extracted
tee -file $results/reports/5_eco4.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clock_tree 5_eco4

# Fill and cells
filler_placement $fill_masters
release_start_cells
check_placement -verbose
connect_supplies
check_sram_pin_nets

set changes [dict create added 0 removed 0 resized 0 moved 0]
set listing [open $results/reports/eco4.cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_insts $name]} {
    if {$master ni $fill_masters} {
      dict incr changes added
      note "added cell $name ($master)"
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
    note "resized $name ($old_master to $master)"
  }
  dict unset start_insts $name
}
close $listing
dict for {name record} $start_insts {
  if {[lindex $record 0] ni $fill_masters} {
    dict incr changes removed
    note "removed $name"
  }
}
note "cells: [dict get $changes added] added, [dict get $changes removed] removed, [dict get $changes resized] resized,\
  [dict get $changes moved] moved; $rerouted nets routed again"
if {[dict get $changes moved] > 0 || [dict get $changes removed] > 0} {
  error "cells of the start database moved or were removed"
}

write_stage 6_final
write_def $results/final.def
write_verilog $results/final.v
close $eco_report
