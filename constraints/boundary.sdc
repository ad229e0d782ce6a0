# Drive, load, derates and slew limit shared by every mode

# Neighbouring blocks drive our inputs through a medium buffer and load our outputs with a buffer input and a short wire.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs get twice the derate
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# The SRAMs limit address and mask slew to 0.04 ns, which no cell meets at the slow corner. We hold every net,
# those pins included, to 0.75 ns instead, half the standard cells' own limit.
set_max_transition 0.75 [current_design]
