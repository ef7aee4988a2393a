# Die and core size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro areas, pads excluded
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isPad] || [$master isCover]} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Size a square core at the target utilization
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# Leave room for the pad ring and the core supply ring
# The pad row starts behind the seal ring and the bond pads, and the core ring needs 45 um between pads and core.
set pad_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set ring_gap 45.0
set die [expr {max($core_width, $core_height) + 2 * ($pad_depth + $ring_gap)}]
set die [expr {ceil($die / 0.96) * 0.96}]

# Grow the die if the longest pad edge does not fit
set pads_per_edge 24
set pad_width 80.0
set pad_edge [expr {$die - 2 * $::env(IO_SEALRING_OFFSET) - 2 * $::env(IO_BONDPAD_SIZE) - 2 * $::env(IO_LENGTH)}]
if {$pad_edge < $pads_per_edge * $pad_width} {
  utl::warn FLW 901 "The pad ring sets the die, so the core is below the target utilization."
  set die [expr {ceil(($die + $pads_per_edge * $pad_width - $pad_edge) / 0.96) * 0.96}]
}

# Center the core on the track grid
set core_x [expr {floor(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die - $core_height) / 2 / $row_height) * $row_height}]
set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
unset ::env(CORE_UTILIZATION)
puts "floorplan: die $::env(DIE_AREA)"
puts "floorplan: core $::env(CORE_AREA)"
puts "floorplan: utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]%"

# Keep the scan-end buffers
# Their inputs stay tied low until the chains are stitched, so buffer removal would otherwise replace them by tie cells.
foreach inst [$block getInsts] {
  if {[regexp {u_scan_end_[0-9]+[./]u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
