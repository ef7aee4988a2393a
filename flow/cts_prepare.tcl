# Clock tree plan

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the TopMetal1 gap for the core clock trunk
# The vertical straps leave a gap every 50.4 um, one of them on the core centre line. The trunk takes the gap
# nearest that line whose top end lies clear of the segment-list memories, so that it can drop from the pad
# through the core ring on Metal4 and rise to TopMetal1 inside the core.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set top_y [expr {[$core yMax] - [ord::microns_to_dbu 10.0]}]
set clearance [ord::microns_to_dbu 15.0]
set trunk_x ""
foreach step {0 1 -1 2 -2 3 -3 4 -4} {
  set x [expr {$centre_x + $step * [ord::microns_to_dbu 50.4]}]
  set clear 1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] < $x + $clearance && [$box xMax] > $x - $clearance
        && [$box yMax] > $top_y} {
      set clear 0
    }
  }
  if {$clear} {
    set trunk_x $x
    break
  }
}
if {$trunk_x eq ""} {
  utl::error FLW 970 "No TopMetal1 gap near the core centre is clear at the north edge."
}

# Buffer the core clock at the top and at the middle of that gap
# The net between the two buffers is the trunk. Both buffers and both nets are kept as they are, and the tree
# is built below the lower buffer.
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set top_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_net getName] \
  -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $top_y]] \
  -buffer_name clk_trunk_top -net_name clk_pad]
set trunk_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$top_buffer findITerm X] getNet] getName] \
  -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $centre_y]] \
  -buffer_name clk_trunk_middle -net_name clk_trunk]
foreach inst [list $top_buffer $trunk_buffer] {
  $inst setDoNotTouch 1
  set net [[$inst findITerm A] getNet]
  $net setDoNotTouch 1
  $net setSigType CLOCK
}
puts "cts: clk trunk from [$top_buffer getName] to [$trunk_buffer getName] at x [ord::dbu_to_microns $trunk_x],\
  [format %.0f [ord::dbu_to_microns [expr {$top_y - $centre_y}]]] um long"

# Ask for an earlier clock at the falling-edge capture flops
# The tree builder times the adc_clk tree from clk through the test input of its multiplexer, so it never sees
# that the adc_clk pad is slower to fall than to rise. Built without this, these flops came out 0.45 ns later
# than the rising-edge flops, which broke the skew target. The builder turns the latency into skew and then
# removes it.
set inverter [$block findInst u_core.u_capture.u_adc_clock_inv.u_cell]
set early_pins {}
foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend early_pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
  }
}
set_clock_latency -0.45 $early_pins
puts "cts: [llength $early_pins] falling-edge capture flops clocked 0.45 ns early"
