# Repair on the routed design
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_route

set_routing_layers -signal $signal_layers -clock $clock_layers
confine_trunks
set_padding
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted timing
extract_corners 5_eco_before
report_slack 5_eco_before extracted
tee -file $results/reports/5_eco_before.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Repair rounds
# The cells that repair adds or resizes are placed, and only their nets are routed again.
# The antenna diodes and detours of that route load their nets once more, so the repair
# keeps a margin on slew and capacitance, and a second round takes what is left.
# The first round times its repairs on the global routes of the incremental session. On the
# extracted wires, the nets that it cuts are priced as straight lines, also over a
# coefficient macro where the route goes round through the strip: in the first turned run a
# buf_6 so sized drove 0.42 pF at 1.25 ns slew, and setup fell from +0.135 to -0.817 ns. The
# second round goes back to the extracted wires, because nets that have detailed wires but
# no global route get no wire at all from global routing estimates.
# Clock balance on extracted wires
# The taps were balanced on placement estimates, and the routed tap nets of up to 700 um left
# sinks 0.13 ns earlier than that estimate, with 0.56 ns of skew in sign-off extraction. One
# round more on the extracted wires delays or resizes the taps that are early.
source [file join [file dirname [info script]] clock_tree.tcl]
foreach round {1 2} {
  global_route -start_incremental
  if {$round == 1} {
    balance_taps clk 1 $clock_balance_window $clock_balance_step extracted eco_
    foreach net [[block] getNets] {
      if {[string match clk_delay_eco_*_net [$net getName]]} {
        assign_ndr -ndr $clock_trunk_rule -net [$net getName]
      }
    }
    confine_trunks
    set_padding
  }
  if {$round == 1} {
    estimate_parasitics -global_routing
  }
  if {$round == 1} {
    # Tie cells
    # Synthesis shares a few tie cells across the die, and repair merged and buffered their
    # nets, one of them over 1.3 mm. The layout's timing takes a constant net to have no
    # slew, but sign-off times it and read 0.758 ns (limit 0.75) at four flop inputs on that
    # net. Each load of a tie cell gets one of its own beside it, which also keeps repair
    # from merging them again. The ties of SRAM pins keep their cells.
    set held {}
    foreach net [[block] getNets] {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend held $net
          break
        }
      }
    }
    repair_tie_fanout -separation $tie_separation
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin 20
  repair_timing -setup -hold -hold_margin $eco_hold_margin -few_cells
  puts "[buffer_shared_sram_pins] buffers at SRAM pins that the repairs shared again"
  detailed_placement
  global_route -end_incremental
  route_clean 5_eco
  extract_corners 5_eco
}

check_sram_pin_nets
write_stage 5_eco
report_slack 5_eco extracted
tee -file $results/reports/5_eco.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clock_tree 5_eco
