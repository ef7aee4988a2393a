# Net layers for laypnr

# Hold the trunk between the two trunk buffers on TopMetal1
# laypnr keeps a net to its own layer range through global and detailed routing, and leaves it only on the
# way into a pin. The hook that sources this file has found the trunk, the output net of the buffer that the
# clk pad drives, and closed TopMetal1 outside its corridor.
set block [ord::get_db_block]
set_net_routing -layers TopMetal1 [get_nets [$trunk_net getName]]
puts "clock: trunk net [$trunk_net getName] held on TopMetal1"

# Hold the other nets with the double-width rule to Metal4 and Metal5
# laypnr cures an antenna on Metal5 with a bridge over TopMetal1, and it drew such a bridge on a clock net at
# the minimum width of both layers, outside the rule.
set rule_nets {}
foreach net [$block getNets] {
  if {$net ne $trunk_net && ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [$net getName]
  }
}
set_net_routing -layers Metal4-Metal5 [get_nets $rule_nets]
puts "clock: [llength $rule_nets] other nets with the double-width rule held on Metal4 and Metal5"

# Hold every other net without the double-width rule to Metal1 to Metal5
# Without this the detailed router took a few jogs of signal and leaf clock nets up to TopMetal1, which the
# top layer of the clock trunks opens to it.
set low_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getNonDefaultRule] eq "NULL"} {
    lappend low_nets [$net getName]
  }
}
set_net_routing -layers Metal1-Metal5 [get_nets $low_nets]
puts "clock: [llength $low_nets] signal and leaf clock nets held on Metal1 to Metal5"
