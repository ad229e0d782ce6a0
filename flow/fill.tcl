# Filler cells and final views
# Fill goes in after routing, and only plain fill cells, since decap cells placed among
# routed wires can break spacing rules. Fill cells hold no device, so they may stand in the
# clear sites beside padded cells.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_eco

filler_placement $fill_masters
check_placement -verbose
connect_supplies

write_stage 6_final
write_def $results/final.def
write_verilog $results/final.v
