# Routing layers and clock trunks

source [file join [file dirname [info script]] layout_views.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]

set def_file [setting LAYERS_DEF build/flow/results/ihp-sg13g2/sandfish/base/6_final.def]
set failures 0

proc report {item passed detail} {
  if {$passed} {
    puts "layers: PASS $item: $detail"
  } else {
    puts "layers: FAIL $item: $detail"
    incr ::failures
  }
}

read_layout_lefs
read_layout_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

walk_clock_trees $block clock_net trunk

# Segments of a routed net
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# Check every routed wire by its net
set signal_wires 0
set high_signal 0
set clock_top1 0
set top2 0
set narrow 0
set trunk_wires 0
set clk_top1_length 0.0
foreach net [$block getNets] {
  set type [$net getSigType]
  set name [$net getName]
  if {$type in {POWER GROUND}} {
    continue
  }
  set is_clock [info exists clock_net($name)]
  set is_trunk [expr {$is_clock && $trunk($name)}]
  set shapes [wire_shapes $net]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    set box [lrange $shape 1 end]
    set layer_name [lindex $shape 0]
    set layer [$tech findLayer $layer_name]
    set dx [expr {[lindex $box 2] - [lindex $box 0]}]
    set dy [expr {[lindex $box 3] - [lindex $box 1]}]
    incr signal_wires
    set where "$name on $layer_name at ([um [lindex $box 0]], [um [lindex $box 1]])"

    # Layer of each kind of net
    if {$layer_name eq "TopMetal2"} {
      incr top2
      if {$top2 <= 10} {
        puts "layers: TopMetal2 wire of non-supply net $where"
      }
    } elseif {$layer_name eq "TopMetal1"} {
      if {!$is_trunk} {
        incr clock_top1
        if {$clock_top1 <= 10} {
          puts "layers: TopMetal1 wire of a net that is no clock trunk: $where"
        }
      } elseif {$clock_net($name) eq "clk"} {
        set clk_top1_length [expr {$clk_top1_length + [ord::dbu_to_microns [expr {max($dx, $dy)}]]}]
      }
    } elseif {[$layer getRoutingLevel] > $top_signal_level} {
      incr high_signal
    }

    # Width of trunk wires
    if {!$is_trunk} {
      continue
    }
    incr trunk_wires
    set width [expr {min($dx, $dy)}]
    if {$width >= 2 * [$layer getWidth]} {
      continue
    }

    set taper [allowed_narrow $net $box]
    if {!$taper} {
      incr narrow
      if {$narrow <= 10} {
        puts "layers: trunk wire [um $width] um wide, minimum [um [$layer getWidth]] um: $where"
      }
    }
  }
}
if {$signal_wires == 0} {
  puts "layers: FAIL the layout has no routed signal or clock wires"
  exit 1
}
report "signal layers" [expr {$high_signal == 0}] "$high_signal of $signal_wires wires above Metal5 outside TopMetal1 and TopMetal2"
report "TopMetal1 for clock trunks only" [expr {$clock_top1 == 0}] "$clock_top1 wires of other nets"
report "TopMetal2 for power only" [expr {$top2 == 0}] "$top2 wires of non-supply nets"
report "clock trunk width" [expr {$trunk_wires > 0 && $narrow == 0}] \
  "$narrow of $trunk_wires trunk wires under twice the minimum width away from their pins"

# The clk trunk from the north pad to the core centre
# Most of that distance must be on TopMetal1. The ends drop to the pad pin and the first buffer on lower layers.
set pad [[[$block findInst u_pad_clk] findITerm p2c] getBBox]
set core [$block getCoreArea]
set distance [ord::dbu_to_microns [expr {abs(([$pad xMin] + [$pad xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2)
  + abs(([$pad yMin] + [$pad yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2)}]]
report "clk trunk on TopMetal1" [expr {$clk_top1_length >= 0.5 * $distance}] \
  "[format %.0f $clk_top1_length] um of TopMetal1 on the clk trunk nets, pad to core centre [format %.0f $distance] um, at least half"

if {$failures > 0} {
  puts "layers: $failures checks failed"
  exit 1
}
puts "layers: every check passed"
