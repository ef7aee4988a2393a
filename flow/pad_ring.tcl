# Pad ring

set block [ord::get_db_block]

# Connect the pad supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows behind the seal ring and the bond pads
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Pad order per edge
# North and south run from west to east, east and west from south to north. A supply slot takes the next
# supply pad of its kind that the netlist assigns to the edge, and "-" leaves a slot empty so that clk sits
# at the middle of the north edge, where the core clock trunk starts.
set edges {
  IO_WEST w {
    adc_data_6 adc_data_7 adc_data_8 adc_data_9 adc_data_10 IOVSS adc_data_11 adc_data_12
    adc_data_13 adc_data_14 VSS adc_clk VDD adc_frame adc_data_15 adc_data_16
    adc_data_17 adc_data_18 IOVDD adc_data_19 adc_data_20 adc_data_21 adc_data_22 adc_data_23
  }
  IO_SOUTH s {
    adc_data_5 adc_data_4 adc_data_3 adc_data_2 adc_data_1 adc_data_0 IOVSS VDD
    VSS enc_index enc_step adc_rst_n rst_n ring_rst_n VSS VDD
  }
  IO_EAST e {
    out_data_0 out_data_1 out_data_2 out_data_3 IOVSS out_data_4 out_data_5 out_data_6
    out_data_7 VSS out_valid out_clk out_stop VDD out_data_8 out_data_9
    out_data_10 out_data_11 IOVDD out_data_12 out_data_13 out_data_14 out_data_15
  }
  IO_NORTH n {
    ring_clk ring_din ring_update ring_dout VDD VSS clk VSS
    VDD IOVDD test_mode scan_en -
  }
}
set supply_masters {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}

# Find the supply pads of each edge by master and name
foreach {kind master} $supply_masters {
  foreach edge {n e s w} {
    set supplies($kind,$edge) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp {_([nesw])[0-9]+$} [$inst getName] -> edge]} {
      lappend supplies($kind,$edge) [$inst getName]
    }
  }
  foreach edge {n e s w} {
    set supplies($kind,$edge) [lsort -dictionary $supplies($kind,$edge)]
  }
}

# Place the pads at an even pitch along each row
set pad_width 80.0
foreach {row edge slots} $edges {
  foreach io_row [$block getRows] {
    if {[$io_row getName] eq $row} {
      set row_box [$io_row getBBox]
    }
  }
  if {$edge in {n s}} {
    set start [ord::dbu_to_microns [$row_box xMin]]
    set length [ord::dbu_to_microns [expr {[$row_box xMax] - [$row_box xMin]}]]
  } else {
    set start [ord::dbu_to_microns [$row_box yMin]]
    set length [ord::dbu_to_microns [expr {[$row_box yMax] - [$row_box yMin]}]]
  }
  set pitch [expr {$length / [llength $slots]}]
  set index 0
  foreach slot $slots {
    set location [expr {round($start + ($index + 0.5) * $pitch - $pad_width / 2)}]
    incr index
    if {$slot eq "-"} {
      continue
    }
    if {[dict exists $supply_masters $slot]} {
      if {$supplies($slot,$edge) eq {}} {
        utl::error FLW 902 "Edge $edge has more $slot slots than $slot pads."
      }
      set name [lindex $supplies($slot,$edge) 0]
      set supplies($slot,$edge) [lrange $supplies($slot,$edge) 1 end]
    } else {
      set name u_pad_$slot
    }
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 903 "Pad $name is not in the netlist."
    }
    place_pad -row $row -location $location $name
  }
}

# Stop on a supply pad that no slot took
foreach {kind master} $supply_masters {
  foreach edge {n e s w} {
    if {$supplies($kind,$edge) ne {}} {
      utl::error FLW 904 "No slot on edge $edge for $supplies($kind,$edge)."
    }
  }
}

# Fill the ring
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Place a bond pad on every pad cell
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] $pads
puts "pads: [llength $pads] pads with bond pads"
remove_io_rows
