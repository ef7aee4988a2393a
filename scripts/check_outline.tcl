# Die outline, utilization and pad ring

source [file join [file dirname [info script]] layout_views.tcl]

set def_file [setting OUTLINE_DEF build/flow/results/ihp-sg13g2/sandfish/base/6_final.def]
set netlist_file [setting OUTLINE_NETLIST build/synth/sandfish.v]
set frozen_side 2691.84
set failures 0

proc report {item passed detail} {
  if {$passed} {
    puts "outline: PASS $item: $detail"
  } else {
    puts "outline: FAIL $item: $detail"
    incr ::failures
  }
}

read_layout_lefs
read_layout_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]

# Square die
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
report "square die" [expr {[$die dx] == [$die dy]}] \
  "[format %.2f $die_width] x [format %.2f $die_height] um, side [format %.2f $die_width] um"
report "die side" [expr {abs($die_width - $frozen_side) < 0.005}] \
  "[format %.2f $die_width] um, fixed at RTL freeze at $frozen_side um"

# Utilization of the frozen netlist
# The area counts the synthesized cells and memories, without the pads, scan, buffers and fill that the layout
# adds later, so that the outline stays fixed once the netlist is frozen.
if {![file exists $netlist_file]} {
  puts "outline: FAIL missing netlist $netlist_file"
  exit 1
}
puts "outline: reading $netlist_file"
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set unknown {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $line -> name]} {
    continue
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    lappend unknown $name
    continue
  }
  if {[$master isPad]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
close $netlist
if {$unknown ne {}} {
  puts "outline: FAIL the netlist uses masters that no LEF defines: [lsort -unique $unknown]"
  exit 1
}
if {$cells == 0 || $macro_area == 0.0} {
  puts "outline: FAIL no cells or memories read from $netlist_file"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline is fixed, so the utilization is reported and not judged
puts "outline: utilization [format %.2f $utilization]% of a [format %.1f [ord::dbu_to_microns [$core dx]]] x [format %.1f [ord::dbu_to_microns [$core dy]]] um core, cells [format %.0f $cell_area] um2 ($cells), memories [format %.0f $macro_area] um2"

# Pads by edge
# Each edge is listed in placement order: north and south from west to east, east and west from south to north.
set supply_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pad_count 0
foreach edge {west south east north} {
  set pads($edge) {}
  set ring($edge) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  incr pad_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  set along [expr {($edge in {north south} ? $x : $y) / [$block getDbUnitsPerMicron]}]

  # Find the centre of its bond pad
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    set centre {}
  } else {
    set bond_box [$bond getBBox]
    set centre [list [ord::dbu_to_microns [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]]
  }
  if {[dict exists $supply_kinds $master]} {
    lappend pads($edge) [list $along [dict get $supply_kinds $master]]
    lappend ring($edge) [list $along [dict get $supply_kinds $master] $master $centre]
    continue
  }

  # Name a signal pad by the port on its pad pin
  set port ""
  set iterm [$inst findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach bterm [[$iterm getNet] getBTerms] {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set port "[$inst getName] (no port)"
  }
  lappend pads($edge) [list $along $port]
  lappend ring($edge) [list $along $port $master $centre]
}
report "pad count" [expr {$pad_count == 75}] "$pad_count pads, plan 75"

# Pad ring table of the plan
proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set plan [dict create \
  west [list [concat [bus adc_data 23 6] adc_frame adc_clk] {VDD 1 VSS 1 IOVDD 1 IOVSS 1}] \
  south [list [concat [bus adc_data 5 0] enc_index enc_step rst_n adc_rst_n ring_rst_n] {VDD 2 VSS 2 IOVDD 0 IOVSS 1}] \
  east [list [concat [bus out_data 15 0] out_clk out_valid out_stop] {VDD 1 VSS 1 IOVDD 1 IOVSS 1}] \
  north [list {clk ring_clk ring_din ring_dout ring_update test_mode scan_en} {VDD 2 VSS 2 IOVDD 1 IOVSS 0}]]

set totals {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
foreach edge {west south east north} {
  lassign [dict get $plan $edge] plan_signals plan_supplies
  set signals {}
  set counts {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
  foreach pad [lsort -real -index 0 $pads($edge)] {
    set name [lindex $pad 1]
    if {[dict exists $counts $name]} {
      dict incr counts $name
      dict incr totals $name
    } else {
      lappend signals $name
    }
  }
  set ordered($edge) $signals

  # Compare signal pads and supplies with the table
  set missing [lmap name $plan_signals {expr {$name in $signals ? [continue] : $name}}]
  set extra [lmap name $signals {expr {$name in $plan_signals ? [continue] : $name}}]
  report "signal pads on the $edge edge" [expr {$missing eq {} && $extra eq {}}] \
    "[llength $signals] of [llength $plan_signals][expr {$missing ne {} ? ", missing $missing" : ""}][expr {$extra ne {} ? ", not planned here $extra" : ""}]"
  set summary [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "]
  report "supply pads on the $edge edge" [expr {$counts eq $plan_supplies
    && [dict get $counts VDD] >= 1 && [dict get $counts VSS] >= 1}] "$summary, plan [join [lmap {kind count} $plan_supplies {string cat "$count $kind"}] ", "]"

  # Check that each bus runs in bit order along the edge
  foreach name {adc_data out_data} {
    set bits {}
    foreach signal $signals {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" $signal -> bit]} {
        lappend bits $bit
      }
    }
    if {[llength $bits] > 1} {
      report "$name order on the $edge edge" \
        [expr {$bits eq [lsort -integer $bits] || $bits eq [lsort -integer -decreasing $bits]}] [join $bits " "]
    }
  }
}
report "core supply pads" [expr {[dict get $totals VDD] == 6 && [dict get $totals VSS] == 6}] \
  "[dict get $totals VDD] VDD and [dict get $totals VSS] VSS, plan 6 of each"
report "pad supply pads" [expr {[dict get $totals IOVDD] == 3 && [dict get $totals IOVSS] == 3}] \
  "[dict get $totals IOVDD] IOVDD and [dict get $totals IOVSS] IOVSS, plan 3 of each"

# Positions that the table fixes
set south_end [lrange $ordered(south) 0 5]
report "adc_data\[5:0\] at the west end of the south edge" \
  [expr {[lsort $south_end] eq [lsort [bus adc_data 5 0]]}] [join $south_end " "]
foreach {edge port} {west adc_clk east out_clk} {
  set index [lsearch -exact $ordered($edge) $port]
  set middle [expr {([llength $ordered($edge)] - 1) / 2.0}]
  report "$port centred on the $edge edge" [expr {$index >= 0 && abs($index - $middle) <= 1.0}] \
    "pad [expr {$index + 1}] of [llength $ordered($edge)] signal pads"
}
set die_middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set clock_position ""
foreach pad $pads(north) {
  if {[lindex $pad 1] eq "clk"} {
    set clock_position [lindex $pad 0]
  }
}
report "clk at the centre of the north edge" \
  [expr {$clock_position ne "" && abs($clock_position - $die_middle) <= 40.0}] \
  [expr {$clock_position eq "" ? "no clk pad" : "[format %.1f [expr {$clock_position - $die_middle}]] um from the centre, at most 40 um"}]

# Pinout table
# The table runs counterclockwise from the north end of the west edge.
set pinout_file [setting OUTLINE_PINOUT doc/pinout.rst]
if {![file exists $pinout_file]} {
  puts "outline: FAIL missing pinout $pinout_file"
  exit 1
}
puts "outline: reading $pinout_file"
set stream [open $pinout_file]
set rows {}
while {[gets $stream line] >= 0} {
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    lappend rows [list $cell]
  } elseif {[regexp {^     - (.*)$} $line -> cell] && $rows ne {}} {
    lset rows end [concat [lindex $rows end] [list $cell]]
  }
}
close $stream
set header [lindex $rows 0]
set columns [lmap name {Port "Pad cell" "Centre (um)"} {lsearch -exact $header $name}]
if {-1 in $columns} {
  puts "outline: FAIL $pinout_file has no Port, Pad cell and Centre (um) columns"
  exit 1
}
set layout_ring [concat [lreverse [lsort -real -index 0 $ring(west)]] [lsort -real -index 0 $ring(south)] \
  [lsort -real -index 0 $ring(east)] [lreverse [lsort -real -index 0 $ring(north)]]]
set table_ring [lrange $rows 1 end]
report "pinout rows" [expr {[llength $table_ring] == [llength $layout_ring]}] \
  "[llength $table_ring] rows in $pinout_file, [llength $layout_ring] pads in the layout"

# Compare order, cells and bond pads row by row
set tolerance 1.0
set order_errors {}
set cell_errors {}
set centre_errors {}
set number 0
foreach pad $layout_ring row $table_ring {
  incr number
  lassign $pad along port master centre
  lassign [lmap column $columns {lindex $row $column}] table_port table_master table_centre
  if {$port ne $table_port} {
    lappend order_errors "pad $number $table_port, layout $port"
  }
  if {"``$master``" ne $table_master} {
    lappend cell_errors "pad $number $table_master, layout $master"
  }
  lassign [split $table_centre ,] table_x table_y
  if {$centre eq {} || ![string is double -strict [string trim $table_x]] || ![string is double -strict [string trim $table_y]]
      || abs([lindex $centre 0] - $table_x) > $tolerance || abs([lindex $centre 1] - $table_y) > $tolerance} {
    lappend centre_errors "pad $number ($table_centre), layout ([join $centre {, }])"
  }
}
report "pinout pad order" [expr {$order_errors eq {}}] \
  [expr {$order_errors eq {} ? "every row matches" : "[llength $order_errors] rows differ: [lrange $order_errors 0 3]"}]
report "pinout pad cells" [expr {$cell_errors eq {}}] \
  [expr {$cell_errors eq {} ? "every row matches" : "[llength $cell_errors] rows differ: [lrange $cell_errors 0 3]"}]
report "pinout bond-pad centres" [expr {$centre_errors eq {}}] \
  [expr {$centre_errors eq {} ? "every centre within $tolerance um" : "[llength $centre_errors] beyond $tolerance um: [lrange $centre_errors 0 3]"}]

if {$failures > 0} {
  puts "outline: $failures checks failed"
  exit 1
}
puts "outline: every check passed"
