include = ["signoff/sandfish_eco1.limits.toml", "signoff/sandfish_design.toml", "signoff/sandfish_faults.toml"]

# release 1.1, the metal-only ECO of release 1.0's routed database
[files]
synth = "build/synth/sandfish.v"
def = "build/flow/results/ihp-sg13g2/sandfish/eco1/6_final.def"
gds = "build/flow/results/ihp-sg13g2/sandfish/eco1/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/sandfish/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the repair redraws one jog of a clock trunk net and the two runs that meet it, all on Metal5, so every other routing and via layer is held"

# metal-only targets, and the one net that the repair plan names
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
max = 1

# hand-off views, committed and rebuilt by make views-eco
[vars]
views = "build/views_eco1"

[[rebuilt]]
committed = "views/sandfish.lef"
built = "$views/sandfish.lef"

[[rebuilt]]
committed = "views/sandfish_*.lib"
built = "$views/sandfish_*.lib"
