# Run-time copy of an SRAM LEF with a gate area on every input pin
# The kit's SRAM views carry no antenna figures, so the antenna check would pass any wire
# into them. We give each input the gate area of a small cell input (0.06 um2).
lassign $argv source target

set in [open $source]
set out [open $target.tmp w]
puts $out "# Made by flow/macro_lef.tcl from [file tail $source]: ANTENNAGATEAREA added to input pins"
set pins 0
while {[gets $in line] >= 0} {
  puts $out $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    puts $out "      ANTENNAGATEAREA 0.06 ;"
    incr pins
  }
}
close $in
close $out
if {$pins == 0} {
  file delete $target.tmp
  error "no input pins found in $source"
}
file rename -force $target.tmp $target
puts "$target: $pins input pins"
