# Clock insertion delay, skew and clock-pin slew of one corner and mode
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

# Targets
set insertion_limit 3.5
set skew_limit 0.6

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL) eq "1"}]
set parasitics $::env(CLOCK_PARASITICS)

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_layout $::env(CLOCK_DEF)

# Constraints with the tree's propagated latency
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
# Insertion and skew are physical figures, so the mode's OCV derates are taken off.
unset_timing_derate

# Parasitics
switch $parasitics {
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  global_route {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(CLOCK_SPEF)
  }
  default {
    error "parasitics '$parasitics': use placement, global_route or spef"
  }
}

# Sinks
# Every flop and macro clock pin that a clock reaches; the rising edge counts, and the
# falling edge at a CLK_N pin.
set sinks [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  dict lappend sinks [get_name [lindex $clocks 0]] $pin
}

proc edge_of {pin} {
  return [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
}

# Loads on the clock port's own net, which tells a built tree from a bare net
proc port_fanout {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "no port $port"
  }
  return [llength [[$bterm getNet] getITerms]]
}

# Arrival at the clock pin
# The constraints put a driving cell in front of every input port, and the timer counts its
# delay into the port's net. Insertion counts from the block's pin, so the arrival at the
# nearest load of the port's net is taken off every sink.
proc pin_arrival {port edge} {
  set bterm [[block] findBTerm $port]
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival ne "" && ($nearest eq "" || $arrival < $nearest)} {
      set nearest $arrival
    }
  }
  if {$nearest eq ""} {
    error "no arrival on the net of port $port"
  }
  return $nearest
}

# Clock path of one sink, level by level from the pin
# Each level is a driving cell with its delay and output slew, then the net to the next
# cell with its span (half the perimeter around its pins) and delay.
proc wire_span {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [[block] getDbUnitsPerMicron]}]
}

proc clock_path {pin edge origin} {
  set lines {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
      set driver $candidate
    }
    set arrival [expr {[get_property $pin arrival_max_$edge] - $origin}]
    if {$driver eq ""} {
      lappend lines [format "  %-58s %7.3f  net from the port, span %7.1f um" [get_full_name $pin] $arrival \
        [wire_span [[block] findNet [get_full_name $net]]]]
      break
    }
    set driver_arrival [expr {[get_property $driver arrival_max_rise] - $origin}]
    set driver_fall [expr {[get_property $driver arrival_max_fall] - $origin}]
    set out_edge [expr {abs($driver_arrival - $arrival) < abs($driver_fall - $arrival) ? "rise" : "fall"}]
    set driver_arrival [expr {$out_edge eq "rise" ? $driver_arrival : $driver_fall}]
    lappend lines [format "  %-58s %7.3f  net span %7.1f um %6.3f ns" [get_full_name $pin] $arrival \
      [wire_span [[block] findNet [get_full_name $net]]] [expr {$arrival - $driver_arrival}]]
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $candidate is_clock] || [llength [get_property $candidate clocks]] > 0} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      break
    }
    set in_edge [expr {[string match *inv* [get_property $cell ref_name]] ? ($out_edge eq "rise" ? "fall" : "rise") : $out_edge}]
    set input_arrival [expr {[get_property $input arrival_max_$in_edge] - $origin}]
    lappend lines [format "  %-58s %7.3f  cell %-26s %6.3f ns, slew %5.3f" [get_full_name $driver] $driver_arrival \
      [get_property $cell ref_name] [expr {$driver_arrival - $input_arrival}] [get_property $driver slew_max_$out_edge]]
    set pin $input
    set edge $in_edge
  }
  return [lreverse $lines]
}

# Figures per clock
set failures 0
set rows {}
foreach clock [lsort [dict keys $sinks]] {
  set pins [dict get $sinks $clock]
  set origin [dict create rise [pin_arrival $clock rise] fall [pin_arrival $clock fall]]
  set latest {-1e9 ""}
  set earliest {1e9 ""}
  set slowest {-1e9 ""}
  set macros 0
  foreach pin $pins {
    set edge [edge_of $pin]
    set arrival [get_property $pin arrival_max_$edge]
    set slew [get_property $pin slew_max_$edge]
    if {$arrival eq "" || $slew eq ""} {
      error "no arrival at [get_full_name $pin]"
    }
    set arrival [expr {$arrival - [dict get $origin $edge]}]
    set name [get_full_name $pin]
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$slew > [lindex $slowest 0]} {
      set slowest [list $slew $name]
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $history_master $coefficient_master]} {
      incr macros
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set misses {}
  if {[lindex $latest 0] > $insertion_limit} {
    lappend misses "insertion over $insertion_limit"
  }
  if {$skew > $skew_limit} {
    lappend misses "skew over $skew_limit"
  }
  set verdict [expr {$misses eq {} ? "pass" : "FAIL [join $misses {, }]"}]
  if {$misses ne {}} {
    incr failures
  }
  set row [format "%-13s %-5s %-5s %5d %3d %8.3f %8.3f %7.3f %7.3f  %s" $corner $mode $clock \
    [llength $pins] $macros [lindex $latest 0] [lindex $earliest 0] $skew [lindex $slowest 0] $verdict]
  puts $row
  puts "      latest  [lindex $latest 1]"
  puts "      earliest [lindex $earliest 1]"
  puts "      slowest [lindex $slowest 1]"
  puts "      loads on the net of port $clock: [port_fanout $clock]"
  puts [format "      driving cell at port %s: %.3f ns (rise), taken off every arrival" $clock [dict get $origin rise]]
  set latest_pin [get_pins [lindex $latest 1]]
  set latest_edge [edge_of $latest_pin]
  puts "      path to the latest sink (arrival from the pin in ns):"
  puts [join [clock_path $latest_pin $latest_edge [dict get $origin $latest_edge]] "\n"]
  lappend rows $row
}
if {[dict size $sinks] == 0} {
  puts "FAIL  no clock reaches a register"
  incr failures
}
puts "$unclocked clock pins reached by no clock (tied macro ports)"

set handle [open $::env(CLOCK_REPORT) w]
puts $handle [join $rows "\n"]
close $handle

if {$ideal} {
  puts "FAIL  ideal clocks: the figures are no measurement of a tree"
  exit 1
}
exit [expr {$failures > 0}]
