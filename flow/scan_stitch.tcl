# Scan chains by location
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_global_place

# Flops by clock domain
# A chain never crosses a domain. Falling-edge flops lead their chain, so that no shift
# edge passes a value through two flops at once.
set domains [dict create]
set negative [dict create]
foreach inst [scan_flops] {
  set clock [clock_pin $inst]
  set domain [clock_source [$clock getNet]]
  if {![dict exists $scan_clock_chains $domain]} {
    error "[$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend domains $domain $inst
  if {[[$clock getMTerm] getName] eq "CLK_N"} {
    dict set negative $inst 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of rows, upwards or downwards
proc serpentine {insts upwards} {
  set band [dbu $::scan_band]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Chain order
# The flops of a domain are cut into columns of equal count from west to east, one chain
# each. A chain climbs the west half of its column and comes down the east half, so it
# starts and ends near the south edge, where the scan ports are.
proc column_chains {insts count} {
  set keyed [lsort -integer -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set column [lmap item [lrange $keyed $first $last] {lindex $item 1}]
    set middle [expr {[llength $column] / 2}]
    lappend chains [concat [serpentine [lrange $column 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $column $middle end] 0]]
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose input is asynchronous.
proc synchronizer_first {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::sync_first_patterns {
    if {[string match [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc finish_chain {chain} {
  set leading {}
  set rest {}
  foreach inst $chain {
    if {[dict exists $::negative $inst]} {
      lappend leading $inst
    } else {
      lappend rest $inst
    }
  }
  set chain [concat $leading $rest]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_first [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $index]
  if {$index < [llength $chain] - 1} {
    puts "[$tail getName] moved to the end of its chain, after a synchronizer's first stage"
  }
  return [concat [lreplace $chain $index $index] [list $tail]]
}

set chains {}
set domain_of {}
dict for {domain count} $scan_clock_chains {
  if {![dict exists $domains $domain]} {
    error "no scan flops on $domain"
  }
  foreach chain [column_chains [dict get $domains $domain] $count] {
    lappend chains [finish_chain $chain]
    lappend domain_of $domain
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains planned, $scan_chains expected"
}

# Dead logic behind a port
# The RTL ties each scan output low; its tie and any buffer that only served the port go.
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead [$iterm getInst]
      }
    }
  }
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Stitch
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set scan_enable [port_net scan_en]
set report [open $results/reports/3_scan_stitch.chains.rpt w]
puts $report [format "%-5s %-6s %6s %10s  %-40s %s" chain domain flops "wire (um)" first last]
set index 0
foreach chain $chains domain $domain_of {
  set previous [port_net "scan_in\[$index\]"]
  set wire 0
  set from ""
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    lassign [centre $inst] x y
    if {$from ne ""} {
      set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    }
    set from [list $x $y]
  }

  set out [port_net "scan_out\[$index\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead $driver
    }
  }
  set gate [odb::dbInst_create [block] $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $out
  $gate setLocation {*}$from
  $gate setPlacementStatus PLACED

  set line [format "%-5d %-6s %6d %10.0f  %-40s %s" $index $domain [llength $chain] [um $wire] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $line
  puts $report $line
  incr index
}
close $report

connect_supplies
write_stage 3_scan_stitch
write_verilog $results/3_scan_stitch.v
