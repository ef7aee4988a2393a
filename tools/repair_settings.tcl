# Repair settings for laypnr

# Price period above area in setup repair
# The core has about half its rows free, and with the default price the repair stopped short of the merge's
# window loop once the wires were extracted.
set_opt_config -area_per_period 20
puts "repair: area per period 20"
