# Functional mode of the canceller

create_clock -name clk -period 12.218 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls are idle in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/samples.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
