# Standard-cell area of each unit in a netlist database, with placement padding
# Writes, per unit, the cells, their area, the area with the padded sites, and the rows that
# hold it at the plan's padded density ceiling.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(UNIT_AREAS_DB)

set padded [dict create]
foreach master [concat [padded_masters] $npc_padded_masters] {
  dict set padded $master 1
}
set site [[[lindex [[block] getRows] 0] getSite] getWidth]
set scale [expr {1.0 / [[block] getDbUnitsPerMicron] ** 2}]
set labels [unit_labels]
set figures [dict create]
foreach {unit pattern} [concat $unit_patterns {other {}}] {
  dict set figures $unit [list 0 0.0 0.0]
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
close $report
