# Self-test of the plate check of trunk_access.tcl
# On the routed design, plates set two met3 tracks off each trunk pin's own track land on
# wires that the route put there without them, so the check that the router left no other
# net's met3 within spacing of a plate must count some.
source [file join [file dirname [info script]] setup.tcl]
read_stage 5_route
confine_trunks
set ::trunk_access_offset 2
hold_trunk_access
lassign [plate_intruders] intruders names
puts "plates two tracks off: $intruders met3 shape(s) of other nets within spacing of a plate ([join $names {, }])"
if {$intruders == 0} {
  error "the plate check found no other net's met3 at plates set two tracks off the pins"
}
