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

# Take the square die fixed at RTL freeze, and the core inside the pad ring and the core supply ring
# The pad row starts behind the seal ring and the bond pads, and the core ring needs 45 um between pads and core.
set die $::env(DIE_SIDE)
set site_width 0.48
set row_height 3.78
set pad_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set ring_gap 45.0
set side [expr {$die - 2 * ($pad_depth + $ring_gap)}]
set core_width [expr {floor($side / $site_width) * $site_width}]
set core_height [expr {floor($side / $row_height) * $row_height}]

# Check that the longest pad edge fits
set pads_per_edge 24
set pad_width 80.0
set pad_edge [expr {$die - 2 * $::env(IO_SEALRING_OFFSET) - 2 * $::env(IO_BONDPAD_SIZE) - 2 * $::env(IO_LENGTH)}]
if {$pad_edge < $pads_per_edge * $pad_width} {
  utl::error FLW 901 "The die is too small for $pads_per_edge pads on an edge."
}

# Center the core on the track grid
set core_x [expr {floor(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die - $core_height) / 2 / $row_height) * $row_height}]
set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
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
