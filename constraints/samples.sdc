# Sample ports on the core clock

set sample_clock [at_mean_arrival clk]

# GNSS samples from the adjacent front end
set_input_delay {*}$sample_clock -max 5.5 [get_ports {gnss_valid gnss_i* gnss_q*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {gnss_valid gnss_i* gnss_q*}]

# Reference samples from the transmitter tap across the die
set_input_delay {*}$sample_clock -max 6.1 [get_ports ref_*]
set_input_delay {*}$sample_clock -min 0.0 [get_ports ref_*]

# Cleaned samples to the correlator bank
set_output_delay {*}$sample_clock -max 4.9 [get_ports clean_*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports clean_*]
