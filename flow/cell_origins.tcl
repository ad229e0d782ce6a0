# Placed cells by origin: the stage that first holds each cell, and its kind
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

set stages {1_synth 2_floorplan 2_pdn 3_scan_swap 3_global_place 3_scan_stitch 3_detail_place 4_cts
  5_global_route 5_route 5_eco 6_final}
set results $::env(FLOW_RESULTS)

# Instance list of one stage
# A session holds one design, so each earlier stage is read by a session of its own that
# runs this script with CELL_ORIGINS_LIST set and prints its instance names.
if {[info exists ::env(CELL_ORIGINS_LIST)]} {
  read_db $::env(CELL_ORIGINS_LIST)
  foreach inst [[block] getInsts] {
    puts "instance [$inst getName]"
  }
  exit
}

foreach stage $stages {
  if {![file exists $results/$stage.odb]} {
    error "no database $results/$stage.odb"
  }
}
set final [lindex $stages end]
read_db $results/$final.odb

# Stage of origin
# A cell's origin is the first stage from which its name is in every later database.
# Repair takes buffers out and may give a later cell a freed name, so a name counts from
# its last appearance.
proc stage_names {database} {
  set listing [exec env CELL_ORIGINS_LIST=$database [info nameofexecutable] -exit -no_splash -threads 1 \
    [info script] 2>@ stderr]
  set names [dict create]
  foreach line [split $listing \n] {
    if {[string match "instance *" $line]} {
      dict set names [string range $line 9 end] 1
    }
  }
  return $names
}

set later [dict create]
foreach inst [[block] getInsts] {
  dict set later [$inst getName] 1
}
set next_names $later
set origin [dict create]
set removed {}
for {set index [expr {[llength $stages] - 2}]} {$index >= 0} {incr index -1} {
  set next [lindex $stages [expr {$index + 1}]]
  set names [stage_names $results/[lindex $stages $index].odb]
  set gone {}
  dict for {name _} $names {
    if {![dict exists $next_names $name]} {
      lappend gone $name
    }
  }
  set removed [linsert $removed 0 $next $gone]
  set kept [dict create]
  dict for {name _} $later {
    if {[dict exists $names $name]} {
      dict set kept $name 1
    } else {
      dict set origin $name $next
    }
  }
  set later $kept
  set next_names $names
}
dict for {name _} $later {
  dict set origin $name [lindex $stages 0]
}
set synthesized_names $names

