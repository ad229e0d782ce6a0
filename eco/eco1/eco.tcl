# ECO 1 on the signed-off routed database
# The fan-in cones of the changed registers come from the patched netlist's synthesis. Every
# cell of the start database stays where it is, so new cells take free sites only.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CONE)

set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix eco1_
set eco_report [open $results/reports/eco1.rpt w]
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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routing session
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
confine_trunks
set_padding
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# New registers
# Each new flop is the scan twin of its synthesized master, clocked, reset and scan-enabled
# from the nets of its nearest changed register.
set changed {}
set added {}
foreach entry $cone_registers {
  lassign $entry name master source
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend changed $inst
  } else {
    lappend added [list $name $master]
  }
}
if {[llength $changed] == 0} {
  error "no changed register of the cone is in the start database"
}
set reference [lindex $changed 0]
set new_flops {}
foreach item $added {
  lassign $item name master
  if {![regsub {__df} $master {__sdf} twin]} {
    error "$master has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  set q_net [odb::dbNet_create $block [string map {\\ ""} [regsub {\$_[A-Z0-9_]+$} $name ""]]]
  [$inst findITerm Q] connect $q_net
  foreach pin {CLK RESET_B SCE} {
    set net [pin_net $reference $pin]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  touch $q_net
  lappend new_flops $inst
  note "added $twin $name, clock [[pin_net $inst CLK] getName], reset [[pin_net $inst RESET_B] getName]"
}

# Edge nets
# A cone input is a register output of the start database, found by the register's name.
set edge_nets [dict create]
foreach entry $cone_edges {
  lassign $entry key kind name pin
  if {$kind ne "register"} {
    error "cone input $key is a $kind, which the ECO does not connect"
  }
  set net [pin_net [find_inst $name] $pin]
  dict set edge_nets $key $net
  touch $net
}

# Cone cells and nets
set cone_nets [dict create]
proc cone_net {key} {
  if {[dict exists $::edge_nets $key]} {
    return [dict get $::edge_nets $key]
  }
  if {![dict exists $::cone_nets $key]} {
    dict set ::cone_nets $key [odb::dbNet_create [ord::get_db_block] $key]
  }
  return [dict get $::cone_nets $key]
}
set new_cells {}
foreach entry $cone_cells {
  lassign $entry name master pins source
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  foreach {pin key} $pins {
    [$inst findITerm $pin] connect [cone_net $key]
  }
  lappend new_cells $inst
}
dict for {key net} $cone_nets {
  touch $net
}

# Changed registers take the new cones
set old_nets {}
foreach entry $cone_registers {
  lassign $entry name master source
  set inst [find_inst $name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [cone_net $source]
}

# Dead logic
# Gates whose outputs no longer reach a load are removed, back from the old D nets.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {$pending ne {}} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[dict exists $cone_nets [$net getName]] || [dict exists $edge_nets [$net getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(s?df|s?edf|dl|sdl)} [$master getName]]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set live 1
        }
      }
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  if {[$net getITerms] eq {}} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    touch $input
    lappend pending [$input getName]
  }
}
note "[llength $new_cells] cone cells added, [llength $removed] dead cells removed:"
foreach item [lsort -index 0 $removed] {
  note "  removed [lindex $item 0] ([lindex $item 1])"
}

# Placement
# New cells start at the mean of the cells that they connect to, then take the nearest legal
# free sites with every start cell locked.
set placed_new [concat $new_flops $new_cells]
foreach inst $placed_new {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $start_insts [$neighbour getName]]} {
        lassign [inst_centre $neighbour] nx ny
        lappend xs $nx
        lappend ys $ny
      }
    }
  }
  if {$xs eq {}} {
    lassign [inst_centre $reference] cx cy
  } else {
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
}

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
      $inst setPlacementStatus [dict get $::start_insts $name]
    }
  }
}
lock_start_cells
detailed_placement
check_placement -verbose

# Scan stitching
# The new flop goes into the chain just ahead of the nearest chain flop that is fed straight
# from another flop, which keeps the added scan wire short.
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

set stitched {}
foreach flop $new_flops {
  set sinks {}
  lassign [inst_centre $flop] x y
  set best {}
  foreach inst [scan_flops] {
    if {$inst in $new_flops} {
      continue
    }
    set scd [pin_net $inst SCD]
    set driver [driver_of $scd]
    if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      continue
    }
    if {[[pin_net $inst CLK] getName] ne [[pin_net $flop CLK] getName]} {
      continue
    }
    lassign [inst_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "no chain flop on [[pin_net $flop CLK] getName] to stitch [$flop getName] ahead of"
  }
  set next [lindex $best 1]
  set scd [pin_net $next SCD]
  set chain [chain_index $next]
  if {$chain < 0} {
    error "[$next getName] leads back to no scan input"
  }
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scd
  [$next findITerm SCD] connect [pin_net $flop Q]
  touch $scd
  lappend stitched [list $chain [$flop getName] [[[driver_of $scd] getInst] getName] [$next getName]]
  note "stitched [$flop getName] into chain $chain between [[[driver_of $scd] getInst] getName] and [$next getName]"
}

# Repair of the new nets
# The cones were sized for the synthesized netlist's short wires, and here some of their nets
# cross from the AHB registers to the error unit. Every start cell and net is kept from the
# repair, so it buffers and sizes the new logic alone.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![string match ${eco_prefix}* [$net getName]]} {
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
foreach flop $new_flops {
  [pin_net $flop Q] setDoNotTouch 0
}
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin 20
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
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
note "[llength $repair_cells] buffers added by the repair of the new nets"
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
# Every net that gained or lost a pin loses its wires and is routed again.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "$rerouted nets to route again"
file delete $results/reports/5_global_route.congestion.rpt
tee -variable messages {global_route -end_incremental -verbose}
set table_total {GRT-0096[^\n]*\n(?:[^\n]*\n)*?Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)}
set overflow_report [open $results/reports/5_global_route.overflow.rpt w]
if {[regexp $table_total $messages -> overflow]} {
  puts $overflow_report "global route overflow: $overflow tracks (limit $::route_overflow_limit), ECO incremental route"
  note "global route overflow: $overflow tracks"
} else {
  puts $overflow_report "global route overflow of the ECO incremental route: no figure printed"
}
close $overflow_report
route_clean 5_eco1

# Timing on extracted wires
extract_corners 5_eco1
report_slack 5_eco1 extracted
tee -file $results/reports/5_eco1.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Fill and views
filler_placement $fill_masters
release_start_cells
check_placement -verbose
connect_supplies
check_sram_pin_nets

# Cells that the ECO added, fill aside
set listing [open $results/reports/eco1.cells.txt w]
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start_insts [$inst getName]] || $master in $fill_masters} {
    continue
  }
  puts $listing [$inst getName]
  dict incr kinds $master
}
close $listing
note "cells added, by master: $kinds"

write_stage 6_final
write_def $results/final.def
write_verilog $results/final.v
close $eco_report
