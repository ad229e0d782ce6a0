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

# Figures per clock
set failures 0
set rows {}
foreach clock [lsort [dict keys $sinks]] {
  set pins [dict get $sinks $clock]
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
