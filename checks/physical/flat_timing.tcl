source checks/physical/flat_load.tcl

# SLACK
# Each session judges setup and hold at its own corner. Hold is judged at the
# slow corner too, since the wider clock skew there can outweigh the slower
# data paths.
set summary {}
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  verdict $check/$mode/$corner [expr {$worst >= 0.0}] \
    [format "WNS %+.1f ps, TNS %.1f ps, %d failing endpoints, whole chip flat" $worst $total $violations]
  lappend summary [format "%s WNS %+.1f ps" $check $worst]
}

# PARTITION CROSSINGS
proc worst_path {side pins} {
  set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

proc path_line {label path} {
  if {$path eq ""} {
    return [format "  %-22s %-8s %s" $label - "no constrained path"]
  }
  format "  %-22s %+8.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set crossing_pins {}
foreach quad $quad_names {
  foreach direction {input output} {
    set crossing_pins [concat $crossing_pins [get_pins -filter "direction == $direction" $quad/*]]
  }
}
foreach {side check} {max setup min hold} {
  say "worst $check paths through the partition boundaries (slack in ps, start -> end):"
  set crossing_worst ""
  foreach quad $quad_names {
    foreach {direction label} {input into output "out of"} {
      set path [worst_path $side [get_pins -filter "direction == $direction" $quad/*]]
      say [path_line "$label $quad" $path]
      if {$path ne "" && ($crossing_worst eq "" || [get_property $path slack] < $crossing_worst)} {
        set crossing_worst [get_property $path slack]
      }
    }
  }
  if {$crossing_worst eq ""} {
    verdict ${check}_crossings/$mode/$corner 0 "no constrained path crosses a partition boundary"
  } else {
    verdict ${check}_crossings/$mode/$corner [expr {$crossing_worst >= 0.0}] \
      [format "worst %s slack across a partition boundary %+.1f ps" $check $crossing_worst]
  }
}

# PATH REPORT
set paths_report [file rootname $::env(PHYSICAL_REPORT)]_paths.rpt
file delete $paths_report
foreach side {max min} {
  report_checks -path_delay $side -through $crossing_pins -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 >> $paths_report
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths_report
}
say "paths: $paths_report"

finish [format "%s in %s at %s, from the %s top and %s partition" [join $summary {, }] $mode $corner \
  $::env(PHYSICAL_TOP_STAGE) $::env(PHYSICAL_PARTITION_STAGE)]
