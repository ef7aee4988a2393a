# Routed design repair

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt

# Report slack at every corner on extracted wires
# The parasitics go through a SPEF file, because the timer of the router reads an extraction only from there.
proc report_slack {stage} {
  set spef $::env(RESULTS_DIR)/5_3_eco_$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  foreach corner [sta::corners] {
    set name [$corner name]
    puts [format "eco: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
}

# Find the nets named by the router's markers
proc marker_nets {block report} {
  drt::check_drc -output_file $report
  set nets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $channel
  return $nets
}

define_process_corner -ext_model_index 0 X
report_slack routed
set markers [marker_nets $block $drc_report]
puts "eco: [llength $markers] nets at router markers"

# Note every cell and its master before the repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Repair setup and hold where they fail
# Setup is judged at functional register and memory inputs only. With both corners in one session the out_clk
# pad reads up to 2 ns late, which sign-off does not see, and the idle scan data pins of the chain heads are
# still checked against the adc_clk crossing bound. The hold margin is smaller than after the tree, since the
# wires are now extracted.
if {[env_var_exists_and_non_empty REPAIR_SETTINGS_TCL]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
global_route -start_incremental
set hold_margin 0.03
set setup_slack 1e9
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] in {SCD SCE}} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < $setup_slack} {
    set setup_slack $slack
  }
}
puts [format "eco: worst setup slack at register inputs %.3f" $setup_slack]
if {$setup_slack < 0} {
  repair_timing -setup -verbose
}
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Place the new cells and leave the others where they are
set held {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Clear the wires of changed nets and of nets at markers
set changed 0
set touched $markers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed new or resized cells, [llength $touched] nets to route again"

# Lift tie nets at markers off Metal1
# A memory's tie inputs sit between its functional pins, 0.51 um apart on Metal2, and each tie net runs 40 um
# on Metal1 to its tie cell beside the functional net of the next pin, where the Metal1 tracks are 0.42 um
# apart. A tie net at a marker leaves its pin on Metal2 and runs on Metal2 or above instead.
set lifted {}
foreach net $markers {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      lappend lifted [$net getName]
    }
  }
}
puts "eco: [llength $lifted] tie nets at markers: $lifted"
# OpenROAD has no layer range for a single net, so the router's own command for it comes from the script
# that the make include names.
if {$lifted ne {} && [env_var_exists_and_non_empty MARKER_LAYERS_TCL]} {
  source $::env(MARKER_LAYERS_TCL)
}

# Route the cleared nets
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1

# Repair antennas as after the first route
source [file join [file dirname [info script]] antennas.tcl]

# Report what is left
global_connect
set markers [marker_nets $block $drc_report]
puts "eco: [llength $markers] nets at router markers after repair"
report_slack repaired
