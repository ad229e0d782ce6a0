# Clock trees, timing repair behind them and trunk rules
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_padding

# Tree of clk
# A root buffer at the pin, levels of taps that branch four ways, and leaf drivers: buffers
# for ungated sinks and a copy of the clock gate for each cluster of its registers. Delay
# buffers and smaller sizes at the last taps balance the tree.
source [file join [file dirname [info script]] clock_tree.tcl]
build_clock_tree clk
set_padding
detailed_placement
connect_supplies
set ::clock_tree_built 1
read_constraints
balance_taps clk $clock_balance_rounds $clock_balance_window $clock_balance_step
set_padding
detailed_placement
connect_supplies

# Tree of hclk
# The bus clock drives only the AHB front end, and the builder makes its tree.
clock_tree_synthesis -clk_nets hclk -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
connect_supplies

# Timing with the trees
read_constraints
estimate_parasitics -placement
report_clock_tree 4_cts_built

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement

# Room for routes
# The tree and its repair add about 400 tracks of overflow in the south strip. Annealing
# with the global router's reserves in view took one tree from 981 to 745, at no cost in slack.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
improve_placement
check_placement -verbose
connect_supplies

# Trunk rule
# Nets of the tree that reach no register or macro clock pin are trunk: double spacing on
# met3 and met4, to which set_routing_layers already holds them. Leaf nets stay free.
create_ndr -name $clock_trunk_rule -spacing [list met3 *2 met4 *2]
set trunks 0
set leaves 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match *clkp* [$master getName]]))} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "$trunks trunk nets get $clock_trunk_rule, $leaves leaf nets stay free"

write_stage 4_cts
report_clock_tree 4_cts
report_slack 4_cts