# Repeaters and nets
set repeater_pattern {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
proc is_repeater {inst} {
  return [regexp $::repeater_pattern [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {__(clk)?inv(lp)?_[0-9]+$} [[$inst getMaster] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Repeaters that a net feeds, through any depth of repeaters
proc repeater_tree {net} {
  set members {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
          lappend members $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $members
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

# Reset roots
# Each asynchronous set or reset pin is traced back through repeaters to a port or to the
# gate that makes the core reset, the synchronizer's output select.
set reset_roots [dict create]
set core_roots {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_repeater $driver]} {
      set net [signal_input $driver]
      set driver [net_driver $net]
    }
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      dict set reset_roots "[$bterm getName] tree" $net
    } else {
      dict set reset_roots "core reset tree" $net
      lappend core_roots [$net getName]
    }
  }
}
if {[llength [lsort -unique $core_roots]] > 1} {
  error "async resets come from more than one gate: [lsort -unique $core_roots]"
}

set tree_of [dict create]
foreach port $test_ports {
  set label [expr {$port eq "scan_en" ? "scan enable tree" : "$port tree"}]
  foreach inst [repeater_tree [port_net $port]] {
    dict set tree_of $inst $label
  }
}
foreach label [lsort [dict keys $reset_roots]] {
  foreach inst [repeater_tree [dict get $reset_roots $label]] {
    if {![dict exists $tree_of $inst]} {
      dict set tree_of $inst $label
    }
  }
}

# Kind
# Names first, where a step gives its cells a prefix of their own, then the net that a
# repeater serves, then the step that the stage runs.
proc kind_of {inst stage} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$stage eq "1_synth"} {
    return "synthesized netlist"
  }
  if {[string match *__conb_* $master]} {
    return "tie cells"
  }
  if {[string match scan_out_gate_* $name]} {
    return "scan-out gates"
  }
  if {$master eq $::antenna_diode} {
    return "antenna diodes"
  }
  if {[string match sram_pin_buffer_* $name]} {
    return "buffers at shared SRAM pins"
  }
  if {[string match antbuf* $name]} {
    return "antenna repeaters"
  }
  if {[string match antload* $name]} {
    return "antenna load gates"
  }
  if {$stage eq "4_cts" && [regexp {^clk(buf|inv|load)} $name]} {
    return [expr {[is_inverter $inst] ? "clock tree inverters" : "clock tree buffers"}]
  }
  if {$stage in {4_cts 5_eco} && [regexp {^clk_(root|trunk|tap|leaf|delay)} $name]} {
    return "clock tree buffers"
  }
  if {$stage eq "4_cts" && [regexp {_copy_[0-9]+$} $name] && [$inst findITerm GCLK] ne "NULL"} {
    return "clock gate copies"
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffers (repair_timing hold)"
  }
  if {$stage eq "3_detail_place" && [regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  }
  if {[dict exists $::tree_of $inst]} {
    return [dict get $::tree_of $inst]
  }
  switch -regexp -- "$stage $name" {
    {^3_global_place rebuffer[0-9]+$} {return "timing-driven global placement"}
    {^(3_detail_place|5_global_route|5_eco) (load_slew|max_cap|max_fanout)[0-9]+$} {return "slew and capacitance repair (repair_design)"}
    {^(4_cts|5_global_route|5_eco) (rebuffer|remap)[0-9]+$} {return "setup repair (repair_timing setup)"}
  }
  return other
}

# Count
set rows [dict create]
set area_of [dict create]
set others {}
set placed 0
set placed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set stage [dict get $origin $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [dbu 1] ** 2}]
  if {[$master isBlock]} {
    set kind "SRAM macros"
  } elseif {[$master getName] eq $tap_master} {
    set kind "taps"
  } elseif {[$master getName] in $fill_masters} {
    set kind "fill"
  } else {
    set kind [kind_of $inst $stage]
    incr placed
    set placed_area [expr {$placed_area + $area}]
    if {$kind eq "other" && [llength $others] < 12} {
      lappend others "$name ([$master getName], $stage)"
    }
  }
  set key [list $kind $stage]
  dict incr rows $key
  dict set area_of $key [expr {([dict exists $area_of $key] ? [dict get $area_of $key] : 0.0) + $area}]
}

# Table
set lines {}
lappend lines [format "%-46s %-15s %7s %12s" kind stage cells "area um2"]
set apart {"SRAM macros" taps fill}
foreach part {placed apart} {
  set keys [lsort -command {apply {{a b} {
    set order [lsearch $::stages [lindex $a 1]]
    set other [lsearch $::stages [lindex $b 1]]
    expr {$order != $other ? $order - $other : [string compare [lindex $a 0] [lindex $b 0]]}
  }}} [dict keys $rows]]
  if {$part eq "apart"} {
    lappend lines ""
    lappend lines "not counted as placed logic:"
  }
  foreach key $keys {
    lassign $key kind stage
    if {($kind in $apart) != ($part eq "apart")} {
      continue
    }
    lappend lines [format "%-46s %-15s %7d %12.1f" $kind $stage [dict get $rows $key] [dict get $area_of $key]]
  }
  if {$part eq "placed"} {
    lappend lines [format "%-46s %-15s %7d %12.1f" "total placed (without macros, taps and fill)" $final $placed $placed_area]
  }
}
lappend lines ""
lappend lines "cells taken out, by the stage whose database no longer holds them:"
foreach {stage gone} $removed {
  if {$gone ne {}} {
    set synthesized 0
    foreach name $gone {
      if {[dict exists $synthesized_names $name]} {
        incr synthesized
      }
    }
    lappend lines [format "  %-15s %6d, %d of them from synthesis" $stage [llength $gone] $synthesized]
  }
}
if {$others ne {}} {
  lappend lines ""
  lappend lines "other, for example: [join $others {, }]"
}

set text [join $lines \n]
puts $text
if {[info exists ::env(CELL_ORIGINS_REPORT)]} {
  set report [open $::env(CELL_ORIGINS_REPORT) w]
  puts $report $text
  close $report
}
