# Constraints, placement and supplies of the placed design
source [file join [file dirname [info script]] setup.tcl]
# The constraints are checked as written, with the test ports held.
read_stage 3_detail_place 0

set failures 0
proc check {passed text} {
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Constraints
# read_stage has already stopped on a constraint that matches nothing.
tee -variable messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $messages -> unconstrained
check [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# Placement
check [expr {![catch {check_placement -verbose} message]}] "check_placement $message"
set die [[block] getDieArea]
set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] >= [$die xMin] \
    && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] \
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "[$inst getName] fixed, inside the die, on grid"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Supplies
foreach net {VPWR VGND} {
  check [expr {![catch {check_power_grid -net $net} message]}] "check_power_grid $net $message"
}
set loose 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}
check [expr {$loose == 0}] "$loose supply pins off their supply net"

puts "$failures placed check(s) failed"
if {$failures > 0} {
  exit 1
}
