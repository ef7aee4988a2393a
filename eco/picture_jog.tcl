# Close-up of a repaired trunk jog

source [file join [file dirname [info script]] .. scripts layout_views.tcl]

read_layout_lefs
read_layout_def $::env(JOG_DEF)

# Draw Metal4 to TopMetal1 around the jog
lassign $::env(JOG_AREA) x_min y_min x_max y_max
foreach layer {Metal1 Metal2 Metal3 Via1 Via2 Via3 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::highlight_net $::env(JOG_NET)
save_image -area [list $x_min $y_min $x_max $y_max] -resolution 0.01 $::env(JOG_IMAGE)
puts "picture: $::env(JOG_IMAGE)"
