# Scan chains

# Check the constraints and memories first
source [file join [file dirname [info script]] check_global_place.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Follow a clock net back to the root of its tree
# Clock gates, buffers and inverters are passed through. The inverter in the capture unit starts a tree of its own.
proc clock_tree_of {net roots} {
  for {set step 0} {$step < 64} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[dict exists $roots [$driver getName]]} {
      return [dict get $roots [$driver getName]]
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the flops by clock tree
# The falling-edge capture flops lead, so the first chain starts with them.
set roots {
  u_core.u_capture.u_adc_clock_inv.u_cell adc_inverted
  u_core.u_adc_clock_mux.u_cell adc
  u_core.u_ring_clock_mux.u_cell ring
  u_pad_clk clk
}
set tree_order {adc_inverted adc ring clk}
foreach tree $tree_order {
  set members($tree) {}
}
set tree_of_net [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $tree_of_net [$clock_net getName]]} {
    dict set tree_of_net [$clock_net getName] [clock_tree_of $clock_net $roots]
  }
  set tree [dict get $tree_of_net [$clock_net getName]]
  if {$tree eq ""} {
    utl::error FLW 960 "Scan flop [$inst getName] has no clock tree."
  }
  set box [$inst getBBox]
  lappend members($tree) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set tree_of($inst) $tree
  incr flop_count
}
foreach tree $tree_order {
  puts "scan: [llength $members($tree)] flops on the $tree tree"
}

# Order each tree's flops along a serpentine of bands eight rows high
set band [ord::microns_to_dbu [expr {8 * 3.78}]]
set core_bottom [[$block getCoreArea] yMin]
set core_right [[$block getCoreArea] xMax]
set order {}
foreach tree $tree_order {
  set keyed {}
  foreach member $members($tree) {
    lassign $member inst x y
    set row [expr {($y - $core_bottom) / $band}]
    set along [expr {$row % 2 == 0 ? $x : $core_right - $x}]
    lappend keyed [list $inst $row $along]
  }
  foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $member 0]
  }
}

# Cut the order into chains of equal length
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set chains($chain) [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# Keep the first stage of a synchronizer off the end of a chain
# Its output must reach only the second stage and the next scan flop, never the scan output.
proc first_stage {inst} {
  return [regexp {sync\.first} [$inst getName]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {[llength $chains($chain)] - 1}]
  set tail [lindex $chains($chain) $last]
  if {![first_stage $tail]} {
    continue
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    set other [lindex $chains($chain) $index]
    if {![first_stage $other] && $tree_of($other) eq $tree_of($tail)} {
      set chains($chain) [lreplace $chains($chain) $index $index $tail]
      set chains($chain) [lreplace $chains($chain) $last $last $other]
      puts "scan: chain $chain ends on [$other getName] in place of [$tail getName]"
      break
    }
  }
}

# Place a lockup latch between two flops
# The latch is open while the launching clock is low, so the next tree captures half a period after the launch.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
proc add_lockup {block latch_master tie_master name from to} {
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_n]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [[$from findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  set from_box [$from getBBox]
  set to_box [$to getBBox]
  set x [expr {([$from_box xMin] + [$to_box xMin]) / 2}]
  set y [expr {([$from_box yMin] + [$to_box yMin]) / 2}]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Stitch each chain from its scan input pad to its scan-end buffer
# A flop that follows a flop of another rising-edge tree takes its data through a lockup latch. The falling-edge
# flops at the head need none, because the rising-edge flop after them captures half a period later.
set lockups 0
set hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [[[$block findInst u_pad_adc_data_$chain] findITerm p2c] getNet]
  set previous ""
  set chain_lockups 0
  foreach inst $chains($chain) {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    if {$previous ne "" && $tree_of($previous) ne $tree_of($inst) && $tree_of($previous) ne "adc_inverted"} {
      set source [add_lockup $block $latch_master $tie_master scan_lockup_${chain}_$chain_lockups $previous $inst]
      incr chain_lockups
    }
    $scan_data connect $source
    if {$previous ne ""} {
      set hops [expr {$hops + abs([[$previous getBBox] xMin] - [[$inst getBBox] xMin])
                       + abs([[$previous getBBox] yMin] - [[$inst getBBox] yMin])}]
    }
    set source [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # Reconnect the scan-end buffer from its tie cell to the last flop, and move it there
  # The buffer stays untouchable for the later repairs, which would otherwise remove it.
  set buffer [$block findInst u_core.u_scan_end_$chain.u_cell]
  if {$buffer eq "NULL"} {
    utl::error FLW 961 "Scan-end buffer u_core.u_scan_end_$chain.u_cell is missing."
  }
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $input connect $source
  $buffer setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
  $buffer setDoNotTouch 1
  incr lockups $chain_lockups
  puts "scan: chain $chain has [llength $chains($chain)] flops and $chain_lockups lockup latches, from\
    [[lindex $chains($chain) 0] getName] to [$previous getName]"
}
global_connect
puts "scan: $flop_count flops in $chain_count chains, $lockups lockup latches,\
  [format %.0f [ord::dbu_to_microns $hops]] um between flops"

# Trace every chain back from its scan-end buffer
# Lockup latches and buffers pass the data on. Each chain must reach its own scan input through exactly its flops.
proc trace_chain {block chain} {
  set net [[[$block findInst u_core.u_scan_end_$chain.u_cell] findITerm A] getNet]
  set trace {}
  set pad [$block findInst u_pad_adc_data_$chain]
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || $driver eq $pad} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
      set trace [linsert $trace 0 $driver]
      set net [[$driver findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dl)} $master]} {
      set net [[$driver findITerm [expr {[$driver findITerm D] ne "NULL" ? "D" : "A"}]] getNet]
    } else {
      break
    }
  }
  if {$driver ne $pad} {
    return {}
  }
  return $trace
}
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[trace_chain $block $chain] ne $chains($chain)} {
    puts "scan: chain $chain does not trace back to u_pad_adc_data_$chain through its flops"
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 962 "$faults scan chains are broken."
}
puts "scan: every chain traced from scan-end buffer to scan input"

# Write the chain order for the shift simulation
set file [file join $::env(RESULTS_DIR) scan_chains.txt]
set channel [open $file w]
puts $channel "# chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst $chains($chain) {
    puts $channel "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $channel
puts "scan: wrote $file"
