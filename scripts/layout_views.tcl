# Layout views for the checks

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# Read the technology, cells, pads and memories
proc read_layout_lefs {} {
  global platform_dir sram_dir sram_masters
  set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
  foreach master $sram_masters {
    lappend lefs $sram_dir/lef/$master.lef
  }
  foreach lef $lefs {
    if {![file exists $lef]} {
      puts "layout: FAIL missing LEF $lef"
      exit 1
    }
    read_lef $lef
  }
}

# Read one corner's Liberty
# The kit characterizes the memories at -55 C for the fast corner, against -40 C for the cells and pads.
proc read_corner_liberty {corner} {
  global platform_dir sram_dir sram_masters
  set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  if {![dict exists $corners $corner]} {
    puts "layout: FAIL unknown corner $corner"
    exit 1
  }
  lassign [dict get $corners $corner] cells pads memories
  set libraries [list $platform_dir/lib/$cells.lib $platform_dir/lib/$pads.lib]
  foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_$memories.lib
  }
  foreach library $libraries {
    if {![file exists $library]} {
      puts "layout: FAIL missing Liberty $library"
      exit 1
    }
    read_liberty $library
  }
}

# Read the layout itself
proc read_layout_def {def_file} {
  if {![file exists $def_file]} {
    puts "layout: FAIL missing DEF $def_file"
    exit 1
  }
  puts "layout: reading $def_file"
  read_def $def_file
}

# Value of an environment setting, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
