# Net layers for laypnr

# Hold the tie nets at router markers to Metal2 and above
# The repair on the routed design lists them in 'lifted' and sources this file before it routes them again.
# laypnr keeps a net to its own layer range, and the way into the pin may still leave it.
set_net_routing -layers Metal2-Metal5 [get_nets $lifted]
puts "eco: [llength $lifted] tie nets held to Metal2 to Metal5"
