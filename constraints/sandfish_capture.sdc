# Sandfish scan capture mode

# Tester clock on the core clock pad
create_clock -name clk -period 40.0 [get_ports clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode select
# Hold test_mode high so that the clock multiplexers put every register on clk and the reset pins drive the reset trees.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low so that the scan flops take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs and strobes
# The tester drives every input 5 to 10 ns after a clk edge at the pins and strobes the outputs 10 ns before
# the next edge. Scan data enters on adc_data[7:0] and leaves on out_data[7:0].
set tester_inputs [get_ports {adc_data[*] adc_frame enc_index enc_step rst_n adc_rst_n ring_rst_n out_stop ring_din ring_update}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
