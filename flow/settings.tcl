# Layout settings by stage

# Floorplan
# The core is 1,897.96 x 1,452.48 um and the die 1,918.20 x 1,474.24 um (2,827,887 um2), the
# largest outline of whole sites and rows inside the specified 2,831,400 um2 at 1.3:1.
set core_sites 4126
set core_rows 534
set margin_sites 22
set margin_rows 4
set history_master sky130_sram_2kbyte_1rw1r_32x512_8
set history_pattern *history*
set history_keys {bank history}
set coefficient_master sky130_sram_1kbyte_1rw1r_32x256_8
set coefficient_pattern *lane*
set coefficient_keys {lane}
# Every SRAM is turned, so that its met4 pins stand on its west and east edges. Banks 0 and
# 1 face each other with port 0, as do banks 2 and 3, and port 0's met3 pins face north.
set history_orient {MYR90 R270 MYR90 R270}
# Each coefficient macro has its read port (port 1) on the west edge. Lanes 0 and 1 are
# mirrored so that the clock pin at the top of each macro is the one nearer the die's middle.
set coefficient_orient {MYR90 MYR90 R90}
# The clock channel between banks 1 and 2 holds only their port-1 ties and the trunk. SRAMs
# closer than about 60 um overflowed global routing at the channel mouths.
set history_channel 60.0
set history_edge_inset 2.3
# Banks 1 and 2 stand west of their places beside the clock channel, bank 2 by 13.8 um more,
# so the channel keeps 48.0 um (18 um of rows, over the 14 um that taps need). The column
# between banks 2 and 3 had 525 of the 1,168 tracks of overflow of the first turned run at
# 84.9 um, and at 98.7 um it still carried up to 218 nets in 231 tracks a row near its top
# (make track-count), against 104 nets at the top of the closed column between banks 0 and 1.
# 13.8 um is three reserved-track periods and two router cells, so every pin clearance holds.
set history_shifts {0 -13.8 -27.6 0}
# Rows of the columns between banks 0 and 1 and between banks 2 and 3, from the top, open to
# placement under a density ceiling. With both columns closed, the cells with padding needed
# 61% of the rows left, over the plan's 60% per region, so the wider column opens.
set column_open_depths {0.0 683.1}
set column_open_max_density 50
# The east column holds the 90 AHB pins (123 um) and lane 2's write port.
set coefficient_inset_west 103.8
set coefficient_inset_east 175.0
# Mesh pitches left between each coefficient macro and the core's north edge, for the wires
# that cross over the lane macros, lanes 0 to 2. At the first route of Release 1.5 the
# channel over lane 2 carried 148 nets in 159 tracks, 144 of them with pins on both sides of
# the macro, and the edges at its north-east corner, where they climb into it, were full
# (make track-count). A second pitch over lane 2 gives the channel 273 tracks.
set north_channel_pitches {1 1 2}
# Depth over a coefficient macro's top edge kept free of rows, empty for the whole channel.
# With rows open over lane 2, the placer put lane logic there, whose wires to the write port
# climbed the macro's corner again.
set north_channel_clear ""
# Rows above the history halo that the plan gives to the history blocks
set history_band_depth 60.0
set macro_x_search 2.3
# Global routing cell, 15 met2 pitches from the die origin. A live pin edge keeps at least
# half a cell outside its macro, so that the cell's centre lies outside. A macro moves by
# whole multiples of the reserved-track period to get there, which keeps its track clearance.
set route_cell 6.9
set pin_edge_cell_outside 3.45
set pin_edge_shifts {0 -4.6 4.6 -9.2 9.2}
set macro_halo 15.0
set reserved_track_layer met4
set reserved_track_period 5
set reserved_track_index 4
# Length of reserved track left open outside a macro edge where a met4 pin of the macro
# stands on the track or within met4 spacing of it: room for the pin's wire and its via.
set reserved_escape_depth 2.0
# Outer reserved track to pin edge that leaves room for the pin's via3 0.43 um outside
# the edge, as the routed layout placed it: 0.43 + 0.165 pad + 0.3 spacing + 0.15.
set reserved_escape_room 1.045
set pin_track_layer met3
# A macro moved further than this off its strap pair loses the ring's via to met5.
set pin_track_max_shift 0.15
set pin_pitch_tracks 3
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set rail_width 0.48
# The pitch and the pair gap are multiples of the 4.6 um reserved-track period, so the
# straps of both nets fall between reserved tracks. A gcell under a strap keeps 10 of its 16
# to 18 vertical tracks, since the strap's via stacks reach the rails in every row. Pairs
# every 165.6 um, rather than a strap every 41.4 um, give those tracks back beside the macros,
# and the static drop rises from 0.55% to 0.69%.
set strap_width 1.6
set strap_pitch 165.6
# Centre to centre from a VPWR strap to the VGND strap east of it
set strap_pair_gap 41.4
# Met5 straps come in pairs, VGND below VPWR with a 2.0 um gap, which matches the two met4
# pieces at the bottom of a turned SRAM's ring (VGND 1.36 to 3.10 um, VPWR 4.76 to 6.50 um
# from its edge). The floorplan puts every macro's bottom edge under a pair. 35 pitches
# of 27.78 um span the two macro rows, where 27.2 um would lower the coefficient row by about 20 um.
set mesh_width 3.2
set mesh_pitch 27.78
set mesh_spacing 2.0
# pdngen takes the offset to the centre of the first strap. At 1.48 um the pins of both
# macro rows fall on met3 tracks, and the rings stay over their pairs.
set mesh_offset 1.48
# The top ring pieces run in the opposite order (VPWR below VGND), so each macro row gets a
# reversed pair of narrower straps over them, and the regular pairs stop short of them.
set ring_strap_width 1.6

