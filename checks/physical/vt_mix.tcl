source flow/settings/platform.tcl
source checks/physical/verdicts.tcl
sta::set_thread_count 2

set top alavus_xbar
set partition lane_quad
set top_netlist $::env(PHYSICAL_TOP_NETLIST)
set partition_netlist $::env(PHYSICAL_PARTITION_NETLIST)
set slvt_limit 25.0

# INPUTS
say "$check_name of $top with its $partition partitions"
say "  top netlist         $top_netlist ($::env(PHYSICAL_TOP_STAGE))"
say "  partition netlist   $partition_netlist ($::env(PHYSICAL_PARTITION_STAGE))"
set libraries [concat [dict get $corner_libs slow] [lmap master $memory_masters {string cat $lib_dir/$master.lib}]]
require_files [concat $top_netlist $partition_netlist $libraries]

# NETLISTS
# Linking against the kit's Liberty catches a master that has no flavour of
# that name.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $partition_netlist
set linked [with_output_to_variable link_log [list link_design -no_black_boxes $top]]
set link_faults [regexp -all -inline -line {^.*not found.*$} $link_log]
if {$linked ne "1" || [llength $link_faults] > 0} {
  stop link "$top does not link[examples $link_faults]"
}
set quads [lsort [lmap quad [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $quad}]]
if {[llength $quads] != 4} {
  stop link "[llength $quads] $partition instances: $quads"
}

# FLAVOURS
# Taps, fill and decap cells hold no logic and are left out, as the final
# netlists leave them out; that makes the share stricter, not looser.
set counts {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set level top
  foreach quad $quads {
    if {[string match $quad/* [get_full_name $cell]]} {
      set level $quad
      break
    }
  }
  dict incr counts $level,$flavour
  dict incr counts $level,all
}

proc count {level flavour} {
  global counts
  expr {[dict exists $counts $level,$flavour] ? [dict get $counts $level,$flavour] : 0}
}

say "standard cells by threshold flavour:"
say [format "  %-18s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT "SLVT %"]
foreach level [concat top $quads] {
  say [format "  %-18s %8d %8d %8d %8d %6.1f%%" $level [count $level all] [count $level L] [count $level R] \
    [count $level SL] [expr {100.0 * [count $level SL] / max(1, [count $level all])}]]
}
set chip_all 0
set chip_slvt 0
foreach level [concat top $quads] {
  incr chip_all [count $level all]
  incr chip_slvt [count $level SL]
}

# SHARES
set quad [lindex $quads 0]
foreach {label slvt all} [list $top [count top SL] [count top all] $partition [count $quad SL] [count $quad all] \
    chip $chip_slvt $chip_all] {
  set share [expr {100.0 * $slvt / max(1, $all)}]
  verdict slvt_$label [expr {$all > 0 && $share <= $slvt_limit}] \
    [format "%.1f %% SLVT, %d of %d standard cells, limit %.0f %%" $share $slvt $all $slvt_limit]
}

finish [format "SLVT share of the whole chip %.1f %%, from the %s top and %s partition" \
  [expr {100.0 * $chip_slvt / max(1, $chip_all)}] $::env(PHYSICAL_TOP_STAGE) $::env(PHYSICAL_PARTITION_STAGE)]
