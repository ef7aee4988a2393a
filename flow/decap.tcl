# Decoupling cells

# Place decoupling cells where the static drop is highest, ahead of detailed routing
# Placed after routing, decoupling cells break the Metal1 spacing rule M1.b. A decap_8 has 2.84 um2 of gate
# and holds about 40 fF, a decap_4 half that.
analyze_power_grid -net VDD
insert_decap -target_cap 100 -cells {sg13g2_decap_8 0.040 sg13g2_decap_4 0.020}
global_connect
puts "decap: [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] {^sg13g2_decap}]] decoupling cells"
