# Pinout table of the final layout

source [file join [file dirname [info script]] layout_views.tcl]

set def_file [setting PINOUT_DEF build/flow/results/ihp-sg13g2/sandfish/base/6_final.def]
set pinout_file [setting PINOUT_RST doc/pinout.rst]

# Function of a port in func, shift and capture modes
proc port_function {port} {
  set unused "Not used"
  set captured "Input, captured on clk"
  set undefined "Not defined"
  switch -regexp -matchvar match -- $port {
    {^clk$} {return [list "Core clock, 8.51 ns" "Test clock, 40 ns" "Test clock, 40 ns"]}
    {^adc_clk$} {return [list "ADC clock, 20 ns" "$unused, clk drives its tree" "$unused, clk drives its tree"]}
    {^adc_data\[(\d+)\]$} {
      set bit [lindex $match 1]
      set first [expr {$bit < 12 ? 0 : 1}]
      set data "Channel $first bit [expr {$bit % 12}], then channel [expr {$first + 2}] bit [expr {$bit % 12}]"
      set shift [expr {$bit < 8 ? "Scan input of chain $bit" : $unused}]
      return [list $data $shift $captured]
    }
    {^adc_frame$} {return [list "Frame strobe, high in the first half of a valid sample" $unused $captured]}
    {^enc_index$} {return [list "Encoder index, asynchronous" $unused $captured]}
    {^enc_step$} {return [list "Track step, asynchronous" $unused $captured]}
    {^rst_n$} {return [list "Core reset, active low" "Core reset, straight to the flops" "Core reset, straight to the flops"]}
    {^adc_rst_n$} {return [list "Capture reset, active low" "Capture reset, straight to the flops" "Capture reset, straight to the flops"]}
    {^ring_rst_n$} {return [list "Ring reset, active low" "Ring reset, straight to the flops" "Ring reset, straight to the flops"]}
    {^out_data\[(\d+)\]$} {
      set bit [lindex $match 1]
      set test [expr {$bit < 8 ? "Scan output of chain $bit" : $undefined}]
      return [list "Record beat bit $bit" $test $test]
    }
    {^out_valid$} {return [list "Record beat valid" $undefined $undefined]}
    {^out_clk$} {return [list "Forwarded clock, clk divided by 2" $undefined $undefined]}
    {^out_stop$} {return [list "Host stop, asynchronous" $unused $captured]}
    {^ring_clk$} {return [list "Ring clock, 100 ns" "$unused, clk drives its tree" "$unused, clk drives its tree"]}
    {^ring_din$} {return [list "Ring serial input" $unused $captured]}
    {^ring_update$} {return [list "Ring update" $unused $captured]}
    {^ring_dout$} {return [list "Ring serial output" "Ring bit 0, on clk" "Ring bit 0, on clk"]}
    {^test_mode$} {return [list "Held at 0" "Held at 1" "Held at 1"]}
    {^scan_en$} {return [list "Held at 0" "Held at 1" "Held at 0"]}
    {^VDD$} {return [lrepeat 3 "Core supply"]}
    {^VSS$} {return [lrepeat 3 "Core ground"]}
    {^IOVDD$} {return [lrepeat 3 "Pad supply"]}
    {^IOVSS$} {return [lrepeat 3 "Pad ground"]}
  }
  puts "pinout: FAIL no function for port $port"
  exit 1
}

read_layout_lefs
read_layout_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set supply_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set directions {PAD_INPUT in PAD_OUTPUT out PAD_POWER supply}

# Find each pad's port and bond pad
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  if {[dict exists $supply_nets [$master getName]]} {
    set port [dict get $supply_nets [$master getName]]
  } else {
    set port ""
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
    if {$port eq ""} {
      puts "pinout: FAIL pad [$inst getName] reaches no port"
      exit 1
    }
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    puts "pinout: FAIL pad [$inst getName] has no bond pad"
    exit 1
  }
  set box [$bond getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Take the nearest edge of the die
  set distances [list west [expr {$x - [ord::dbu_to_microns [$die xMin]]}] \
    south [expr {$y - [ord::dbu_to_microns [$die yMin]]}] \
    east [expr {[ord::dbu_to_microns [$die xMax]] - $x}] \
    north [expr {[ord::dbu_to_microns [$die yMax]] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend pads [list $edge $along $x $y [$master getName] [dict get $directions [$master getType]] $port]
}
if {[llength $pads] != 75} {
  puts "pinout: FAIL [llength $pads] pads, plan 75"
  exit 1
}

# Number the pads counterclockwise from the north end of the west edge
# Positions count along each edge as the specification does, north and south from west to east, east and
# west from south to north, so the west and north edges are numbered against their positions.
set rows {}
foreach {edge reverse} {west 1 south 0 east 0 north 1} {
  set ordered [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $edge]]
  set count [llength $ordered]
  set positions {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend positions $index
  }
  if {$reverse} {
    set ordered [lreverse $ordered]
    set positions [lreverse $positions]
  }
  foreach pad $ordered position $positions {
    lappend rows [linsert $pad 1 $position]
  }
}

# Write the table
set stream [open $pinout_file w]
puts $stream ".. Generated by make pinout (scripts/write_pinout.tcl) from the final layout. Edit the script, not this file.

Sandfish-SSA pinout
===================

Sandfish-SSA has 75 pads on a square die [format %.2f [ord::dbu_to_microns [$die dx]]] um on a side.
Each pad cell carries a 70 um bond pad at its outer end. The table lists the pads counterclockwise from the
north end of the west edge, as you see the die from above, with the centre of each bond pad in um from the
lower left corner of the die. Position counts along each edge as in *Sandfish-SSA specification*, section Pad
ring, so the north and south edges count from west to east and the east and west edges from south to north.

The modes are set by test_mode and scan_en as given in *Sandfish-SSA specification*, section Clocks and
modes. In shift and capture every register runs on clk, and the reset pins drive the reset trees directly.

.. list-table::
   :header-rows: 1
   :widths: 5 7 7 14 17 6 12 18 14 14

   * - Pad
     - Edge
     - Position
     - Centre (um)
     - Pad cell
     - Dir
     - Port
     - Func mode
     - Shift mode
     - Capture mode"
set number 0
foreach row $rows {
  lassign $row edge position along x y master direction port
  incr number
  lassign [port_function $port] func shift capture
  puts $stream "   * - $number\n     - $edge\n     - $position\n     - [format {%.1f, %.1f} $x $y]"
  puts $stream "     - ``$master``\n     - $direction\n     - $port\n     - $func\n     - $shift\n     - $capture"
}
close $stream
puts "pinout: wrote $number pads to $pinout_file"
