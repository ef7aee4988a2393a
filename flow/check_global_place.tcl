# Constraint and macro checks

# Stop on any gap in the constraints
utl::teeStringBegin
check_setup -verbose
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  utl::error FLW 950 "The constraints leave gaps."
}
puts "place: constraints complete"

# Check each memory against the core and the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "place: $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "place: $name leaves the core"
    incr faults
  }
  if {[$inst getOrient] ni {R0 R90 R270}} {
    puts "place: $name is turned [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] % [ord::microns_to_dbu 0.48] != 0 || [$box yMin] % [ord::microns_to_dbu 0.42] != 0} {
    puts "place: $name is off the track grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "place: $name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 951 "$faults faults in the placement of the memories."
}
puts "place: [llength $macros] memories legal"

# Report timing after global placement
report_worst_slack -max
report_tns
