# Sandfish functional mode

# Core clock
set core_period 8.51
create_clock -name clk -period $core_period [get_ports clk]

# ADC clock
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]

# Threshold ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Forwarded output clock
# The output unit divides clk by two in one flop and drives out_clk through its pad. The clock is
# defined on the port because the host times the record outputs against that pin.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode select
# Hold test_mode low so that the clock multiplexers pass adc_clk and ring_clk and the reset synchronizers drive the reset trees.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that the clock gates follow their enables and the scan flops take functional data.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ADC bus
# Both edges of adc_clk launch data. The capture unit takes the rising-edge half on the falling edge and the
# falling-edge half on the next rising edge, so setup is checked against the opposite edge and hold against the same one.
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 4.5 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 1.0 -add_delay $adc_inputs

# Defect record output
set record_outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 7.5 $record_outputs
set_output_delay -clock out_clk -min 0.0 $record_outputs

# The output registers load only on the clk edges at which out_clk rises, so a beat has two clk periods to
# the host's capture edge. The assertion output_edge_check in the output unit and the testbench check that
# out_data and out_valid change only on those edges.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $record_outputs
# Keep the hold check on the out_clk edge that launches the beat. The two-cycle setup alone would move it one
# clk period later.
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $record_outputs

# Forwarded clock port
# Time the divider-to-pad path of out_clk as data against clk, so that the forwarded clock's own delay is
# bounded to one core period and the port is not left unconstrained.
set_output_delay 0.0 -clock clk [get_ports out_clk]

# Threshold ring
set ring_inputs [get_ports {ring_din ring_update}]
set_input_delay -clock ring_clk -max 40.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# Asynchronous inputs
set async_inputs [get_ports {rst_n adc_rst_n ring_rst_n enc_index enc_step out_stop}]
# Reference the pins to clk at zero delay so that their paths are timed at all. The bound below replaces
# the clk relation, so the choice of reference clock does not matter.
set_input_delay 0.0 -clock clk $async_inputs
# rst_n and adc_rst_n assert asynchronously and release through reset synchronizers, and ring_rst_n,
# enc_index, enc_step and out_stop enter two-flop synchronizers. Bound each pin-to-flop path to one core
# period.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# An input without a clock has no hold relation to any edge.
set_false_path -hold -from $async_inputs

# Clock domain crossings
# Every path between adc_clk, ring_clk and clk enters a two-flop synchronizer or is held stable while one
# settles (Gray pointers, FIFO words, the ring shadow, the status snapshot). Each is bounded to one core
# period without clock latency, so that the bits of a pointer or word arrive within one destination edge.
# Sample FIFO and ADC reset state into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
# Core reset state and FIFO read pointer into the ADC side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
# Ring request and shadow into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core acknowledge, reset state and status snapshot into the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
