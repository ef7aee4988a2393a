# Clock insertion, skew and slew

source [file join [file dirname [info script]] layout_views.tcl]

set def_file [setting CLOCK_DEF build/flow/results/ihp-sg13g2/sandfish/base/6_final.def]
set spef_file [setting CLOCK_SPEF ""]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER slow]
set constraints_dir [setting CLOCK_CONSTRAINTS constraints]
set sdc_file $constraints_dir/sandfish_$mode.sdc
set insertion_limit 3.5
set skew_limit 0.6
set failures 0

proc report {item passed detail} {
  if {$passed} {
    puts "clock: PASS $item: $detail"
  } else {
    puts "clock: FAIL $item: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "clock: $::failures checks failed"
    exit 1
  }
  puts "clock: every check passed"
  exit 0
}

# Find clock-path slew limits in every mode
# A limit in any mode's constraints makes slew a target in that mode, so each mode reports whether it has one.
set slew_limits {}
foreach file [lsort [glob -nocomplain $constraints_dir/*.sdc]] {
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
      continue
    }
    if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+(?:[eE][-+]?[0-9]+)?)\s} $line -> value]} {
      puts "clock: FAIL cannot read the limit in $file line $number: $line"
      exit 1
    }
    set clocks "*"
    if {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      set clocks [string trim $names]
    }
    dict lappend slew_limits [file tail $file] [list $value $clocks $number]
  }
  close $channel
}
if {![file exists $sdc_file]} {
  puts "clock: FAIL missing constraints $sdc_file"
  exit 1
}
set mode_limits {}
if {[dict exists $slew_limits [file tail $sdc_file]]} {
  set mode_limits [dict get $slew_limits [file tail $sdc_file]]
}
foreach file [dict keys $slew_limits] {
  puts "clock: $file limits clock-path slew: [dict get $slew_limits $file]"
}
if {$mode_limits eq {}} {
  puts "clock: $sdc_file sets no clock-path transition limit, so clock slew is not judged in mode $mode"
}

# Skip a run that has nothing to judge
set judge_insertion [expr {$mode eq "func" && $corner eq "slow"}]
if {!$judge_insertion && $mode_limits eq {}} {
  puts "clock: nothing to judge in mode $mode at the $corner corner"
  exit 0
}

# Read the layout and time it at this corner
read_layout_lefs
read_corner_liberty $corner
read_layout_def $def_file
puts "clock: mode $mode, corner $corner, constraints $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    puts "clock: FAIL missing parasitics $spef_file"
    exit 1
  }
  puts "clock: extracted parasitics from $spef_file"
  read_spef $spef_file
} else {
  puts "clock: no SPEF given, so wire parasitics are estimated from placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
sta::find_timing 1

# Insertion delay from the pad to every sink
# Each sink keeps the latest arrival of its own active edge, counted from the pad edge that launched it, so the
# capture flops behind the clock inverter are measured from the falling edge of adc_clk. Active-high latches
# close on the falling edge of their gate pin.
if {$judge_insertion} {
  set sinks [all_registers -clock_pins]
  if {[llength $sinks] == 0} {
    puts "clock: FAIL no register clock pins in the layout"
    exit 1
  }
  set unclocked {}
  foreach sink $sinks {
    set active rise
    if {[regexp {^sg13g2_dlh} [get_property [$sink instance] ref_name]]} {
      set active fall
    }
    set found 0
    foreach vertex [$sink vertices] {
      set paths [$vertex path_iterator $active max]
      while {[$paths has_next]} {
        set path [$paths next]
        set start [$path start_path]
        set source [get_full_name [$start pin]]
        if {$source ni {clk adc_clk}} {
          continue
        }
        set edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [$start arrival]) * 1e9}]
        set key [list $source $edge [get_full_name $sink]]
        if {![info exists latencies($key)] || $latency > $latencies($key)} {
          set latencies($key) $latency
        }
        set found 1
      }
      $paths finish
    }
    if {!$found && [get_property $sink clocks] eq ""} {
      lappend unclocked [get_full_name $sink]
    }
  }
  report "clocked sinks" [expr {[llength $unclocked] == 0}] \
    "[llength $sinks] register and memory clock pins, [llength $unclocked] with no clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

  foreach clock {clk adc_clk} {
    set count 0
    set latest -1e9
    set earliest 1e9
    foreach edge {rise fall} {
      set edge_count 0
      set edge_latest -1e9
      foreach key [array names latencies [list $clock $edge *]] {
        set latency $latencies($key)
        incr count
        incr edge_count
        if {$latency > $edge_latest} {
          set edge_latest $latency
          set edge_worst [lindex $key 2]
        }
        if {$latency > $latest} {
          set latest $latency
          set latest_sink [lindex $key 2]
        }
        if {$latency < $earliest} {
          set earliest $latency
          set earliest_sink [lindex $key 2]
        }
      }
      if {$edge_count > 0} {
        report "$clock insertion from the $edge edge" [expr {$edge_latest <= $insertion_limit}] \
          "[format %.3f $edge_latest] ns to $edge_worst over $edge_count sinks, limit $insertion_limit ns"
      }
    }
    if {$count == 0} {
      report "$clock sinks" 0 "no sink is reached from pad $clock"
      continue
    }
    set skew [expr {$latest - $earliest}]
    report "$clock skew" [expr {$skew <= $skew_limit}] \
      "[format %.3f $skew] ns between $latest_sink ([format %.3f $latest]) and $earliest_sink ([format %.3f $earliest]), limit $skew_limit ns"
  }
}

# Slew at every pin of every clock net
if {$mode_limits ne {}} {
  set measured 0
  set over 0
  set worst_margin 1e9
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} {
      puts "clock: FAIL clock net [$db_net getName] is unknown to the timer"
      exit 1
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {$clocks eq {}} {
        continue
      }

      # Take the tightest limit that names one of the pin's clocks
      set limit ""
      foreach entry $mode_limits {
        lassign $entry value names
        foreach clock $clocks {
          if {$names eq "*" || $clock in $names} {
            if {$limit eq "" || $value < $limit} {
              set limit $value
            }
          }
        }
      }
      if {$limit eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "clock: FAIL no slew at [get_full_name $pin]"
        exit 1
      }
      incr measured
      if {$limit - $slew < $worst_margin} {
        set worst_margin [expr {$limit - $slew}]
        set worst_pin "[get_full_name $pin] ([format %.3f $slew] against $limit)"
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts "clock: slew [format %.3f $slew] ns over $limit ns at [get_full_name $pin]"
        }
      }
    }
  }
  if {$measured == 0} {
    report "clock slew in $mode at $corner" 0 "no clock pin found under the limit"
  } else {
    report "clock slew in $mode at $corner" [expr {$over == 0}] "$over of $measured clock-tree pins over, worst $worst_pin"
  }
}

finish
