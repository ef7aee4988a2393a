# Grid solve in the busiest window

source [file join [file dirname [info script]] layout_views.tcl]

set def_file [setting GRID_DEF build/flow/results/ihp-sg13g2/sandfish/base/6_final.def]
set spef_file [setting GRID_SPEF build/signoff/sandfish/parasitics/fast_1p32V_m40C.spef]
set sdc_file [setting GRID_SDC constraints/sandfish_func.sdc]
set pins_file [setting GRID_PINS build/peak_window/pins.txt]
set activity_file [setting GRID_ACTIVITY ""]
set out_dir [setting GRID_OUT build/checks/grid]
set corner fast
set supply 1.32
set scale 1.25

foreach file [list $spef_file $sdc_file $pins_file $activity_file] {
  if {$file eq "" || ![file exists $file]} {
    puts "grid: FAIL missing input '$file'"
    exit 1
  }
}

# Read the layout at the fast corner
read_layout_lefs
read_corner_liberty $corner
read_layout_def $def_file
read_spef $spef_file
read_sdc $sdc_file
set_cmd_units -time ns

# Set the activity of the window
# The pin list and the activity file come from the same window run, one line each in the same order.
set pins [open $pins_file]
set activity [open $activity_file]
gets $activity label
set set 0
set missing 0
while {[gets $pins line] >= 0} {
  if {[gets $activity values] < 0} {
    puts "grid: FAIL $activity_file ends before $pins_file"
    exit 1
  }
  lassign $line kind name
  lassign $values density duty
  if {$kind eq "port"} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      incr missing
    } elseif {![sta::is_clock_src [sta::get_port_pin $port]]} {
      set_power_activity -input_ports $port -density $density -duty $duty
      incr set
    }
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr missing
    } else {
      set_power_activity -pins $pin -density $density -duty $duty
      incr set
    }
  }
}
close $pins
close $activity
if {$missing > 0} {
  puts "grid: FAIL $missing pins of $pins_file are not in $def_file"
  exit 1
}
puts "grid: window [string trimleft $label {# }], $set pins and ports set"

# Stop the clocks at the clock gates
# The timer gives the whole clock network the full clock activity. Cut at the gate outputs, a gated branch
# takes the activity of the window instead.
set gates [get_pins -quiet -hierarchical */GCLK]
if {[llength $gates] > 0} {
  set_sense -stop_propagation -clocks [all_clocks] $gates
}
file mkdir $out_dir
report_power -digits 6 > $out_dir/window_power.rpt

# Give every core instance its own power times the scale
# The pad cells draw from the pad ring's rails, not from the core grid, so they are left out.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set core_watts 0.0
set memory_watts 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]]} {
    psm::set_inst_power $inst $scene 0.0
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  set watts [lindex [sta::instance_power $cell $scene] end]
  psm::set_inst_power $inst $scene [expr {$scale * $watts}]
  set core_watts [expr {$core_watts + $watts}]
  if {[$master isBlock]} {
    set memory_watts [expr {$memory_watts + $watts}]
    puts [format "grid: memory %s %.3f mW" [$inst getName] [expr {1e3 * $watts}]]
  }
  incr instances
}
puts [format "grid: window core power %.3f mW over %d instances, memories %.3f mW, %.2f mA at %.2f V" \
  [expr {1e3 * $core_watts}] $instances [expr {1e3 * $memory_watts}] [expr {1e3 * $core_watts / $supply}] $supply]
puts [format "grid: solving at %.2f times, %.2f mA" $scale [expr {1e3 * $scale * $core_watts / $supply}]]

# Solve each rail from its supply pads
# The supply pins of the layout are the bond pads of the core supply pads, so each pad is a source.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set pads 0
  foreach port [[$block findNet $net] getBTerms] {
    incr pads [llength [$port getBPins]]
  }
  puts "grid: solving $net from $pads supply pins"
  analyze_power_grid -net $net -corner $scene -voltage_file $out_dir/$net.voltage.csv \
    -enable_em -em_outfile $out_dir/$net.current.csv
}
puts "grid: window solve done"
