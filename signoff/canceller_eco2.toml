include = ["signoff/canceller.limits.toml", "signoff/canceller.common.toml"]
# ECO 2 changes no logic, so the RTL, bench and synthesized netlist are those of ECO 1
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/syn/canceller.synth.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# The ECO starts from the Release 1.7 database that sign-off passed
[frozen]
start = "build/eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "netlist", "clock_tree"]
reason = "ECO 2 is metal-only: it widens two met4 supply straps and adds via4 arrays from them to met5, cuts one met4 supply strap with its via4 arrays above the cut, and routes again the three signal nets that the new met4 displaces. A via4 counts on met4, via4 and met5, and the rerouted nets' wires and vias reach li1, so no layer is held here; the met5 mask is compared by the project's own layer check."

# The ECO's size, from the estimate in the design plan (section Metal-only ECO 2)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
