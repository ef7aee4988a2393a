# Clock trunk width repair

source [file join [file dirname [info script]] .. scripts clock_trunks.tcl]

set start_db $::env(ECO_START_DB)
set eco_db $::env(ECO_DB)
read_db $start_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "eco: start database $start_db"

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  lassign $box x_min y_min x_max y_max
  return "([um $x_min], [um $y_min]) to ([um $x_max], [um $y_max])"
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box by} {
  lassign $box x_min y_min x_max y_max
  return [list [expr {$x_min - $by}] [expr {$y_min - $by}] [expr {$x_max + $by}] [expr {$y_max + $by}]]
}

# Read a wire as its paths
# Each path is {layer wire_type rule items}, and an item is a point, a via or a patch.
proc read_paths {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      if {$path ne {}} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset path 2 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lset path 3 [concat [lindex $path 3] [list [list point {*}[$decoder getPoint]]]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lset path 3 [concat [lindex $path 3] [list [list point {*}[$decoder getPoint_ext]]]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset path 3 [concat [lindex $path 3] [list [list via [$decoder getTechVia]]]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lset path 3 [concat [lindex $path 3] [list [list rect {*}[$decoder getRect]]]]
    } else {
      puts "eco: FAIL [$net getName] has wire code $op, which this repair does not rewrite"
      exit 1
    }
  }
  if {$path ne {}} {
    lappend paths $path
  }
  return $paths
}

# Write paths back as the net's wire
proc write_paths {net paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer wire_type rule items
    if {$rule eq "NULL"} {
      $encoder newPath $layer $wire_type
    } else {
      $encoder newPath $layer $wire_type $rule
    }
    foreach item $items {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
}

# Wire segments of a net, as {layer box}
proc wire_segments {net} {
  set segments {}
  if {[$net getWire] eq "NULL"} {
    return $segments
  }
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  return $segments
}

# Trunk segments under twice the minimum width, away from pin tapers
proc narrow_trunk_segments {block} {
  global clock_net trunk
  set found {}
  set total 0
  foreach name [array names trunk] {
    if {!$trunk($name)} {
      continue
    }
    set net [$block findNet $name]
    foreach segment [wire_segments $net] {
      lassign $segment layer box
      incr total
      lassign $box x_min y_min x_max y_max
      if {min($x_max - $x_min, $y_max - $y_min) >= 2 * [$layer getWidth]} {
        continue
      }
      if {![allowed_narrow $net $box]} {
        lappend found [list $net $layer $box]
      }
    }
  }
  return [list $total $found]
}

# Shapes of other nets, supplies, pins and blockages on a layer near a box
proc obstacles {block layer net window} {
  set shapes {}
  foreach other [$block getNets] {
    if {$other eq $net} {
      continue
    }
    foreach segment [wire_segments $other] {
      lassign $segment other_layer box
      if {$other_layer eq $layer && [boxes_touch $box $window]} {
        lappend shapes [list [$other getName] $box]
      }
    }
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          foreach cut [$wire getViaBoxes] {
            set box [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
            if {[$cut getTechLayer] eq $layer && [boxes_touch $box $window]} {
              lappend shapes [list "[$other getName] via" $box]
            }
          }
        } elseif {[$wire getTechLayer] eq $layer} {
          set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          if {[boxes_touch $box $window]} {
            lappend shapes [list "[$other getName] strap" $box]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {![boxes_touch [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $window]} {
      continue
    }
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set pieces {}
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend pieces $obstruction
      }
    }
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] {
        foreach geometry [$pin getGeometry] {
          if {[$geometry getTechLayer] eq $layer} {
            lappend pieces $geometry
          }
        }
      }
    }
    foreach piece $pieces {
      set rect [odb::Rect [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
      $transform apply $rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {[boxes_touch $box $window]} {
        lappend shapes [list "[$inst getName] [$master getName]" $box]
      }
    }
  }
  foreach blockage [$block getObstructions] {
    set rect [$blockage getBBox]
    if {[$rect getTechLayer] eq $layer} {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {[boxes_touch $box $window]} {
        lappend shapes [list "routing blockage" $box]
      }
    }
  }
  return $shapes
}

# Nearest obstacle to a box, as {distance name}
proc nearest {shapes box} {
  set best {}
  lassign $box x0 y0 x1 y1
  foreach shape $shapes {
    lassign [lindex $shape 1] ox0 oy0 ox1 oy1
    set dx [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
    set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
    set distance [expr {max($dx, $dy)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $shape 0] [lindex $shape 1]]
    }
  }
  return $best
}

# Box of a straight path between two points at a width, ends extended by half of it
proc segment_box {a b width} {
  set half [expr {$width / 2}]
  lassign $a ax ay
  lassign $b bx by
  return [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
    [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
}

# Straight paths of a net on a layer, as {index first_point second_point}
proc straight_paths {paths layer} {
  set found {}
  set index 0
  foreach path $paths {
    lassign $path path_layer wire_type rule items
    if {$path_layer eq $layer && [llength $items] == 2
        && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
      lappend found [list $index [lrange [lindex $items 0] 1 2] [lrange [lindex $items 1] 1 2]]
    }
    incr index
  }
  return $found
}

walk_clock_trees $block clock_net trunk
lassign [narrow_trunk_segments $block] trunk_wires narrow
puts "eco: [llength $narrow] of $trunk_wires trunk wires under twice the minimum width away from their pins"
foreach item $narrow {
  lassign $item net layer box
  puts "eco: narrow [$net getName] on [$layer getName] [box_text $box]"
}

# Repair each narrow jog
# A wrong-way jog between two runs of a net that carries the double-width rule is moved along the runs to
# the nearest track where the rule's width and spacing clear every other shape, and drawn with the rule.
set rerouted {}
foreach item $narrow {
  lassign $item net layer box
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    puts "eco: FAIL $name carries no non-default rule"
    exit 1
  }
  set layer_rule [$rule getLayerRule $layer]
  set width [$layer_rule getWidth]
  set spacing [$layer_rule getSpacing]
  lassign $box x_min y_min x_max y_max
  set vertical [expr {$y_max - $y_min > $x_max - $x_min}]
  set preferred [expr {[$layer getDirection] eq ($vertical ? "VERTICAL" : "HORIZONTAL")}]
  puts "eco: $name [$layer getName] segment runs [expr {$vertical ? "vertical" : "horizontal"}],\
    [expr {$preferred ? "the layer's preferred direction" : "against the layer's preferred direction"}]"

  # Find the path that drew it, and its rule
  set paths [read_paths $net]
  set jog {}
  foreach straight [straight_paths $paths $layer] {
    lassign $straight index a b
    set centre [segment_box $a $b 0]
    if {[lindex $centre 0] >= $x_min && [lindex $centre 2] <= $x_max
        && [lindex $centre 1] >= $y_min && [lindex $centre 3] <= $y_max} {
      set jog $straight
    }
  }
  if {$jog eq {}} {
    puts "eco: FAIL no straight path of $name draws [box_text $box]"
    exit 1
  }
  lassign $jog jog_index a b
  set jog_rule [lindex $paths $jog_index 2]
  puts "eco: $name path [expr {$jog_rule eq "NULL" ? "has no rule" : "has the rule of the net"}], the net's\
    [$rule getName] wants [um $width] um width and [um $spacing] um spacing on [$layer getName]"

  # Show the guides that cover it
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    set guide_box [list [$guide_box xMin] [$guide_box yMin] [$guide_box xMax] [$guide_box yMax]]
    if {[$guide getLayer] eq $layer && [boxes_touch [grow $guide_box 1] $box]} {
      puts "eco: $name guide on [$layer getName] [box_text $guide_box] covers it"
    }
  }

  # Read the neighbours, and whether the rule fits in place
  set axis [expr {$vertical ? 0 : 1}]
  set across [expr {1 - $axis}]
  set search [ord::microns_to_dbu 20]
  set window [grow $box $search]
  set shapes [obstacles $block $layer $net $window]
  set in_place [segment_box $a $b $width]
  lassign [nearest $shapes $in_place] distance neighbour neighbour_box
  puts "eco: $name nearest other shape on [$layer getName] is $neighbour [box_text $neighbour_box],\
    [um $distance] um from the jog at full width"

  # Take in the stubs and patches at the jog's ends
  set position [lindex $a $axis]
  set low [expr {min([lindex $a $across], [lindex $b $across])}]
  set high [expr {max([lindex $a $across], [lindex $b $across])}]
  set absorbed [list $jog_index]
  set changed 1
  while {$changed} {
    set changed 0
    foreach straight [straight_paths $paths $layer] {
      lassign $straight index p q
      if {$index in $absorbed} {
        continue
      }
      set on_axis [expr {[lindex $p $axis] == $position && [lindex $q $axis] == $position}]
      set p_across [lindex $p $across]
      set q_across [lindex $q $across]
      set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
      set near_end 0
      foreach end [list $low $high] {
        if {$length < $width && abs($p_across - $end) <= $width && abs($q_across - $end) <= $width
            && abs([lindex $p $axis] - $position) <= $width && abs([lindex $q $axis] - $position) <= $width} {
          set near_end 1
        }
      }
      if {($on_axis && min($p_across, $q_across) <= $high + $width && max($p_across, $q_across) >= $low - $width)
          || $near_end} {
        lappend absorbed $index
        if {$on_axis} {
          set low [expr {min($low, $p_across, $q_across)}]
          set high [expr {max($high, $p_across, $q_across)}]
        }
        set changed 1
      }
    }
  }

  # Keep vias where they are
  set index 0
  foreach path $paths {
    lassign $path path_layer wire_type path_rule items
    if {$path_layer eq $layer && $index ni $absorbed && [lsearch -index 0 $items via] >= 0} {
      set point [lrange [lindex $items 0] 1 2]
      if {abs([lindex $point $axis] - $position) <= $width
          && [lindex $point $across] >= $low - $width && [lindex $point $across] <= $high + $width} {
        puts "eco: FAIL $name has a via on the jog at ([um [lindex $point 0]], [um [lindex $point 1]])"
        exit 1
      }
    }
    incr index
  }

  # Find the runs that meet the jog's two ends
  set runs {}
  foreach end [list $low $high] {
    set run {}
    foreach straight [straight_paths $paths $layer] {
      lassign $straight index p q
      if {$index in $absorbed || [lindex $p $across] != $end || [lindex $q $across] != $end} {
        continue
      }
      foreach {near far} [list $p $q $q $p] {
        if {abs([lindex $near $axis] - $position) <= $width} {
          set run [list $index [expr {$near eq $p ? 0 : 1}] [lindex $far $axis]]
        }
      }
    }
    if {$run eq {}} {
      puts "eco: FAIL $name has no run that meets the jog at [um $end]"
      exit 1
    }
    lappend runs $run
  }

  # Try tracks in order of distance
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set candidates [lsort -integer -unique [lmap track $tracks {
    expr {abs($track - $position) <= $search ? $track : [continue]}
  }]]
  set candidates [lsort -command [list apply {{position x y} {
    expr {abs($x - $position) - abs($y - $position)}
  }} $position] $candidates]
  set chosen {}
  foreach candidate $candidates {
    if {$candidate == $position} {
      continue
    }

    # Keep both runs in their direction
    set valid 1
    foreach run $runs {
      set far [lindex $run 2]
      set old_side [expr {$far < $position}]
      if {($far < $candidate) != $old_side || abs($far - $candidate) < $width} {
        set valid 0
      }
    }
    if {!$valid} {
      continue
    }

    # Clear the new jog and each run's new length of every other shape
    set new_boxes {}
    set jog_a [expr {$vertical ? [list $candidate $low] : [list $low $candidate]}]
    set jog_b [expr {$vertical ? [list $candidate $high] : [list $high $candidate]}]
    lappend new_boxes [segment_box $jog_a $jog_b $width]
    foreach run $runs end [list $low $high] {
      set far [lindex $run 2]
      if {abs($far - $candidate) > abs($far - $position)} {
        set from [expr {$vertical ? [list $position $end] : [list $end $position]}]
        set to [expr {$vertical ? [list $candidate $end] : [list $end $candidate]}]
        lappend new_boxes [segment_box $from $to $width]
      }
    }
    set clear 1
    foreach new_box $new_boxes {
      set closest [nearest $shapes $new_box]
      if {$closest ne {} && [lindex $closest 0] < $spacing} {
        set clear 0
      }
    }
    if {$clear} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq {}} {
    puts "eco: FAIL no track within [um $search] um takes the jog of $name at full width and spacing"
    exit 1
  }
  puts "eco: $name jog moves from [um $position] to [um $chosen] um, clear of other shapes by [um $spacing] um"

  # Rewrite the runs, draw the jog with the rule, and drop the old jog, stubs and patches
  foreach run $runs end [list $low $high] {
    lassign $run index near_item far
    set point [expr {$vertical ? [list $chosen $end] : [list $end $chosen]}]
    set items [lindex $paths $index 3]
    lset items $near_item [list point {*}$point]
    lset paths $index 3 $items
  }
  set jog_a [expr {$vertical ? [list $chosen $low] : [list $low $chosen]}]
  set jog_b [expr {$vertical ? [list $chosen $high] : [list $high $chosen]}]
  set new_paths {}
  set index 0
  foreach path $paths {
    if {$index ni $absorbed} {
      lappend new_paths $path
    }
    incr index
  }
  lappend new_paths [list $layer ROUTED $layer_rule [list [list point {*}$jog_a] [list point {*}$jog_b]]]
  puts "eco: $name drops [llength $absorbed] paths and draws one jog [box_text [segment_box $jog_a $jog_b $width]]"
  write_paths $net $new_paths
  lappend rerouted $name
}

# Check the result
lassign [narrow_trunk_segments $block] trunk_wires narrow
foreach item $narrow {
  lassign $item net layer box
  puts "eco: still narrow [$net getName] on [$layer getName] [box_text $box]"
}
puts "eco: [llength $narrow] of $trunk_wires trunk wires under twice the minimum width after the repair"
puts "eco: nets rerouted [llength [lsort -unique $rerouted]]: [lsort -unique $rerouted]"
if {[llength $narrow] > 0} {
  puts "eco: FAIL narrow trunk wires remain"
  exit 1
}
write_db $eco_db
puts "eco: database $eco_db"
