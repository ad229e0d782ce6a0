# A layout with one hclk register moved far from its clock, for the clock report's self-test
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_layout $::env(CLOCK_DEF)

# The register goes to the core's south-west corner, across the die from the AHB pins.
set moved ""
foreach inst [scan_flops] {
  if {[clock_source [[clock_pin $inst] getNet]] eq "hclk"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no register on hclk"
}
set core [[block] getCoreArea]
$moved setLocation [expr {[$core xMin] + [dbu 20.0]}] [expr {[$core yMin] + [dbu 20.0]}]
write_def $::env(FAULT_DEF)
puts "moved [string map {\\ ""} [$moved getName]]"
