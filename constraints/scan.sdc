# Scan ports: chains 0 to 6 on clk, chain 7 on hclk

# The tester's pins get 40% of the chain clock's period on each side, which leaves the rest for the flop and the wire to the
# south edge. In functional mode the same share of the functional period keeps the last flop of each chain timed.
foreach {clock bits} {clk {0 1 2 3 4 5 6} hclk {7}} {
    set chain_clock [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    foreach bit $bits {
        set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$bit\]"]
    }
}
