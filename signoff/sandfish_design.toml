# Sandfish-SSA design, modes, memories, ports and crossings, shared by every level
design = "design.json"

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

# scan additions, compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chains where they cross between clock trees"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_ring_dout/pad"]
reason = "the 10 pF board load of the specification lies beyond the pad's own capacitance limit but inside its timing tables"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["out_stop"]
to = ["u_core.u_output.u_stop_sync.first"]
reason = "host stop input, asynchronous, two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["enc_index", "enc_step"]
to = ["u_core.u_capture.u_encoder_sync.first"]
reason = "encoder inputs, asynchronous, two-flop synchronizers into adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dropped_samples_sync.source_gray", "u_core.u_ring.request", "u_core.u_sample_fifo.u_read_pointer_sync.source_gray", "u_core.u_sample_fifo.u_write_pointer_sync.source_gray", "u_core.u_settings.ack"]
reason = "Gray-coded FIFO pointers and drop count, and the ring request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.drop_pending"]
to = ["u_core.u_drop_sync.first"]
reason = "the capture's mark of a dropped sample, a level held from the drop to the next written sample, two-flop synchronizer into clk whose rising edge restarts the units behind the sample FIFO"

[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own reset synchronizer; other domains see it only through a two-flop synchronizer of the synchronized reset"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_core.u_ring_reset_sync.first"]
modes = ["func"]
reason = "the ring reset pin passes a two-flop synchronizer without a clear and acts on the ring only at ring_clk edges, because the ring keeps request, update_ignored and shadow through it and loads them at those edges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.shadow"]
to = ["u_core.u_settings.active"]
reason = "the shadow is held from an update until its acknowledge returns, and the core copies it only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.g_entry[*].data"]
to = ["u_core.u_sample_fifo.read_sample"]
reason = "FIFO words are read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_settings.held_counters", "u_core.u_settings.held_learning"]
to = ["u_core.u_ring.shift"]
reason = "the status snapshot is held from one acknowledge to the next and loaded only by an update that the synchronized acknowledge allows"

[[crossing]]
scheme = "other"
from = ["rst_n", "adc_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset pins drive the reset trees directly and every domain runs on clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_adc_reset_sync.second", "u_core.u_core_reset_sync.second"]
reason = "a synchronized reset reaches another domain only through a two-flop synchronizer and is applied there synchronously"
