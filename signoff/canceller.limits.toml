# Co-site interference canceller: the specification's limits for sign-off.
kind = "block"
kit = "sky130hd"

# Planned size is about 38,000 placed instances. The ceiling is twice that.
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 9.0

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.37]

# Scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# GNSS samples from the adjacent front end
[[timing.port]]
name = "gnss_*"
modes = ["func"]
input_ns = [0.0, 5.5]

# Reference samples from the transmitter tap across the die
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 6.1]

# Cleaned samples to the correlator bank
[[timing.port]]
name = "clean_*"
modes = ["func"]
output_ns = [0.0, 4.9]

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# One cleaned sample every 8 core cycles, measured by the workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# Outline fixed at RTL freeze: the 1.3:1 die that the scan-inserted netlist's 403,019 um2 of
# standard cells give at 46% of the core outside the macros and their halos, with 10 um around
# the core (1,918.47 x 1,475.75 um die)
[[goal]]
figure = "die_area_um2"
max = 2831400
