# Outline from the plan's utilization definition
# The standard-cell area of the scan-inserted netlist over 0.46 gives the core area outside
# the macros and their halos. With the macros and halos added, the die is the 1.3:1
# rectangle that is 10 um larger than the core on every side.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_layout $::env(OUTLINE_DEF)

set utilization 0.46
set aspect 1.3
set margin 10.0

set cell_area 0.0
set cells 0
set macro_area 0.0
set die [[block] getDieArea]
set core [[block] getCoreArea]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {[$master isBlock]} {
    # Halo on each side, clipped to the core
    set box [$inst getBBox]
    set x0 [expr {max([um [$box xMin]] - $macro_halo, [um [$core xMin]])}]
    set y0 [expr {max([um [$box yMin]] - $macro_halo, [um [$core yMin]])}]
    set x1 [expr {min([um [$box xMax]] + $macro_halo, [um [$core xMax]])}]
    set y1 [expr {min([um [$box yMax]] + $macro_halo, [um [$core yMax]])}]
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
  }
}

set logic_area [expr {$cell_area / $utilization}]
set core_area [expr {$logic_area + $macro_area}]
# (W - 2m)(W / a - 2m) = core area, solved for the die width W
set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 / $aspect * $c)) / (2.0 / $aspect)}]
set die_height [expr {$die_width / $aspect}]

set report [open $::env(OUTLINE_REPORT) w]
foreach line [list \
  [format "standard cells        %8d cells, %12.0f um2 (taps aside)" $cells $cell_area] \
  [format "logic area at %.0f%%     %12.0f um2" [expr {100 * $utilization}] $logic_area] \
  [format "macros with halos     %12.0f um2" $macro_area] \
  [format "core area             %12.0f um2" $core_area] \
  [format "outline by definition die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]] \
  [format "outline in the layout die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    [um [$core dx]] [um [$core dy]]]] {
  puts $line
  puts $report $line
}
close $report
