# Power grid

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# The budget is 19.2 mV per rail at peak (1.6% of 1.2 V) for an estimated peak of 100 mA, and 60% of the
# LEF DC limit at 125 mA. A mesh fed on all sides drops about I * R_square * pitch / width / 8 on a layer
# that carries all the current, 3.7 mV on TopMetal2 (10 um every 201.6 um) and 5.0 mV on TopMetal1
# (4 um every 75.6 um). The two layers share the current, which leaves most of the budget to the Metal1
# rails and vias. The busiest strap end carries 6.4 mA on TopMetal2 and 3.2 mA on TopMetal1, against 96 mA
# and 36 mA allowed, and a 10 um ring side takes up to 21 mA from one pad, against 90 mA.

# Core ring joined to the pad ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads

# Metal1 rails
# The rails stop at the core edge and take their current from the straps only. Joined to the core ring, the
# rails beside the west supply pads carried ring current to the first straps, 127.5% of the allowed density
# in the busiest window.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Vertical TopMetal1 straps
# Straps alternate every 37.8 um, and the core centre falls in the middle of a gap, so that the clock trunk
# from the north pad runs between two straps. A Metal1 rail takes its current at each strap of its net, and
# at 100.8 um the rail beside a strap carried 0.308 mA/um under the merge's busiest logic, over the 0.3 mA/um
# allowed at 1.25 times peak, so the pitch is 75.6 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set tm1_width 4.0
set tm1_pitch 75.6
set tm1_offset [expr {fmod($core_width / 2 + $tm1_pitch / 4, $tm1_pitch / 2)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset $tm1_offset -extend_to_core_ring

# Horizontal TopMetal2 straps
# Straps wider than 5 um keep 5 um to any parallel TopMetal2 line, so they start and end well clear of the ring.
set tm2_width 10.0
set tm2_pitch 201.6
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -spacing [expr {$tm2_pitch / 2 - $tm2_width}] -offset 50.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories
# Each memory has its supply bars on Metal4 at the pin edge, and the VDD bars near the pins stop 38.8 um
# (single-port) or 47.0 um (two-port) from that edge. Every memory gets a VDD strap within that band.
set short_bar {RM_IHPSG13_1P_512x64_c2_bm_bist 38.8 RM_IHPSG13_2P_512x32_c2_bm_bist 47.0
  RM_IHPSG13_2P_512x16_c2_bm_bist 47.0}
set macro_width 6.0
set band_strap 14.0
set array_strap 100.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $short_bar $master]} {
    continue
  }
  if {$band_strap + $macro_width >= [dict get $short_bar $master]} {
    utl::error FLW 931 "The VDD strap leaves the short bar band of $master."
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
  define_pdn_grid -macro -name $name -instances "^[string map {. \\. / \\/} $name]\$" -grid_over_boundary -halo 0

  switch [$inst getOrient] {
    R0 {
      # Pins face south, so horizontal Metal5 straps cross the bars, counted from the pin edge.
      add_pdn_stripe -grid $name -layer Metal5 -width $macro_width -pitch $array_strap \
        -spacing $macro_width -offset $band_strap -starts_with POWER
      add_pdn_connect -grid $name -layers {Metal4 Metal5}
      add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
    }
    R90 {
      # Pins face east, so vertical TopMetal1 straps cross the bars, counted back from the pin edge.
      add_pdn_stripe -grid $name -layer TopMetal1 -width $macro_width -pitch $array_strap \
        -spacing $macro_width -offset [expr {fmod($width - $band_strap - $macro_width, $array_strap)}] \
        -starts_with POWER
      add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
      add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
    }
    R270 {
      # Pins face west, so the straps are counted from the west edge.
      add_pdn_stripe -grid $name -layer TopMetal1 -width $macro_width -pitch $array_strap \
        -spacing $macro_width -offset $band_strap -starts_with POWER
      add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
      add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
    }
    default {
      utl::error FLW 930 "Memory $name has orientation [$inst getOrient], which the grid does not serve."
    }
  }
}
