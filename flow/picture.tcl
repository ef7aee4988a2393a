# Layout picture

# Read the flow's libraries and the design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -resolution 2.0 $::env(PICTURE_IMAGE)
puts "picture: $::env(PICTURE_IMAGE)"
