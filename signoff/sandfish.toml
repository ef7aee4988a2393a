include = "signoff/sandfish.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sandfish.v"
def = "build/flow/results/ihp-sg13g2/sandfish/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/sandfish/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sandfish_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sandfish_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sandfish_capture.sdc"]

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# tester budgets in the test modes, which the specification leaves to the project
[[timing.port]]
name = ["adc_data*", "adc_frame", "enc_index", "enc_step", "rst_n", "adc_rst_n", "ring_rst_n", "out_stop", "ring_din", "ring_update"]
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_clk", "ring_dout"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# kit views with the pad ring's cells and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
