# Trunk via stacks against their pin plates
# Sets the plates of the last detailed route again on a routed stage's database, whose
# placement has not moved since, and finds for each plated trunk pin the met3 via pad of its
# net nearest the plate's via point: inside the plate, on the plate's track beside it, one
# track off, or further. Counts go by input or output and by whole or shrunk plate, and the
# clock gates' CLK pins are counted apart.
source [file join [file dirname [info script]] setup.tcl]
read_stage $::env(PLATE_STAGE)
confine_trunks
hold_trunk_access
free_trunk_access

set pitch [expr {[lindex $::access_ytracks 1] - [lindex $::access_ytracks 0]}]
set pads [dict create]
set counts [dict create]
set gates [dict create]
foreach plate $::trunk_plates {
  lassign $plate name iterm x y fit box
  if {![dict exists $pads $name]} {
    set centres {}
    foreach shape [net_shapes [[block] findNet $name]] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$layer eq "met3" && $kind eq "via"} {
        lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
    dict set pads $name $centres
  }
  set best ""
  foreach centre [dict get $pads $name] {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq ""} {
    set where "no met3 via"
  } else {
    lassign $best - cx cy
    if {$box ne {} && $cx >= [lindex $box 0] && $cx <= [lindex $box 2] && $cy >= [lindex $box 1] && $cy <= [lindex $box 3]
        && $cy == $y} {
      set where "in the plate, on its track"
    } elseif {$box ne {} && $cx >= [lindex $box 0] && $cx <= [lindex $box 2] && $cy >= [lindex $box 1] && $cy <= [lindex $box 3]} {
      set where "in the plate, a track off"
    } elseif {$cy == $y} {
      set where "on the track, beside the plate"
    } elseif {abs($cy - $y) == $pitch} {
      set where "a track off, beside the plate"
    } else {
      set where "further"
    }
  }
  set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
  dict incr counts "$direction $fit: $where"
  if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    dict incr gates $where
  }
}
puts "trunk plates: [llength $::trunk_plates] pins"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-60s %5d" $key [dict get $counts $key]]
}
foreach key [lsort [dict keys $gates]] {
  puts [format "  %-60s %5d" "clock gate CLK pins: $key" [dict get $gates $key]]
}
