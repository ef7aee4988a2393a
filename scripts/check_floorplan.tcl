# Floorplan and scan targets

# Take the placed design, the synthesized netlist and the layout settings, unless the environment names others
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def_file [setting FLOORPLAN_DEF build/flow/results/ihp-sg13g2/sandfish/base/placed.def]
set netlist_file [setting FLOORPLAN_NETLIST build/synth/sandfish.v]
set config_file [setting FLOORPLAN_CONFIG flow/config.mk]
set failures 0

proc report {item passed detail} {
  if {$passed} {
    puts "floorplan: PASS $item: $detail"
  } else {
    puts "floorplan: FAIL $item: $detail"
    incr ::failures
  }
}

# Read the kit, the memories and the design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef $platform/sg13g2_io.lef \
    $platform/bondpad_70x70.lef $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $memories/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $memories/RM_IHPSG13_2P_512x16_c2_bm_bist.lef] {
  read_lef $lef
}
puts "floorplan: reading $def_file"
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Square die
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
report "square die" [expr {$die_width == $die_height}] "[format %.2f $die_width] x [format %.2f $die_height] um"
report "die side" [expr {abs($die_width - 2691.84) < 0.005}] "[format %.2f $die_width] um, fixed at RTL freeze at 2691.84 um"

# Utilization at the synthesized size
# The cells come from the synthesized netlist, before scan flops, buffers and ties are added.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $line -> name]} {
    continue
  }
  set master [$db findMaster $name]
  if {$master eq "NULL" || [$master isPad]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $netlist
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline is fixed, so the utilization is reported and not judged
puts "floorplan: utilization [format %.1f $utilization]% of [format %.0f $core_area] um2 (cells [format %.0f $cell_area], macros [format %.0f $macro_area])"

# Memories by master and hierarchy, with the edge that faces their logic
set plan {
  t0 RM_IHPSG13_1P_512x64_c2_bm_bist u_t0 east
  t1 RM_IHPSG13_1P_512x64_c2_bm_bist u_t1 east
  s0 RM_IHPSG13_1P_512x64_c2_bm_bist u_s0 south
  s1 RM_IHPSG13_1P_512x64_c2_bm_bist u_s1 south
  l RM_IHPSG13_2P_512x16_c2_bm_bist u_label east
  f2 RM_IHPSG13_2P_512x32_c2_bm_bist u_feature2 east
  f0 RM_IHPSG13_2P_512x32_c2_bm_bist u_feature0 west
  f1 RM_IHPSG13_2P_512x32_c2_bm_bist u_feature1 west
  d0 RM_IHPSG13_2P_512x32_c2_bm_bist u_d0 west
  d1 RM_IHPSG13_2P_512x32_c2_bm_bist u_d1 west
}
foreach {memory master wrapper face} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  report "memory $memory" [expr {[llength $found] == 1}] "[llength $found] instance of $master"
  if {[llength $found] == 1} {
    set macro($memory) [lindex $found 0]
    set expected($memory) $face
  }
}

# Pin edge of each memory, from its signal pins as placed
proc pin_face {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# Orientation so that pins face the logic, with a keep-out at the pin edge
set blockages [$block getBlockages]
foreach memory [lsort [array names macro]] {
  set inst $macro($memory)
  set face [pin_face $inst]
  report "pins of $memory" [expr {$face eq $expected($memory)}] \
    "face $face ([$inst getOrient]), plan $expected($memory)"
  set box [$inst getBBox]
  set band_left [$box xMin]
  set band_right [$box xMax]
  set band_bottom [$box yMin]
  set band_top [$box yMax]
  set halo [ord::microns_to_dbu 40.0]
  switch $face {
    east { set band_right [expr {min($band_right + $halo, [$core xMax])}] }
    west { set band_left [expr {max($band_left - $halo, [$core xMin])}] }
    north { set band_top [expr {min($band_top + $halo, [$core yMax])}] }
    south { set band_bottom [expr {max($band_bottom - $halo, [$core yMin])}] }
  }
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]
        && [$area xMin] <= $band_left && [$area xMax] >= $band_right
        && [$area yMin] <= $band_bottom && [$area yMax] >= $band_top} {
      set covered 1
    }
  }
  report "keep-out of $memory" $covered "40 um at the pin edge"
}

# Partial blockages in the gaps and channels
set partial 0
foreach blockage $blockages {
  if {[$blockage getMaxDensity] > 0} {
    incr partial
  }
}
report "partial blockages" [expr {$partial >= 2}] "$partial found"

