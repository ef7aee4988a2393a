# Reset faults caught by the testbench

[[fault]]
name = "capture_tags_kept_in_reset"
patch = "tests/faults/capture_tags_kept_in_reset.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_core +verilator+rand+reset+2"'
says = "track after a step edge inside rst_n and a sample on the fifth edge after it: track"

[[fault]]
name = "reset_sync_one_stage"
patch = "tests/faults/reset_sync_one_stage.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_adc +verilator+rand+reset+2"'
says = "track after a step edge and a sample on the second adc_clk edge after adc_rst_n: track"

[[fault]]
name = "ring_handshake_core_reset"
patch = "tests/faults/ring_handshake_core_reset.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_ring +verilator+rand+reset+2"'
says = "update after a ring_rst_n with an update inside it: ring_dout read back the frame shifted in"

[[fault]]
name = "ring_handshake_core_reset_first_edge"
patch = "tests/faults/ring_handshake_core_reset.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_ring +verilator+rand+reset+2"'
says = "update after one on the first ring_clk edge after ring_rst_n: ring_dout read back the frame shifted in"

[[fault]]
name = "ring_core_reset_unsynced"
patch = "tests/faults/ring_core_reset_unsynced.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_core +verilator+rand+reset+2"'
says = "update on the first ring_clk edge after rst_n: ring_dout read back"

[[fault]]
name = "ring_reset_resynced"
patch = "tests/faults/ring_reset_resynced.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_ring +verilator+rand+reset+2"'
says = "frame from the fourth ring_clk edge after ring_rst_n: ring_dout read back"
