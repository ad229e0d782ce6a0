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
set header [format "%-18s %12s %12s %12s %9s %9s" region "cells (um2)" "padded (um2)" "rows (um2)" "plain %" "padded %"]
puts $header
puts $report $header
set totals [dict create cells 0.0 padded 0.0 rows 0.0]
dict for {name figures} $density {
  dict with figures {
    set line [format "%-18s %12.0f %12.0f %12.0f %9.1f %9.1f" $name $cells $padded $rows \
      [expr {100 * $cells / $rows}] [expr {100 * $padded / $rows}]]
    dict for {key value} $figures {
      dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
  }
  puts $line
  puts $report $line
}
dict with totals {
  set line [format "%-18s %12.0f %12.0f %12.0f %9.1f %9.1f" "all regions" $cells $padded $rows \
    [expr {100 * $cells / $rows}] [expr {100 * $padded / $rows}]]
}
puts $line
puts $report $line
close $report
