# Grid checks

# Check that each supply reaches every cell, memory and pad pin
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
  puts "grid: $net connected"
}

# Check that the grid lands a via on every supply bar of every memory
# The grid check above follows wires only, so a memory without straps would pass it.
set block [ord::get_db_block]
set landings {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend landings [list $net [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set bare 0
set bars 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set nearby {}
  foreach landing $landings {
    lassign $landing net x0 y0 x1 y1
    if {$x1 >= [$box xMin] && $x0 <= [$box xMax] && $y1 >= [$box yMin] && $y0 <= [$box yMax]} {
      lappend nearby $landing
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_box
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      incr bars
      set landed 0
      foreach landing $nearby {
        lassign $landing via_net x0 y0 x1 y1
        if {$via_net eq $net && $x1 > [$pin_box xMin] && $x0 < [$pin_box xMax]
            && $y1 > [$pin_box yMin] && $y0 < [$pin_box yMax]} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        incr bare
      }
    }
  }
}
if {$bare > 0} {
  utl::error FLW 942 "$bare of $bars memory supply bars have no via from the grid."
}
puts "grid: all $bars memory supply bars reached"

# Measure the spacing of wide TopMetal2 lines
# Two lines where one is wider than 5 um and both run side by side for over 50 um must be 5 um apart.
set lines {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
          [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
}
set faults 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $lines $i] ax0 ay0 ax1 ay1
  set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $lines $j] bx0 by0 bx1 by1
    set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {max($a_width, $b_width) <= 5.0} {
      continue
    }
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$x_gap > 0 && $y_gap < 0} {
      set run [expr {-$y_gap}]
      set spacing $x_gap
    } elseif {$y_gap > 0 && $x_gap < 0} {
      set run [expr {-$x_gap}]
      set spacing $y_gap
    } else {
      continue
    }
    if {$run > 50.0 && $spacing < 5.0} {
      puts "grid: TopMetal2 lines [lindex $lines $i] and [lindex $lines $j] are $spacing um apart over $run um"
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 941 "$faults pairs of wide TopMetal2 lines are closer than 5 um."
}
puts "grid: [llength $lines] TopMetal2 lines keep 5 um where wide"
