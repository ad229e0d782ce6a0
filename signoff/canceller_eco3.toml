include = ["signoff/canceller.limits.toml", "signoff/canceller.common.toml"]
# ECO 3 changes no function, so the RTL, bench and synthesized netlist are those of ECO 1
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/syn/canceller.synth.v"
def = "build/eco3/flow/final.def"
gds = "build/eco3/flow/final.gds"

# The ECO starts from the Release 1.8 database that sign-off passed
[frozen]
start = "build/eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
layers = ["met5", "via4"]
except = [
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_100",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_102",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_108",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_109",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_117",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_119",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_131",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_138",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_139",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_140",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_17",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_18",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_42",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_6",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_66",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_69",
  "gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_93",
  "gen_lane[0].u_lane.u_window_gate.u_cell_copy_43",
  "gen_lane[0].u_lane.u_window_gate.u_cell_copy_5",
  "gen_lane[1].u_lane.u_datapath_gate.u_cell_copy_107",
  "gen_lane[1].u_lane.u_datapath_gate.u_cell_copy_111",
  "gen_lane[1].u_lane.u_datapath_gate.u_cell_copy_127",
  "gen_lane[1].u_lane.u_datapath_gate.u_cell_copy_15",
  "gen_lane[1].u_lane.u_datapath_gate.u_cell_copy_49",
  "gen_lane[1].u_lane.u_datapath_gate.u_cell_copy_67",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_10",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_100",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_101",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_124",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_125",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_136",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_17",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_39",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_41",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_55",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_69",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_70",
  "gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_76",
  "u_basis_generator.u_output_gate.u_cell_copy_14",
  "u_basis_generator.u_pipeline_gate.u_cell_copy_4",
  "u_delay_search.gen_chain[0].u_bank_gate.u_cell_copy_4",
  "u_delay_search.gen_chain[1].u_bank_gate.u_cell_copy_21",
  "u_delay_search.gen_chain[1].u_bank_gate.u_cell_copy_22",
  "u_delay_search.gen_chain[1].u_bank_gate.u_cell_copy_41",
  "u_delay_search.gen_chain[2].u_bank_gate.u_cell_copy_23",
  "u_delay_search.gen_chain[2].u_bank_gate.u_cell_copy_57",
  "u_delay_search.gen_chain[2].u_bank_gate.u_cell_copy_9",
  "u_delay_search.gen_chain[3].u_bank_gate.u_cell_copy_23",
  "u_delay_search.gen_chain[3].u_bank_gate.u_cell_copy_34",
  "u_delay_search.gen_chain[3].u_bank_gate.u_cell_copy_49",
  "u_delay_search.gen_chain[3].u_bank_gate.u_cell_copy_56",
  "u_error_step.u_loop_gate.u_cell_copy_20",
  "u_error_step.u_loop_gate.u_cell_copy_54",
  "u_error_step.u_loop_gate.u_cell_copy_59",
  "u_error_step.u_loop_gate.u_cell_copy_61",
  "u_error_step.u_loop_gate.u_cell_copy_64",
  "u_error_step.u_loop_gate.u_cell_copy_75",
  "u_error_step.u_step_error_gate.u_cell_copy_6",
  "u_error_step.u_step_product_gate.u_cell_copy_4",
  "u_history_ring.gen_bank[0].u_capture_gate.u_cell_copy_4",
  "u_history_ring.gen_bank[1].u_capture_gate.u_cell_copy_3",
  "u_history_ring.gen_bank[1].u_capture_gate.u_cell_copy_7",
  "u_history_ring.u_bypass_gate.u_cell_copy_7",
]
reason = "ECO 3 removes gate copies whose registers move to another copy of the same gate on the same tap, resizes clock cells in place and routes again the nets of the changed cells. No start cell moves. The removed copies are listed above, as the ECO stage's report names them (reports/eco3.rpt, its merge lines). Signal wires stay on met1 to met4, so met5 and via4, which only the power grid uses, keep every shape. The logic keeps every function: cells change only in size, and a removed copy of a gate leaves its registers on another copy with the same enables. The netlist, the clock tree and the base layers change, so they are not kept."

# The ECO's size and its power, from the estimate in the design plan (section Power recovery
# ECO 3)
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 63

[[goal]]
figure = "cells_resized"
max = 813

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2400

[[goal]]
figure = "power_mw"
max = 138.55
