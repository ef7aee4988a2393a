# Supply shapes of the layout

source [file join [file dirname [info script]] layout_views.tcl]

set def_file [setting GRID_DEF build/flow/results/ihp-sg13g2/sandfish/base/6_final.def]
set shapes_file [setting GRID_SHAPES build/checks/grid/shapes.txt]

read_layout_lefs
read_layout_def $def_file
set block [ord::get_db_block]
proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

# Write every wire and via of the supply nets
# A via line carries its cut layer, the layers it joins, its extent, the number of cuts and their total area.
file mkdir [file dirname $shapes_file]
set output [open $shapes_file w]
set wires 0
set vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $output "W $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        incr wires
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts 0
      set cut_area 0.0
      set cut_layer ""
      set layers {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          set cut_area [expr {$cut_area + [ord::dbu_to_microns [$shape getDX]] * [ord::dbu_to_microns [$shape getDY]]}]
        } elseif {[$layer getName] ni $layers} {
          lappend layers [$layer getName]
        }
      }
      if {$cuts == 0 || [llength $layers] != 2} {
        puts "grid: FAIL via [$via getName] of $name has $cuts cuts on layers $layers"
        exit 1
      }
      puts $output "V $name $cut_layer [join $layers " "] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $cuts [format %.5f $cut_area]"
      incr vias
    }
  }
}
close $output
puts "grid: $wires supply wires and $vias supply vias written to $shapes_file"
