# Legal placement and placed DEF

# Stop on any illegal cell
check_placement -verbose
puts "place: every cell legal"

report_worst_slack -max
report_tns
write_def $::env(RESULTS_DIR)/placed.def
puts "place: wrote $::env(RESULTS_DIR)/placed.def"

# Write the placed netlist for the equivalence check
# Bond pads, pad-ring corners and fillers have no logic and no Liberty view, so they are left out.
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match {bondpad_*} [$cell getName]] || [string match {sg13g2_Corner} [$cell getName]] || [string match {sg13g2_Filler*} [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/placed.v
puts "place: wrote $::env(RESULTS_DIR)/placed.v"
