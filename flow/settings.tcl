# Layout settings by stage

# Floorplan
# The core is 1,924.64 x 1,474.24 um and the die 1,944.88 x 1,496.00 um, which is 1.300:1.
# The row count also puts the north macros within a row of the core's top edge.
set core_sites 4184
set core_rows 542
set margin_sites 22
set margin_rows 4
set history_master sky130_sram_2kbyte_1rw1r_32x512_8
set history_pattern *history*
set history_keys {bank history}
set coefficient_master sky130_sram_1kbyte_1rw1r_32x256_8
set coefficient_pattern *lane*
set coefficient_keys {lane}
# SRAMs closer than about 60 um overflowed global routing at the channel mouths, so the
# clock channel between the history macros is 60 um wide.
set history_channel 60.0
set coefficient_inset 60.0
# SRAM top edges 0.8 um above a multiple of 6.9 um route cleanly; other offsets overflowed.
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_x_search 2.3
set macro_halo 15.0
set channel_max_width 100.0
set reserved_track_layer met4
set reserved_track_period 5
set reserved_track_index 4
set pin_pitch_tracks 4
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set rail_width 0.48
# Half the strap pitch is a multiple of the 4.6 um reserved-track period, so the straps of
# both nets fall between reserved tracks.
set strap_width 1.6
set strap_pitch 27.6
set mesh_width 3.2
set mesh_pitch 27.2
set mesh_offset 5.0

# Placement
set place_density 0.56
# Highest plain cell density in each corner block during global placement, in percent
set corner_max_density 80
set padding_sites 1
set padding_min_signal_pins 5
set tie_master sky130_fd_sc_hd__conb_1

# Scan
set scan_chains 8
set scan_clock_chains {clk 7 hclk 1}
set sync_first_patterns {*sync*stage_reg[0]* *sync*first*}
# Each scan output is the last flop of its chain ANDed with scan_en, so that in functional
# mode it reads 0 as the RTL's tie does, and never an unreset flop's unknown.
set scan_out_gate sky130_fd_sc_hd__and2_2
set scan_band 20.0

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layers {met2 met3}
# Capacity held back per layer in global routing, as for flat blocks with SRAMs
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
