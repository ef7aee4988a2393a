# Clock tree nets and trunk tapers

# Walk each clock tree from its pad
# The walk passes buffers, inverters, clock multiplexers and clock gates on their clock inputs, and stops at
# every other load, which is a sink. A net is a trunk net when it drives no sink, so the last buffer level
# keeps default width.
set clock_pass_through {
  {^sg13g2_(buf|inv)_} {^(A)$}
  {^sg13g2_mux2_} {^(A0|A1)$}
  {^sg13g2_(slgcp|lgcp)_} {^(CLK)$}
}

proc clock_tree_output {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  foreach {cell inputs} $::clock_pass_through {
    if {[regexp $cell $master]} {
      if {![regexp $inputs $pin]} {
        return ""
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  return ""
}

# Fill clock_net(NAME) with the port of each clock net and trunk(NAME) with 1 for trunk nets
proc walk_clock_trees {block clock_var trunk_var} {
  upvar $clock_var clock_net
  upvar $trunk_var trunk
  foreach port {clk adc_clk ring_clk} {
    set pad [$block findInst u_pad_$port]
    if {$pad eq "NULL" || [$pad findITerm p2c] eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
      puts "clock: FAIL clock pad u_pad_$port drives no net"
      exit 1
    }
    set root [[$pad findITerm p2c] getNet]
    set queue [list $root]
    set seen [list [$root getName]]
    set trunks 0
    while {$queue ne {}} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set drives_sink 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }

        # Skip antenna diodes, which load the net but take no clock
        if {[regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set next [clock_tree_output $iterm]
        if {$next eq ""} {
          set drives_sink 1
        } elseif {[$next getName] ni $seen} {
          lappend seen [$next getName]
          lappend queue $next
        }
      }
      set clock_net([$net getName]) $port
      set trunk([$net getName]) [expr {!$drives_sink}]
      incr trunks [expr {!$drives_sink}]
    }
    puts "clock: $port tree has [llength $seen] nets, $trunks of them above the last buffer level"
  }
}

# Whether a narrow trunk segment may stand
# Patches under 1 um long, which the router adds at vias and wire ends, may. So may a segment within 1.5 um
# of a pin of its own net, which is a taper into that pin: the router leaves the pin at minimum width and
# may jog once on the way out, up to about 1.2 um from the pin's edge.
proc allowed_narrow {net box} {
  lassign $box x_min y_min x_max y_max
  if {max($x_max - $x_min, $y_max - $y_min) < [ord::microns_to_dbu 1.0]} {
    return 1
  }
  set reach [ord::microns_to_dbu 1.5]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {[$pin xMin] - $reach <= $x_max && [$pin xMax] + $reach >= $x_min
        && [$pin yMin] - $reach <= $y_max && [$pin yMax] + $reach >= $y_min} {
      return 1
    }
  }
  return 0
}
