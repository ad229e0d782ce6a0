# Slew at every pin of the clock trees, one corner and mode
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow queries.tcl]

# Limits
# Register and macro clock pins are held to sign-off's clock-pin slew at the typical corner,
# and every pin of the trees to the design's slew limit at every corner.
set sink_limit_typical 0.150
set tree_limit 0.75

set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_layout $::env(SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)

# Pins of the trees
# From each clock's port, every input and output pin of the cells that the clock passes,
# and the clock pins of the registers and macros where it ends.
proc tree_pins {port} {
  set pins {}
  set seen [dict create]
  set nets [list [[[block] findBTerm $port] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins [list $name sink]
      foreach output {X GCLK Y} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}
            && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lset pins end 1 cell
          lappend pins [list "[$inst getName]/$output" cell]
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $pins
}

set failures 0
set report [open $::env(SLEW_REPORT) w]
foreach port {clk hclk} {
  set count 0
  set worst {0.0 ""}
  set worst_sink {0.0 ""}
  set over {}
  foreach item [tree_pins $port] {
    lassign $item name kind
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "no pin $name in the timer"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr count
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {$kind eq "sink" && $slew > [lindex $worst_sink 0]} {
      set worst_sink [list $slew $name]
    }
    if {$slew > $tree_limit || ($kind eq "sink" && [string match tt_* $corner] && $slew > $sink_limit_typical)} {
      lappend over $name
    }
  }
  set verdict [expr {$over eq {} ? "pass" : "FAIL [llength $over] pins over"}]
  if {$over ne {}} {
    incr failures
  }
  set line [format "%-13s %-5s %-5s %6d pins, worst %.3f ns (%s), worst clock pin %.3f ns  %s" $corner $mode $port $count \
    {*}$worst [lindex $worst_sink 0] $verdict]
  puts $line
  puts $report $line
  foreach name [lrange $over 0 9] {
    puts "  over: $name"
  }
}
close $report
exit [expr {$failures > 0}]
