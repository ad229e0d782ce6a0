# Density of each plan region in a placed DEF, with padding
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_layout $::env(LAYOUT_DEF)

set padded_set [dict create]
foreach master [concat [padded_masters] $npc_padded_masters] {
  dict set padded_set $master 1
}
set density [region_density $padded_set]

set report [open $::env(DENSITY_REPORT) w]
set header [format "%-18s %12s %12s %12s %9s %9s %9s" region "cells (um2)" "padded (um2)" "rows (um2)" "plain %" "padded %" "open %"]
puts $header
puts $report $header
set totals [dict create cells 0.0 padded 0.0 rows 0.0 open 0.0]
dict for {name figures} $density {
  dict with figures {
    set line [format "%-18s %12.0f %12.0f %12.0f %9.1f %9.1f %9.1f" $name $cells $padded $rows \
      [expr {100 * $cells / $rows}] [expr {100 * $padded / $rows}] [expr {100 * $padded / max($open, 1.0)}]]
    dict for {key value} $figures {
      dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
  }
  puts $line
  puts $report $line
}
dict with totals {
  set line [format "%-18s %12.0f %12.0f %12.0f %9.1f %9.1f %9.1f" "all regions" $cells $padded $rows \
    [expr {100 * $cells / $rows}] [expr {100 * $padded / $rows}] [expr {100 * $padded / max($open, 1.0)}]]
}
puts $line
puts $report $line

# Utilization: the netlist's cells without taps over the same rows
set cell_area 0.0
set scale [expr {1.0 / [[block] getDbUnitsPerMicron] ** 2}]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $scale * [$master getWidth] * [$master getHeight]}]
  }
}
set line [format "utilization %.1f%% of the rows" [expr {100 * $cell_area / [dict get $totals rows]}]]
puts $line
puts $report $line
close $report
