include = ["signoff/sandfish.limits.toml", "signoff/sandfish_design.toml", "signoff/sandfish_faults.toml"]

# the chip as the flow builds it
[files]
synth = "build/synth/sandfish.v"
def = "build/flow/results/ihp-sg13g2/sandfish/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/sandfish/base/6_final.gds"

# hand-off views, committed and rebuilt by make views
[vars]
views = "build/views"

[[rebuilt]]
committed = "views/sandfish.lef"
built = "$views/sandfish.lef"

[[rebuilt]]
committed = "views/sandfish_*.lib"
built = "$views/sandfish_*.lib"
