# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the memories by master and hierarchy
# The name is the path of the memory wrapper, whatever separator synthesis put in.
set memories {
  t0 RM_IHPSG13_1P_512x64_c2_bm_bist u_tracker u_t0
  t1 RM_IHPSG13_1P_512x64_c2_bm_bist u_tracker u_t1
  s0 RM_IHPSG13_1P_512x64_c2_bm_bist u_merge u_s0
  s1 RM_IHPSG13_1P_512x64_c2_bm_bist u_merge u_s1
  l RM_IHPSG13_2P_512x16_c2_bm_bist u_merge u_label
  f0 RM_IHPSG13_2P_512x32_c2_bm_bist u_merge u_feature0
  f1 RM_IHPSG13_2P_512x32_c2_bm_bist u_merge u_feature1
  f2 RM_IHPSG13_2P_512x32_c2_bm_bist u_merge u_feature2
  d0 RM_IHPSG13_2P_512x32_c2_bm_bist u_defect_fifo u_d0
  d1 RM_IHPSG13_2P_512x32_c2_bm_bist u_defect_fifo u_d1
}
foreach {memory master unit wrapper} $memories {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp "${unit}\[./\]${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "Found [llength $found] instances of $master for $unit $wrapper."
  }
  set macro($memory) [lindex $found 0]
}

# Size of each memory as placed
# Memories whose pins face east or west are turned, so their long side runs north to south.
proc placed_size {inst turned} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$turned} {
    return [list $height $width]
  }
  return [list $width $height]
}
foreach {memory turned} {t0 1 t1 1 s0 0 s1 0 l 1 f0 1 f1 1 f2 1 d0 1 d1 1} {
  lassign [placed_size $macro($memory) $turned] width($memory) height($memory)
}

# Plan dimensions
# The capture band holds the DDR flops at the ADC pads. The merge channel is 275 um between the pin edges
# of the feature tables, and stacked memories keep 40 um between them.
set capture_band 150.0
set merge_channel 275.0
set gap 40.0
set pin_halo 40.0
set side_halo 10.0

# Share the remaining width between the tracker logic and the classify logic
set free [expr {$core_right - $core_left - $capture_band - $width(t0) - $width(f2) - $merge_channel
                - $width(f0) - $width(d0)}]
if {$free < 400.0} {
  utl::error FLW 921 "The core leaves [format %.0f $free] um for logic between the memory columns."
}
set tracker_logic [expr {round($free * 5.0 / 9.0)}]

# Column positions from west to east
set tracker_x [expr {$core_left + $capture_band}]
set merge_west_x [expr {$tracker_x + $width(t0) + $tracker_logic}]
set merge_east_x [expr {$merge_west_x + $width(f2) + $merge_channel}]
set fifo_x [expr {$core_right - $width(d0)}]
set channel_middle [expr {$merge_west_x + $width(f2) + $merge_channel / 2}]

# Segment lists along the north edge, centred on the merge channel
set list_y [expr {$core_top - $height(s0)}]
set list_width [expr {$width(s0) + $gap + $width(s1)}]
set list_x [expr {min(max($channel_middle - $list_width / 2, $core_left), $core_right - $list_width)}]

# Columns stand on the south edge and stop short of the segment lists
foreach {lower upper} {t0 t1 f2 l f0 f1 d0 d1} {
  set top [expr {$core_bottom + $height($lower) + $gap + $height($upper)}]
  if {$top > $list_y - 2 * $gap} {
    utl::error FLW 922 "The column of $lower and $upper reaches the segment lists."
  }
}

# Place each memory with its pins toward its logic
# R90 puts the pin edge east, R270 west, and R0 south.
set placements [list \
  t0 $tracker_x $core_bottom R90 \
  t1 $tracker_x [expr {$core_bottom + $height(t0) + $gap}] R90 \
  f2 $merge_west_x $core_bottom R90 \
  l $merge_west_x [expr {$core_bottom + $height(f2) + $gap}] R90 \
  f0 $merge_east_x $core_bottom R270 \
  f1 $merge_east_x [expr {$core_bottom + $height(f0) + $gap}] R270 \
  d0 $fifo_x $core_bottom R270 \
  d1 $fifo_x [expr {$core_bottom + $height(d0) + $gap}] R270 \
  s0 $list_x $list_y R0 \
  s1 [expr {$list_x + $width(s0) + $gap}] $list_y R0]
foreach {memory x y orientation} $placements {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  place_macro -macro_name [$macro($memory) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($memory) setPlacementStatus FIRM
  puts "macro: $memory [$macro($memory) getName] at $x $y $orientation"
}

# Keep cells off the pin edge and close to the other edges
foreach memory [array names macro] {
  set box [$macro($memory) getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $side_halo}]
  set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $side_halo}]
  set right [expr {[ord::dbu_to_microns [$box xMax]] + $side_halo}]
  set top [expr {[ord::dbu_to_microns [$box yMax]] + $side_halo}]
  switch [$macro($memory) getOrient] {
    R90 { set right [expr {$right - $side_halo + $pin_halo}] }
    R270 { set left [expr {$left + $side_halo - $pin_halo}] }
    R0 { set bottom [expr {$bottom + $side_halo - $pin_halo}] }
  }
  set left [expr {max($left, $core_left)}]
  set bottom [expr {max($bottom, $core_bottom)}]
  set right [expr {min($right, $core_right)}]
  set top [expr {min($top, $core_top)}]
  create_blockage -region [list $left $bottom $right $top] -inst [$macro($memory) getName]
}

# Thin out the narrow places where the pins of two memories meet
# Dense logic there would choke global routing, so the gap between the segment lists and the north mouth
# of the merge channel get partial blockages. The rest of the channel has none, because the legalizer
# moved every cell out of a channel-long partial blockage, some by over 800 um.
set s0_box [$macro(s0) getBBox]
set s1_box [$macro(s1) getBBox]
set list_gap [list [ord::dbu_to_microns [$s0_box xMax]] [ord::dbu_to_microns [$s0_box yMin]] \
  [ord::dbu_to_microns [$s1_box xMin]] [ord::dbu_to_microns [$s1_box yMax]]]
create_blockage -region $list_gap -max_density 20
set mouth_top [expr {$core_bottom + min($height(f2) + $gap + $height(l), $height(f0) + $gap + $height(f1))}]
set channel_mouth [list [expr {$merge_west_x + $width(f2) + $pin_halo}] [expr {$mouth_top - 60.0}] \
  [expr {$merge_east_x - $pin_halo}] $mouth_top]
create_blockage -region $channel_mouth -max_density 40
puts "macro: partial blockages at [format {%.0f %.0f %.0f %.0f} {*}$list_gap] and [format {%.0f %.0f %.0f %.0f} {*}$channel_mouth]"