# Placement
# Cells packed tighter than 0.56 keep shorter wires. At 0.65, with 60% of the strips kept
# empty, the cells pushed out of the strips took three corner blocks over 60%.
set place_density 0.6
set place_seed 1
# Routability mode of the placer
# The placer routes its placement globally with the router's own reserves and swells cells
# where the demand passes the target share of the tracks. Bins may fill only to the plan's
# 60% region ceiling while cells swell: with 70% the swollen cells took the east column to
# 62.8% at a target of 0.9 and to 65.1% at 0.8. Under the ceiling the cells with padding
# already need 57.9% of the free rows, so they can hardly swell, and the target and the
# swelling's steepness and limit stay at the placer's own values.
set place_routability 1
set place_routability_target 1.0
set place_routability_max_density 0.6
set place_routability_inflation 2.0
set place_routability_max_inflation 3.0
# The AHB front end goes to the top of the east column, under its pins.
set unit_fences {
  "east column" top {^u_ahb_slave\. ^u_register_bridge\. ^u_control_registers\.}
}
set fence_fill 0.5
# Highest padded density of a plan region at the first global placement, in percent
set region_density_ceiling 60
set padding_sites 1
set padding_min_signal_pins 5
# These break the kit's npc.2 rule beside some neighbours (and2_0 gave all 11 markers of the
# first sign-off run), so they keep a site clear on each side too.
set npc_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
# Gap from a tie cell to its load, um
set tie_separation 2.0

# Units
# Register name patterns of each unit, in the order in which units claim shared gates. The
# loop part of error and step takes the lane sums, the error, the cleaned output and the
# step-error product: the cycles 5 to 10 of the adaptation loop.
set unit_patterns {
  lane0 {^gen_lane\[0\]\.}
  lane1 {^gen_lane\[1\]\.}
  lane2 {^gen_lane\[2\]\.}
  loop {^u_error_step\.(lane_sum|filter|error|clean|se_)}
  step {^u_error_step\.}
  search {^u_delay_search\.}
  basis {^u_basis_generator\.}
  ring {^u_history_ring\.}
  capture {^u_reference_capture\.}
  ahb {^(u_ahb_slave|u_register_bridge|u_control_registers)\.}
  reset {^u_reset_sync\.}
}

# Scan
set scan_chains 8
set scan_clock_chains {clk 7 hclk 1}
set sync_first_patterns {*sync*stage_reg[0]* *sync*first*}
# Each scan output is the last flop of its chain ANDed with scan_en, so that in functional
# mode it reads 0 as the RTL's tie does, and never an unreset flop's unknown.
set scan_out_gate sky130_fd_sc_hd__and2_2
set test_ports {scan_en test_mode}
set scan_band 20.0

