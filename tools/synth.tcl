# Sandfish synthesis

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir/reference
set_thread_count $::env(SYNTH_THREADS)

# Slow-corner libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
puts "synth: reading [llength $libraries] libraries"
foreach library $libraries {
  read_liberty $library
}

# List the libraries for the equivalence job
set listing [open $out_dir/liberty_files.txt w]
puts $listing [join $libraries \n]
close $listing

# Wires of the process and of the layout's RC settings
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Pads connect straight to the ports, so the layout adds no port buffers
set_layout_estimate -no_port_buffers

# Bar the pads and the cells that the layout platform bars
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers as written, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
# Array bits are named as Yosys with slang names them, which the sign-off RTL check reads.
set parameters {}
if {$::env(MERGE_WINDOW) ne ""} {
  set parameters [list -parameter MERGE_WINDOW=$::env(MERGE_WINDOW)]
}
read_rtl -arrays bits -top sandfish {*}$parameters {*}$::env(SYNTH_FILES)
puts "synth: linking sandfish"
link_design sandfish

# Keep the kit cells that the RTL places by hand
# The scan_end buffers read a constant until scan insertion rewires them, and would else become ties.
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_* && ref_name !~ sg13g2_IOPad*"]
puts "synth: keeping [llength $placed] kit cells placed in the RTL"
set_dont_touch $placed

# Functional-mode constraints
read_sdc $::env(SYNTH_SDC)

# Reference for the equivalence check
puts "synth: writing the reference"
write_reference -findings $out_dir/reference/sandfish_ref.findings $out_dir/reference/sandfish_ref.v

# Build
puts "synth: building"
synthesize -stages $out_dir/stages

# Netlist
write_netlist $out_dir/sandfish.v

# Reports
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 3 > $out_dir/timing.rpt
report_check_types -violators > $out_dir/design_rules.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt

# Count cells without buffers and ties
set counts [dict create cells 0 buffers 0 ties 0 pads 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[string match sg13g2_buf_* $master]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
  } elseif {[string match RM_IHPSG13_* $master]} {
    dict incr counts macros
  }
}
set without [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set logic [expr {$without - [dict get $counts pads] - [dict get $counts macros]}]
set worst [format %.3f [worst_slack -max]]
set total [format %.3f [total_negative_slack -max]]

# Summary
set summary [open $out_dir/cell_count.rpt w]
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
puts $summary "cells_without_buffers_and_ties $without"
puts $summary "standard_cells_without_buffers_and_ties $logic"
puts $summary "worst_setup_slack_ideal_clock_ns $worst"
puts $summary "total_negative_slack_ideal_clock_ns $total"
close $summary
puts "synth: [dict get $counts cells] cells, $without without buffers and ties"
puts "synth: worst setup slack $worst ns with ideal clocks"
