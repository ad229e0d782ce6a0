# Crossings between clk and hclk, and the asynchronous core reset

set core_period [get_property [get_clocks clk] period]

# The bridge holds each request and response bundle stable while its toggle passes a three-stage synchronizer, so the
# bundle is read two or more edges after the toggle lands. One core period on every path between the clocks keeps each
# bundle bit well ahead of that read and bounds the toggle's own wire.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n has no clock. It asserts at once and is released through synchronizers, or in shift mode held still by the
# tester, so one core period bounds its wire.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# Neither release has a hold or removal relation to a clock edge
set_false_path -hold -from [get_ports rst_n]

# hresetn reaches the core only through its synchronizer, and the synchronous clear that it gives must reach the
# core's end of the bridge one core cycle ahead of the falling request toggle. The bound therefore counts from the
# fabric's hclk edge (the 10 ns input delay) and leaves 4 ns of wire, well inside the toggle's own bound.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] 14.0
# The synchronizer's release has no hold relation to hclk
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
