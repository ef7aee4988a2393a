# Placed timing of the merge loops

source [file join [file dirname [info script]] layout_views.tcl]

set def_file [setting PLACED_TIMING_DEF build/flow/results/ihp-sg13g2/sandfish/base/placed.def]
set period 8.51
set budget [expr {0.05 * $period}]

# Read the placed chip at the slow corner with the func constraints
read_layout_lefs
read_corner_liberty slow
read_layout_def $def_file
read_sdc constraints/sandfish_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Report the worst path into each group of registers
# The label-resolve loop ends in the running label and its rank, the union sets and the labels and ranks held in the queue and the
# wrap registers. The feature pipeline ends in its data, combine and write stages.
set groups {
  resolve_loop {cur_root* cur_rank* union_set_* broadcast_* g_queue* queue_label* queue_rank* head_root* tail_root*}
  feature_pipeline {d_* e_* m_* w_* accumulator* held_sum* cur_sum*}
  chip {}
}
set failures 0
foreach {name patterns} $groups {
  if {$patterns eq {}} {
    set pins [all_registers -data_pins]
  } else {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet u_core.u_merge.$pattern/D] {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "placed: FAIL no register inputs in $name"
    incr failures
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "placed: FAIL no timed path into $name"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set state within
  if {$slack < -$budget} {
    set state beyond
    incr failures
  }
  puts [format "placed: %-16s %5d register inputs, worst setup slack %+.3f ns, %s 5%% of the period (%.3f ns)" \
    $name [llength $pins] $slack $state $budget]
  report_checks -to $pins -path_delay max -format end -group_path_count 5 -digits 3
  report_checks -to $pins -path_delay max -digits 3
}
if {$failures > 0} {
  puts "placed: FAIL $failures groups beyond 5% of the period or not found"
  exit 1
}
puts "placed: every group within 5% of the period"
exit 0
