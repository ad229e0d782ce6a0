# Synthesized netlist into a database
source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_verilog $::env(SYNTH_NETLIST)
link_design canceller

write_stage 1_synth
