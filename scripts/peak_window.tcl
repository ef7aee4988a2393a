# Power of workload windows

source [file join [file dirname [info script]] layout_views.tcl]

# Read the layout at one corner
read_layout_lefs
read_corner_liberty $::env(WINDOW_CORNER)
read_layout_def $::env(WINDOW_DEF)
read_spef $::env(WINDOW_SPEF)
read_sdc $::env(WINDOW_SDC)
set_cmd_units -time ns

# Find the pins that the run sets
set targets {}
set missing 0
set file [open $::env(WINDOW_PINS)]
while {[gets $file line] >= 0} {
  lassign $line kind name
  if {$kind eq "port"} {
    set object [get_ports -quiet $name]
    if {$object ne "" && [sta::is_clock_src [sta::get_port_pin $object]]} {
      set object clock
    }
  } else {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    puts "window: no pin $name in the layout"
    incr missing
    set object none
  }
  lappend targets [list $kind $object]
}
close $file
puts "window: [llength $targets] pins and ports, $missing missing"

# Stop the clocks at the clock gates
# The timer gives every pin of a clock network the full clock activity, whatever is set on it. Cut at the
# gate outputs, the gated clocks take the activity of the run, so a gated domain draws power only while open.
set gates [get_pins -quiet -hierarchical */GCLK]
if {[llength $gates] > 0} {
  set_sense -stop_propagation -clocks [all_clocks] $gates
}
puts "window: clocks stopped at [llength $gates] clock gates"

# Compute each window
set listing [open $::env(WINDOW_LIST)]
while {[gets $listing window] >= 0} {
  set file [open $window]
  gets $file label
  set set 0
  foreach target $targets {
    gets $file values
    lassign $target kind object
    lassign $values density duty
    if {$object eq "none" || $object eq "clock"} {
      continue
    }
    if {$kind eq "port"} {
      set_power_activity -input_ports $object -density $density -duty $duty
    } else {
      set_power_activity -pins $object -density $density -duty $duty
    }
    incr set
  }
  close $file
  set report [file rootname $window].rpt
  report_power -digits 6 > $report
  puts "window: [file tail $window] $label, $set pins set, report $report"
}
close $listing
puts "window: done, missing $missing"
