source checks/physical/flat_load.tcl
set skew_limit 100.0

# SINKS
# Registers and memory clock pins are sinks; clock gates are part of the tree.
proc clock_sinks {clock} {
  global memory_masters
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      dict set sinks [get_full_name $pin] [list $pin register]
    }
  }
  foreach master $memory_masters {
    foreach memory [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      set pin [get_pins [get_full_name $memory]/clk]
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        dict set sinks [get_full_name $pin] [list $pin memory]
      }
    }
  }
  return $sinks
}

proc level_of {name} {
  global quad_names
  foreach quad $quad_names {
    if {[string match $quad/* $name]} {
      return $quad
    }
  }
  return top
}

# ARRIVALS
# The latest arrival of the rising edge at each sink, with the session's
# corner, derates and parasitics.
say "clock arrival at the sinks, latest rising edge (ps):"
foreach clock {clk_core clk_axi} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    verdict skew_$clock 0 "no clock $clock"
    continue
  }
  set arrivals {}
  set register_arrivals {}
  set unreached {}
  dict for {name sink} [clock_sinks $clock] {
    lassign $sink pin kind
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unreached $name
      continue
    }
    lappend arrivals [list $name $arrival]
    if {$kind eq "register"} {
      lappend register_arrivals $arrival
    }
  }
  set arrivals [lsort -real -index 1 $arrivals]
  if {[llength $arrivals] == 0} {
    verdict skew_$clock 0 "no sink of $clock is reached"
    continue
  }

  set levels {}
  foreach entry $arrivals {
    lassign $entry name arrival
    dict lappend levels [level_of $name] $arrival
  }
  foreach level [concat top $quad_names] {
    if {![dict exists $levels $level]} {
      continue
    }
    set values [dict get $levels $level]
    say [format "  %-8s %-16s %6d sinks  %7.1f to %7.1f  mean %7.1f" $clock $level [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }

  foreach {label range} {earliest {0 2} latest {end-2 end}} {
    foreach entry [lrange $arrivals {*}$range] {
      say [format "  %-8s %-8s %7.1f  %s" $clock $label [lindex $entry 1] [lindex $entry 0]]
    }
  }
  if {[llength $register_arrivals] > 0} {
    say [format "  %-8s registers alone spread over %.1f ps" $clock \
      [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]]
  }
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set spread [expr {[lindex $last 1] - [lindex $first 1]}]
  verdict skew_$clock [expr {$spread <= $skew_limit && [llength $unreached] == 0}] \
    [format "%.1f ps over %d sinks, limit %.0f ps, from %s to %s, %d sinks without arrival%s" $spread \
      [llength $arrivals] $skew_limit [lindex $first 0] [lindex $last 0] [llength $unreached] [examples $unreached]]
}

finish "clock skew across the hierarchy in $mode at $corner, from the $::env(PHYSICAL_TOP_STAGE) top and\
  $::env(PHYSICAL_PARTITION_STAGE) partition"
