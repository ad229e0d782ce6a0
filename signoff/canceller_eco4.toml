include = ["signoff/canceller.limits.toml", "signoff/canceller.common.toml"]
design = "eco/eco4/design.json"

[files]
synth = "build/eco4/syn/canceller.synth.v"
def = "build/eco4/flow/final.def"
gds = "build/eco4/flow/final.gds"

# The ECO starts from the Release 1.9 database that sign-off passed
[frozen]
start = "build/eco3/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
except = [
  "gen_lane[0].u_lane.enable_history_reg[0]$_DFFE_PP0P_",
  "gen_lane[0].u_lane.enable_history_reg[1]$_DFFE_PP0P_",
  "gen_lane[1].u_lane.enable_history_reg[0]$_DFFE_PP0P_",
  "gen_lane[1].u_lane.enable_history_reg[1]$_DFFE_PP0P_",
  "gen_lane[2].u_lane.enable_history_reg[0]$_DFFE_PP0P_",
  "gen_lane[2].u_lane.enable_history_reg[1]$_DFFE_PP0P_",
]
reason = "ECO 4 adds two flops to each lane, which hold the ENABLE of the last two samples, on the ungated clock leaf of the lane's read_active_reg, so each is a new sink of that leaf buffer. No start cell moves or is removed. Signal wires stay on met1 to met4, so met5 and via4, which only the power grid uses, keep every shape."

# The ECO's size, from the estimate in the design plan (section Functional ECO 4)
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Faults in the logic that the ECO changed; each must fail the bench
[[fault]]
patch = "eco/eco4/faults/reads_follow_enable.patch"
fails = "bench"

[[fault]]
patch = "eco/eco4/faults/history_one_back.patch"
fails = "bench"

[[fault]]
patch = "eco/eco4/faults/history_held.patch"
fails = "bench"

[[fault]]
patch = "eco/eco4/faults/history_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "eco/eco4/faults/history_and.patch"
fails = "bench"
