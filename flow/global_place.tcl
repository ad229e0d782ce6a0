# Global placement
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_scan_swap

set_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
connect_supplies

write_stage 3_global_place
report_slack 3_global_place
