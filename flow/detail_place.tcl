# Repair and detailed placement
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_padding

# Port buffers
# Each port that switches meets a buffer of its own, so its load and drive are known to the
# chip. The clock ports get their trees later.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout repair
# Scan enable and the resets reach every flop and get their buffer trees here.
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
connect_supplies

write_stage 3_detail_place
write_verilog $results/3_detail_place.v
report_slack 3_detail_place