# Clock tree
# Root, taps and leaves of clk. Leaf clusters are cut until the estimated load (2 fF a
# sink pin, 0.25 fF a micron of wire) fits the driver's slew aim of 0.22 ns at the slow
# corner, about 30 fF for a gate and 60 fF for a buffer. At 0.2 fF a micron, routed leaves
# of two far-apart registers reached 0.28 ns. Three levels of taps branch 4, 4 and 8 ways,
# so that about 10 leaf drivers share a last tap. With 4 ways at the last level, taps of 21
# leaves carried up to 500 fF.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_8
set clock_trunk_buffer ""
set clock_tap_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_load 2.0
set clock_wire_load 0.25
set clock_leaf_load 60
set clock_gate_load 30
set clock_leaf_size 32
set clock_tap_branching {4 4 8}
set clock_tap_pull {0.5 0.5 0.5}
set clock_balance_rounds 4
# A delay buffer 20 um from its tap adds about 0.3 ns at the slow corner, and a smaller tap
# 0.05 to 0.15 ns.
set clock_balance_window 0.15
set clock_balance_step 0.3
set clock_balance_delay_least 0.2
set clock_delay_offset 20
# Largest load in fF of a last tap that may step down to clkbuf_8. Taps of 24 leaves
# stepped down without it reached 0.87 ns of slew at the slow corner, over the 0.75 ns limit.
set clock_small_tap_load 150
# The builder makes the tree of hclk. Inverters let it branch at every stage.
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_cluster_size 40
set clock_cluster_diameter 100
set clock_max_skew 0.3
# Slew at register clock pins at the slow corner. Sign-off allows 150 ps at the typical
# corner, and 0.3 ns here left 112 pins at up to 160 ps there, 0.25 ns 17 pins at 152 ps.
set clock_max_slew 0.22
set clock_trunk_rule clock_trunk
set clock_trunk_cells {^clk_(root|tap|delay)}
set clock_trunk_padding 4
set clock_leaf_cells {^clk_leaf_|_gate\.u_cell(_copy_[0-9]+)?$}
set clock_leaf_padding 2
set hold_margin 0.05

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layers {met2 met3}
# Capacity held back per layer in global routing. Met2 keeps the platform's 0.2 and met4
# the plan's 0.1. Met1 keeps 0.1 for pin access, since half the strips' rows hold no cells
# (halos and the kept-empty middle), and met3 keeps none, because no cell pin lies on it.
set route_adjustments {met1 0.1 met2 0.2 met3 0.0 met4 0.1}
# Detailed routing is to start from a global route with no overflow. A route above the
# stop figure is abandoned, and any overflow at all fails the sign-off target.
set route_overflow_limit 0
set route_overflow_stop 1000
# Longest connected piece of met1 or met2, with its via pads, of a trunk net at a pin, which the router's rerouting of
# trunks and the compliance report both take. Moving via2 from a pin to the nearest met3
# track (0.68 um pitch) takes up to 0.685 um of met2 with the via pads, and via1 to the
# nearest met2 track up to 0.535 um of met1.
set trunk_access_allowance 1.0
# Plates on trunk pins during detailed routing (trunk_access.tcl): their length along the
# track in um (0.8 x 0.3 um of met3 meets the 0.24 um2 area rule when a plate shrinks to one
# track), the clearance they keep from other nets' plates and pin tracks, in met3 spacings,
# and the plates of outputs. Outputs take full plates like inputs ("plate"). With no plate
# on outputs, 8 runs stayed over the allowance once via pads count (7 of them at X pins),
# and with a one-track plate two tracks off the cell's input ("apart"), 7.
set trunk_access_length 0.8
set trunk_access_spacing 2.0
set trunk_access_outputs plate
# Spacing that trunk wire keeps from other metal on the clock layers, in minimum spacings of
# the layer, and the most rounds that clear it after each route (setup.tcl)
set trunk_spacing_factor 2.0
set trunk_spacing_rounds 6
set antenna_diode sky130_fd_sc_hd__diode_2
set sram_pin_buffer sky130_fd_sc_hd__buf_2
# Repair on the routed design, with extracted parasitics at the slow and fast corners
# Sign-off extraction read slews up to 13% above the flow's on nets that the repair had left
# at the 10% margin (0.761 ns against 0.75), so the routed repair keeps 20%.
set eco_slew_margin 20
set eco_hold_margin 0.05
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
