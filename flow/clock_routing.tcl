# Clock net routing rules

# Route signals on Metal1 to Metal5 and the clock nets above the last buffer level on Metal4 to TopMetal1
set_routing_layers -signal Metal1-Metal5 -clock Metal4-TopMetal1

# Find the clock nets above the last buffer level
# A net whose loads are all clock pins of flops, latches or memories is a leaf. Every other clock net feeds
# buffers, inverters, clock gates or multiplexers, or leaves through the out_clk pad.
set block [ord::get_db_block]
set trunks {}
set leaves 0
foreach net [sta::find_all_clk_nets] {
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
      set leaf 0
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    set leaf 0
  }
  if {$leaf} {
    incr leaves
  } else {
    lappend trunks $net
  }
}

# Give them twice the minimum width
# The rule keeps the layer's own spacing. With twice the spacing as well, the router wrote a trunk wire at the
# default width, outside the rule, wherever the doubled spacing did not fit beside a via landing or a memory edge.
create_ndr -name clock_double -width *2 -spacing *1
foreach net $trunks {
  $net setSigType CLOCK
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "clock: [llength $trunks] nets above the last buffer level at twice the width, $leaves leaf nets at the minimum"

# Close the Metal5 tracks over a memory that meet a grid via
# Over a memory fed from TopMetal1 straps, Metal4 belongs to the memory, so a trunk on Metal5 can change track
# there only by a jog against the layer direction, and the router drew such a jog at the minimum width beside a
# via landing. Each row of landings is blocked across the whole memory, so that the open tracks run straight
# over it and the trunks change track beside the memory on Metal4. The blockages keep the layer's spacing from
# the landings, since the router reports a blockage that touches a supply as a violation. The final report of
# the flow deletes every routing blockage before it writes the DEF.
set metal5 [[ord::get_db_tech] findLayer Metal5]

# Supply shapes on one layer: the wires and the via boxes, each as {x_min y_min x_max y_max}
proc supply_shapes {block layer} {
  set wires {}
  set via_boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          if {[$wire getTechLayer] eq $layer} {
            lappend wires [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
          continue
        }
        foreach box [$wire getViaBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend via_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  return [list $wires $via_boxes]
}

# Collect the supply straps and via landings on Metal5
lassign [supply_shapes $block $metal5] straps landings

# Take the landings over each memory that no Metal5 strap covers
set blocked_memories 0
set blocked_rows 0
set blockages 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set inside {}
  foreach landing $landings {
    lassign $landing x_min y_min x_max y_max
    if {$x_min < [$outline xMin] || $x_max > [$outline xMax] || $y_min < [$outline yMin] || $y_max > [$outline yMax]} {
      continue
    }
    set on_strap 0
    foreach strap $straps {
      lassign $strap strap_x_min strap_y_min strap_x_max strap_y_max
      if {$x_min >= $strap_x_min && $x_max <= $strap_x_max && $y_min >= $strap_y_min && $y_max <= $strap_y_max} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      lappend inside $landing
    }
  }
  if {$inside eq {}} {
    continue
  }

  # Gather the landings into rows, each with the spans that its landings take across it
  set rows {}
  foreach landing [lsort -integer -index 1 $inside] {
    lassign $landing x_min y_min x_max y_max
    set height [expr {$y_max - $y_min}]
    set clearance [$metal5 getSpacing $height $height]
    set span [list [expr {$x_min - $clearance}] [expr {$x_max + $clearance}]]
    if {$rows ne {} && $y_min <= [lindex $rows end 1]} {
      lset rows end 1 [expr {max([lindex $rows end 1], $y_max)}]
      lset rows end 2 [concat [lindex $rows end 2] [list $span]]
    } else {
      lappend rows [list $y_min $y_max [list $span]]
    }
  }

  # Block each row across the memory between its landings
  foreach row $rows {
    lassign $row low high spans
    set x [$outline xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_min span_max
      if {$span_min > $x} {
        odb::dbObstruction_create $block $metal5 $x $low $span_min $high
        incr blockages
      }
      set x [expr {max($x, $span_max)}]
    }
    if {$x < [$outline xMax]} {
      odb::dbObstruction_create $block $metal5 $x $low [$outline xMax] $high
      incr blockages
    }
  }
  incr blocked_memories
  incr blocked_rows [llength $rows]
}
puts "clock: $blocked_rows rows of grid vias over $blocked_memories memories closed on Metal5 by $blockages blockages"

# Close TopMetal1 to the router outside the clk trunk
# TopMetal1 carries the supply straps and the clk trunk alone. The clock nets' layer range opens it to the
# router, which then drew short jogs of signal nets there and cured antennas on Metal5 with bridges over it.
# Every part of the core that no TopMetal1 supply shape takes is blocked, except a corridor along the trunk
# between its two buffers. The blockages keep the layer's spacing from the supply shapes, since the router
# reports a blockage that touches a supply as a violation.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set corridor_margin [ord::microns_to_dbu 20.0]
set trunk_buffer ""
foreach iterm [[[[$block findInst u_pad_clk] findITerm p2c] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    set trunk_buffer [$iterm getInst]
  }
}
set trunk_net [[$trunk_buffer findITerm X] getNet]
set corridor {}
foreach iterm [$trunk_net getITerms] {
  set box [[$iterm getInst] getBBox]
  if {$corridor eq {}} {
    set corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set corridor [list [expr {min([lindex $corridor 0], [$box xMin])}] [expr {min([lindex $corridor 1], [$box yMin])}] \
      [expr {max([lindex $corridor 2], [$box xMax])}] [expr {max([lindex $corridor 3], [$box yMax])}]]
  }
}
lassign $corridor x_min y_min x_max y_max
set corridor [list [expr {$x_min - $corridor_margin}] [expr {$y_min - $corridor_margin}] \
  [expr {$x_max + $corridor_margin}] [expr {$y_max + $corridor_margin}]]

# Cut one box out of a list of boxes
proc cut_box {boxes cut} {
  lassign $cut c_x_min c_y_min c_x_max c_y_max
  set pieces {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$c_x_min >= $x_max || $c_x_max <= $x_min || $c_y_min >= $y_max || $c_y_max <= $y_min} {
      lappend pieces $box
      continue
    }
    if {$c_x_min > $x_min} { lappend pieces [list $x_min $y_min $c_x_min $y_max] }
    if {$c_x_max < $x_max} { lappend pieces [list $c_x_max $y_min $x_max $y_max] }
    set inner_x_min [expr {max($x_min, $c_x_min)}]
    set inner_x_max [expr {min($x_max, $c_x_max)}]
    if {$c_y_min > $y_min} { lappend pieces [list $inner_x_min $y_min $inner_x_max $c_y_min] }
    if {$c_y_max < $y_max} { lappend pieces [list $inner_x_min $c_y_max $inner_x_max $y_max] }
  }
  return $pieces
}

# Supply shapes on TopMetal1, each grown by the layer's spacing at its width
# A via's TopMetal1 box inside a strap adds nothing, and such vias are counted in thousands.
lassign [supply_shapes $block $top_metal] wires via_boxes
set shapes $wires
foreach box [lsort -unique $via_boxes] {
  lassign $box x_min y_min x_max y_max
  set inside 0
  foreach wire $wires {
    lassign $wire w_x_min w_y_min w_x_max w_y_max
    if {$x_min >= $w_x_min && $x_max <= $w_x_max && $y_min >= $w_y_min && $y_max <= $w_y_max} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend shapes $box
  }
}
set grown_shapes {}
foreach shape $shapes {
  lassign $shape x_min y_min x_max y_max
  set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
  set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
  set clearance [$top_metal getSpacing $width $length]
  lappend grown_shapes [list [expr {$x_min - $clearance}] [expr {$y_min - $clearance}] \
    [expr {$x_max + $clearance}] [expr {$y_max + $clearance}]]
}

# Block the rest of the core, leaving out pieces too narrow for a wire
set core [$block getCoreArea]
set open_boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set open_boxes [cut_box $open_boxes $corridor]
foreach shape [lsort -unique $grown_shapes] {
  set open_boxes [cut_box $open_boxes $shape]
}
set least [$top_metal getWidth]
set top_blockages 0
foreach box $open_boxes {
  lassign $box x_min y_min x_max y_max
  if {$x_max - $x_min < $least || $y_max - $y_min < $least} {
    continue
  }
  odb::dbObstruction_create $block $top_metal $x_min $y_min $x_max $y_max
  incr top_blockages
}
puts "clock: TopMetal1 closed by $top_blockages blockages outside [llength $grown_shapes] supply shapes and the clk trunk corridor\
 [format {%.0f %.0f %.0f %.0f} {*}[lmap v $corridor {ord::dbu_to_microns $v}]]"

# Keep the core clock trunk on TopMetal1
# OpenROAD has no layer range for a single net, so the router's own command for it comes from the script
# that the make include names.
if {[env_var_exists_and_non_empty TRUNK_LAYERS_TCL]} {
  source $::env(TRUNK_LAYERS_TCL)
}
