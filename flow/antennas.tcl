# Antenna repair after routing

# Add diodes and route again until no net breaks an antenna rule
# Diodes alone are used, because a jumper on Metal5 would climb to TopMetal1.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 5 && [check_antennas] > 0} {incr round} {
  repair_antennas -diode_only
  detailed_route -output_drc $drc_report -verbose 1
  puts "antennas: round $round done"
}
