# Synthesis of the canceller at the slow corner; tools.mk passes the design in the SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: the slow corner first, since it sets the units, and the SRAMs' typical views last
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# Wires from the technology rather than a wire-load model
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}

# Cells left to layout or never wanted. Scan flops come with the scan swap after the floorplan, and enable flops
# are barred because their scan twin costs a slow mux. Delay cells are kept for hold repair.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*
    sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn* sky130_fd_sc_hd__macro_sparecell
}

# Every register of the RTL keeps its own flop and polarity, so the per-lane copies stay apart and checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# RTL
set options {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# Functional constraints, which take their port budgets from the sign-off command's SDC procedures
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# We aim 5% past the layout's late derate, which leaves placement and scan some room
set_timing_derate -late 1.10

# Instantiated clock gates stay, even where an enable turns out constant
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

write_netlist $out/$top.synth.v
write_register_record $out/registers.tsv
write_cell_counts -netlist $out/$top.synth.v -top $top $out/cells.txt
report_results > $out/results.txt
report_cell_usage > $out/usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
