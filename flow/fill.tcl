# Filler cells
# Fill goes in after routing, and only plain fill cells, since decap cells placed among
# routed wires can break spacing rules.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_route

filler_placement $fill_masters
check_placement -verbose
connect_supplies

write_stage 6_final
