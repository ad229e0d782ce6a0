# Standard-cell area of each unit in a placed database, with placement padding
# Writes, per unit, the cells, their area, the area with the padded sites, and the rows that
# hold it at the plan's padded density ceiling, then the share of the padded area in each
# plan region.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(UNIT_AREAS_DB)

# Placement and regions
# Unplaced cells sit at the origin, outside every region, so they are an error here rather
# than a share of zero.
set unplaced {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] instances in $::env(UNIT_AREAS_DB) are not placed, [lindex $unplaced 0] among them"
}
set regions [plan_regions]
if {[dict size $regions] == 0} {
  error "no plan regions found in $::env(UNIT_AREAS_DB)"
}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    error "plan region $name is empty: $box"
  }
}
set core [[block] getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set padded [dict create]
foreach master [concat [padded_masters] $npc_padded_masters] {
  dict set padded $master 1
}
set site [[[lindex [[block] getRows] 0] getSite] getWidth]
set scale [expr {1.0 / [[block] getDbUnitsPerMicron] ** 2}]
set labels [unit_labels]
set figures [dict create]
set places [dict create]
foreach {unit pattern} [concat $unit_patterns {other {}}] {
  dict set figures $unit [list 0 0.0 0.0]
  dict set places $unit outside 0.0
  dict for {name box} $regions {
    dict set places $unit $name 0.0
  }
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [expr {[dict exists $labels $inst] ? [dict get $labels $inst] : "other"}]
  set width [$master getWidth]
  set pad [expr {[dict exists $padded [$master getName]] ? 2 * $site * $padding_sites : 0}]
  lassign [dict get $figures $unit] cells area padded_area
  dict set figures $unit [list [incr cells] [expr {$area + $scale * $width * [$master getHeight]}] \
    [expr {$padded_area + $scale * ($width + $pad) * [$master getHeight]}]]

  # Padded box by region
  # The regions tile the core, so the part of a padded box in no region is the part
  # outside the core.
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $pad / 2}]
  set x1 [expr {[$box xMax] + $pad / 2}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  dict for {name region} $regions {
    set share [overlap $region $x0 $y0 $x1 $y1]
    if {$share > 0} {
      dict set places $unit $name [expr {[dict get $places $unit $name] + $scale * $share}]
    }
  }
  set outside [expr {double($x1 - $x0) * ($y1 - $y0) - [overlap $core_box $x0 $y0 $x1 $y1]}]
  dict set places $unit outside [expr {[dict get $places $unit outside] + $scale * $outside}]
}

# Shares of each unit
# Shares that do not add up to 100% mean that regions overlap or leave a gap in the core.
set place_lines {}
dict for {unit values} $figures {
  lassign $values cells area padded_area
  if {$cells == 0} {
    lappend place_lines [format "%-8s %10s  no cells" $unit -]
    continue
  }
  set total 0.0
  set shares {}
  dict for {name share} [dict get $places $unit] {
    set percent [expr {100.0 * $share / $padded_area}]
    set total [expr {$total + $percent}]
    if {$name ne "outside" && $percent >= 5.0} {
      lappend shares [list $name $percent]
    }
  }
  if {abs($total - 100.0) > 0.5} {
    error [format "region shares of %s add up to %.2f%%, not 100%%" $unit $total]
  }
  set where [lmap pair [lsort -real -decreasing -index 1 $shares] {
    format "%s %.0f%%" {*}$pair
  }]
  lappend place_lines [format "%-8s %9.1f%%  %s" $unit \
    [expr {100.0 * [dict get $places $unit outside] / $padded_area}] [join $where ", "]]
}

set report [open $::env(UNIT_AREAS_REPORT) w]
set header [format "%-8s %7s %10s %12s %14s" unit cells "area um2" "padded um2" "rows at ${region_density_ceiling}%"]
puts $header
puts $report $header
set totals [list 0 0.0 0.0]
dict for {unit values} $figures {
  lassign $values cells area padded_area
  set line [format "%-8s %7d %10.0f %12.0f %14.0f" $unit $cells $area $padded_area \
    [expr {100.0 * $padded_area / $region_density_ceiling}]]
  puts $line
  puts $report $line
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
lassign $totals cells area padded_area
set line [format "%-8s %7d %10.0f %12.0f %14.0f" all $cells $area $padded_area [expr {100.0 * $padded_area / $region_density_ceiling}]]
puts $line
puts $report $line

# Where the padded area is
# Regions with at least 5% of a unit's padded area, largest first
set header [format "\n%-8s %10s  %s" unit "no region" "plan regions"]
puts $header
puts $report $header
foreach line $place_lines {
  puts $line
  puts $report $line
}
close $report
