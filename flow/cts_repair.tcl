# Timing repair on the clock tree

# Read the constraints again with the tree built
# Port delays then count from the propagated clocks, and the flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: constraints read again from $::env(FUNC_SDC_FILE)"

# Report the tree before repair
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Take the router's own repair settings
if {[env_var_exists_and_non_empty REPAIR_SETTINGS_TCL]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Repair setup and hold
# Hold is repaired to a margin of 0.1 ns (HOLD_SLACK_MARGIN), which the memory inputs need to stay met once
# the wires are extracted.
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
