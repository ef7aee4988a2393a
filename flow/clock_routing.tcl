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

# Give them twice the minimum width and spacing
create_ndr -name clock_double -width *2 -spacing *2
foreach net $trunks {
  $net setSigType CLOCK
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "clock: [llength $trunks] nets above the last buffer level at twice the width, $leaves leaf nets at the minimum"

# Keep the core clock trunk on TopMetal1
# OpenROAD has no layer range for a single net, so the router's own command for it comes from the script
# that the make include names.
if {[env_var_exists_and_non_empty TRUNK_LAYERS_TCL]} {
  source $::env(TRUNK_LAYERS_TCL)
}
