# Scan chains of a netlist, traced for the shift simulation
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design canceller

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Next element of a chain
# The walk follows buffers and inverters from a net and collects every scan input and
# scan output port that it reaches; hold buffers on chain nets are expected after the
# clock tree. Returns {kind object inverted} for each sink.
# Whether a net is scan_en itself, through buffers and pairs of inverters
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc chain_sinks {start} {
  set pending [list [list $start 0]]
  set seen [dict create]
  set sinks {}
  while {$pending ne {}} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend sinks [list flop $inst $inverted]
        continue
      }
      set master [[$inst getMaster] getName]
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      # The gate at each scan output passes the chain while scan_en is high
      if {[llength $outputs] == 1 && [regexp {__and2_} $master] && [llength $inputs] == 2} {
        set other [lindex [lmap term $inputs {expr {$term eq $iterm ? [continue] : $term}}] 0]
        set enable [$other getNet]
        if {$enable ne "NULL" && [from_scan_enable $enable]} {
          set next [[lindex $outputs 0] getNet]
          if {$next ne "NULL"} {
            lappend pending [list $next $inverted]
          }
        }
        continue
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        continue
      }
      set next [[lindex $outputs 0] getNet]
      if {$next eq "NULL"} {
        continue
      }
      # bufinv is an inverter despite its name, so the patterns take the whole stem.
      if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|bufbuf)_[0-9]+$} $master]} {
        lappend pending [list $next $inverted]
      } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
        lappend pending [list $next [expr {!$inverted}]]
      }
    }
  }
  return $sinks
}

# Lengths planned by the stitching step
set planned [dict create]
set report_file [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : ""}]
if {$report_file ne ""} {
  if {![file exists $report_file]} {
    fail "no chain report $report_file"
  } else {
    set handle [open $report_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^([0-9]+)\s+(\S+)\s+([0-9]+)\s} $line -> index domain length]} {
        dict set planned $index [list $domain $length]
      } elseif {$line ne "" && ![string match chain* $line]} {
        fail "unread line in $report_file: $line"
      }
    }
    close $handle
    if {[dict size $planned] != $scan_chains} {
      fail "$report_file lists [dict size $planned] chains, $scan_chains expected"
    }
  }
}

# Trace
set chain_domains {}
dict for {domain count} $scan_clock_chains {
  lappend chain_domains {*}[lrepeat $count $domain]
}
set on_chain [dict create]
set plusargs {}
puts [format "%-5s %-6s %7s %7s %8s  %-44s %s" chain domain traced planned inverted first last]
for {set index 0} {$index < $scan_chains} {incr index} {
  set domain [lindex $chain_domains $index]
  set port [[block] findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index has no scan input"
    continue
  }
  set sinks [chain_sinks [$port getNet]]
  set flops {}
  set inverted 0
  set rising_seen 0
  set end ""
  while {1} {
    if {[llength $sinks] == 0} {
      fail "chain $index stops after [llength $flops] flops, before any scan output"
      break
    }
    if {[llength $sinks] > 1} {
      set names [lmap sink $sinks {
        expr {[lindex $sink 0] eq "flop" ? [plain [[lindex $sink 1] getName]] : [lindex $sink 1]}
      }]
      fail "chain $index forks after [llength $flops] flops into [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain $object]} {
      fail "chain $index loops back to [plain [$object getName]]"
      break
    }
    dict set on_chain $object $index
    lappend flops $object
    set falling [expr {[[[clock_pin $object] getMTerm] getName] eq "CLK_N"}]
    if {!$falling} {
      set rising_seen 1
    } elseif {$rising_seen} {
      fail "chain $index has a falling-edge flop [plain [$object getName]] after a rising-edge one"
    }
    set source [clock_source [[clock_pin $object] getNet]]
    if {$source ne $domain} {
      fail "chain $index: [plain [$object getName]] is clocked from '$source', not $domain"
    }
    set sinks [chain_sinks [[$object findITerm Q] getNet]]
    set sinks [lmap sink $sinks {lreplace $sink 2 2 [expr {$inverted ^ [lindex $sink 2]}]}]
  }
  set length [llength $flops]
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    fail "chain $index ends at $end"
  }
  set planned_length $length
  if {[dict exists $planned $index]} {
    lassign [dict get $planned $index] planned_domain planned_length
    if {$planned_length != $length} {
      fail "chain $index traced with $length flops, $planned_length planned"
    }
    if {$planned_domain ne $domain} {
      fail "chain $index planned on $planned_domain, expected $domain"
    }
  }
  set first [expr {$length ? [plain [[lindex $flops 0] getName]] : "-"}]
  set last [expr {$length ? [plain [[lindex $flops end] getName]] : "-"}]
  puts [format "%-5d %-6s %7d %7d %8s  %-44s %s" $index $domain $length $planned_length \
    [expr {$inverted ? "yes" : "no"}] $first $last]

  # The simulation shifts against the planned length, so a chain that lost or gained
  # flops fails there too.
  lappend plusargs "+chain_length_$index=$planned_length" "+chain_inverted_$index=$inverted"
}

# Full scan
set flops [scan_flops]
set missing [lmap flop $flops {expr {[dict exists $on_chain $flop] ? [continue] : [plain [$flop getName]]}}]
if {$missing ne {}} {
  fail "[llength $missing] of [llength $flops] scan flops on no chain, such as [join [lrange $missing 0 2] {, }]"
}
puts "[dict size $on_chain] of [llength $flops] scan flops on the $scan_chains chains"

set handle [open $::env(SCAN_PLUSARGS) w]
puts $handle [join $plusargs "\n"]
close $handle

puts "$failures chain fault(s)"
exit [expr {$failures > 0}]
