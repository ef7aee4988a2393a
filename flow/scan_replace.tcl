# Scan flop replacement

# Swap the flops in the floorplan stage, ahead of the power grid, so that placement sees their size and delay.
# The scan data pin loops back to the flop's own output until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the scan enable behind its pad
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "The scan_en pad drives no net."
}

# List the flops first, since the swap edits the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each flop and carry over its connections
set count 0
foreach inst $flops {
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # Loop the output back to the scan data pin
  if {[dict exists $connections Q]} {
    set output [dict get $connections Q]
  } else {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  incr count
}
puts "scan: $count flops replaced by scan flops"
