# Scan shift mode of the canceller, 20 MHz on both clock ports

create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode bypasses the reset synchronizers and deselects the memories
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/samples.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
