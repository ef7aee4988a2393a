# Reset faults caught by the testbench

[[fault]]
name = "capture_tags_kept_in_reset"
patch = "tests/faults/capture_tags_kept_in_reset.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_core +verilator+rand+reset+2"'
says = "steps around samples on the first edges after rst_n: track"

[[fault]]
name = "reset_sync_one_stage"
patch = "tests/faults/reset_sync_one_stage.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_adc +verilator+rand+reset+2"'
says = "after samples on the first edges after adc_rst_n: track"

[[fault]]
name = "ring_handshake_core_reset"
patch = "tests/faults/ring_handshake_core_reset.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_ring +verilator+rand+reset+2"'
says = "unexpected record c0010006c2202bd9 (kind 3 sat 0 start 0 length 64 first_track 27 "

[[fault]]
name = "ring_handshake_core_reset_first_edge"
patch = "tests/faults/ring_handshake_core_reset.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_ring +verilator+rand+reset+2"'
says = "unexpected record c0010004c11029d5 (kind 3 sat 0 start 0 length 64 first_track 19 "

[[fault]]
name = "ring_core_reset_unsynced"
patch = "tests/faults/ring_core_reset_unsynced.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_core +verilator+rand+reset+2"'
says = "missing record 41400800c1009e3c (kind 1 sat 0 start 20 length 2 first_track 3 rotations 1 area 2 scatter 3c reflectivity 3c), closed at 2473746.44 ns"

[[fault]]
name = "ring_reset_resynced"
patch = "tests/faults/ring_reset_resynced.patch"
command = 'make sim-bench-run BENCH_RUN="+test=resets_ring +verilator+rand+reset+2"'
says = "unexpected record 0010d406021729d5 (kind 0 sat 0 start 1 length 53 first_track 24 "
