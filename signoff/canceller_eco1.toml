include = ["signoff/canceller.limits.toml", "signoff/canceller.common.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/syn/canceller.synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# The ECO starts from the Release 1.6 database that sign-off passed
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
except = [
  "u_error_step.align_restart_reg$_DFF_PP0_",
  "_45016_",
  "_45019_",
  "_45812_",
  "_62222_",
  "_62223_",
  "_62224_",
  "_62225_",
  "_62226_",
  "_62227_",
  "_62228_",
  "_62229_",
  "_62230_",
  "_62231_",
  "_62232_",
  "_62233_",
  "_62234_",
  "_62235_",
  "_62236_",
  "_62237_",
  "_62238_",
  "_62239_",
  "_62240_",
  "_62372_",
  "_62373_",
  "_62440_",
  "_62441_",
]
reason = "ECO 1 adds the flop that holds a write of ALIGN, a sink of the clock tree, and removes the 26 gates of the old warm-up count that no register reads any more."

# The ECO's size, from the cones in the design plan (section Functional ECO 1)
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 42

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 200

# Faults in the logic that the ECO changed; each must fail the bench
[[fault]]
patch = "eco/eco1/faults/restart_never_cleared.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/restart_not_held.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/warm_misses_restart.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/restart_dropped_early.patch"
fails = "bench"

# The sign-off bench cannot see the cycle in which a write reaches the core, so a restart taken
# one count early looks like a legal earlier landing there; the unit bench drives that cycle.
[[fault]]
patch = "eco/eco1/faults/restart_same_cycle.patch"
command = "make eco1-unit"
says = "FAIL  write 0 cycles after a count"
