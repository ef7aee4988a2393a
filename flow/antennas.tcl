# Antenna repair after routing

# Use the marker report of the repair after routing when it sources this file
if {![info exists drc_report]} {
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
}

# Add diodes and route again until no net breaks an antenna rule
# Diodes come first. A round in which no diode can be placed, as on a long Metal4 clock wire over a
# memory into a small buffer, puts jumpers on the layer above the broken one instead. TopMetal1 is
# closed outside the clk trunk (clock_routing.tcl), so a break on Metal5 takes diodes alone.
set diodes 0
for {set round 1} {$round <= 5 && [check_antennas] > 0} {incr round} {
  set result [repair_antennas -diode_only]
  set count [expr {[string is integer -strict $result] ? $result : [llength $result]}]
  set added [expr {$count - $diodes}]
  set diodes $count
  if {$added == 0} {
    repair_antennas -jumper_only
    puts "antennas: round $round adds jumpers"
  }
  detailed_route -output_drc $drc_report -verbose 1
  puts "antennas: round $round done, $diodes diodes in all"
}