# Pads on their plan edges
# Each bus runs in bit order along its edge, and adc_data[5:0] hold the west end of the south edge.
set plan_edges {
  west {adc_data[23] adc_data[22] adc_data[21] adc_data[20] adc_data[19] adc_data[18] adc_data[17]
        adc_data[16] adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_data[11] adc_data[10]
        adc_data[9] adc_data[8] adc_data[7] adc_data[6] adc_frame adc_clk}
  south {adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0] enc_index enc_step
         rst_n adc_rst_n ring_rst_n}
  east {out_data[15] out_data[14] out_data[13] out_data[12] out_data[11] out_data[10] out_data[9]
        out_data[8] out_data[7] out_data[6] out_data[5] out_data[4] out_data[3] out_data[2] out_data[1]
        out_data[0] out_clk out_valid out_stop}
  north {clk ring_clk ring_din ring_dout ring_update test_mode scan_en}
}
set plan_supplies {
  west {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  south {VDD 2 VSS 2 IOVDD 0 IOVSS 1}
  east {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  north {VDD 2 VSS 2 IOVDD 1 IOVSS 0}
}
set supply_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

# Find the edge and position along it of every pad
proc edge_of {inst} {
  global die block
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  set along [expr {$edge in {north south} ? $x : $y}]
  return [list $edge [expr {$along / [$block getDbUnitsPerMicron]}]]
}
foreach side {west south east north} {
  set pads($side) {}
  foreach kind {VDD VSS IOVDD IOVSS} {
    set supplies($side,$kind) 0
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  lassign [edge_of $inst] side along
  if {[dict exists $supply_kinds $master]} {
    incr supplies($side,[dict get $supply_kinds $master])
    lappend pads($side) [list $along [dict get $supply_kinds $master]]
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  lappend pads($side) [list $along $port]
}
foreach side {west south east north} {
  set order {}
  foreach pad [lsort -real -index 0 $pads($side)] {
    lappend order [lindex $pad 1]
  }
  set ports [lsearch -all -inline -not -regexp $order {^(VDD|VSS|IOVDD|IOVSS)$}]
  set expected_ports [dict get $plan_edges $side]
  report "pads of the $side edge" [expr {[lsort $ports] eq [lsort $expected_ports]}] "[llength $ports] signal pads"

  # Check bus order, ascending or descending along the edge
  foreach bus {adc_data out_data} {
    set bits {}
    foreach port $ports {
      if {[regexp "^${bus}\\\[(\\d+)\\\]\$" $port -> bit]} {
        lappend bits $bit
      }
    }
    if {[llength $bits] > 1} {
      set ordered [expr {$bits eq [lsort -integer $bits] || $bits eq [lsort -integer -decreasing $bits]}]
      report "$bus order on the $side edge" $ordered [join $bits " "]
    }
  }

  # Count core and pad supplies
  set counts {}
  set matches 1
  foreach kind {VDD VSS IOVDD IOVSS} {
    lappend counts "$supplies($side,$kind) $kind"
    if {$supplies($side,$kind) != [dict get $plan_supplies $side $kind]} {
      set matches 0
    }
  }
  report "supplies of the $side edge" [expr {$matches && $supplies($side,VDD) >= 1 && $supplies($side,VSS) >= 1}] \
    [join $counts ", "]
  set ordered_pads($side) $ports
}
report "adc_data\[5:0\] at the west end of the south edge" \
  [expr {[lsort [lrange $ordered_pads(south) 0 5]] eq [lsort {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]}]}] \
  [lrange $ordered_pads(south) 0 5]

# Clock pads at the middle of their groups
set die_middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach {side port} {north clk west adc_clk east out_clk} {
  set position ""
  foreach pad $pads($side) {
    if {[lindex $pad 1] eq $port} {
      set position [lindex $pad 0]
    }
  }
  set limit [expr {$port eq "clk" ? 40.0 : 200.0}]
  report "$port at the middle of the $side edge" [expr {$position ne "" && abs($position - $die_middle) <= $limit}] \
    "[format %.0f [expr {$position - $die_middle}]] um from the middle, at most $limit"
}

# Scan flops
# Until the chains are stitched, each scan data pin loops back to its own flop.
set plain 0
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    lappend scan $inst
  }
}
report "scan flops" [expr {$plain == 0 && [llength $scan] > 0}] "[llength $scan] scan flops, $plain without scan"

# Count chains by their heads, whose scan data comes from no other scan flop
# Buffers, inverters and lockup latches between two flops belong to the chain.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dl)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net "NULL"
    foreach pin {A D} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return ""
}
set looped 0
set heads 0
foreach inst $scan {
  set source [scan_source $inst]
  if {$source eq $inst} {
    incr looped
  } elseif {$source eq "" || ![regexp {^sg13g2_sdf} [[$source getMaster] getName]]} {
    incr heads
  }
}
if {$looped == [llength $scan]} {
  puts "floorplan: NOTE scan chains: not stitched yet"
} else {
  report "scan chains" [expr {$looped == 0 && $heads == 8}] "$heads chains, $looped flops unstitched"
}

# Signal layers in the settings
# Routed wires are held to the layers by the routing-layer check on the final layout.
set config [open $config_file]
set text [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> bottom_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> top_layer
report "signal layers" [expr {[info exists bottom_layer] && [info exists top_layer]
  && $bottom_layer eq "Metal1" && $top_layer eq "Metal5"}] \
  "[expr {[info exists bottom_layer] ? $bottom_layer : {none}}] to [expr {[info exists top_layer] ? $top_layer : {none}}]"

if {$failures > 0} {
  puts "floorplan: $failures checks failed"
  exit 1
}
puts "floorplan: every check passed"
