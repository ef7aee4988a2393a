# Placement rows

# Cut the rows 20 um above and below each memory. The 40 um gaps between stacked memories then hold no
# Metal1 rails, which the grid could only reach there with extra TopMetal2 straps closer than 5 um.
cut_rows -halo_width_y 20
