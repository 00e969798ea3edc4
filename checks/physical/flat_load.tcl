source flow/settings/platform.tcl
source checks/physical/verdicts.tcl
sta::set_thread_count 2

set top alavus_xbar
set partition lane_quad
set mode $::env(PHYSICAL_MODE)
set corner $::env(PHYSICAL_CORNER)
set top_netlist $::env(PHYSICAL_TOP_NETLIST)
set top_spef $::env(PHYSICAL_TOP_SPEF)
set partition_netlist $::env(PHYSICAL_PARTITION_NETLIST)
set partition_spef $::env(PHYSICAL_PARTITION_SPEF)
set sdc $::env(PHYSICAL_SDC)

# INPUTS
say "$check_name of $top with its $partition partitions, mode $mode, corner $corner"
say "  top netlist         $top_netlist ($::env(PHYSICAL_TOP_STAGE))"
say "  top parasitics      $top_spef ($::env(PHYSICAL_TOP_PARASITICS))"
say "  partition netlist   $partition_netlist ($::env(PHYSICAL_PARTITION_STAGE))"
say "  partition parasitics $partition_spef ($::env(PHYSICAL_PARTITION_PARASITICS))"
say "  constraints         $sdc"
set libraries [concat [dict get $corner_libs $corner] [lmap master $memory_masters {string cat $lib_dir/$master.lib}]]
require_files [concat $top_netlist $top_spef $partition_netlist $partition_spef $sdc $libraries]

# LIBRARIES
# The kit's Liberty has a timing group on an output pin, which every read warns about.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# OpenSTA links a missing module as an empty black box unless told not to,
# and then only returns false.
read_verilog $top_netlist
read_verilog $partition_netlist
set linked [with_output_to_variable link_log [list link_design -no_black_boxes $top]]
set link_faults [regexp -all -inline -line {^.*not found.*$} $link_log]
if {$linked ne "1" || [llength $link_faults] > 0} {
  stop link "$top does not link[examples $link_faults]"
}
set quads [get_cells -quiet -filter "ref_name == $partition" *]
set quad_names [lsort [lmap quad $quads {get_full_name $quad}]]
set hierarchical [llength [lsearch -all [lmap quad $quads {get_property $quad is_hierarchical}] 1]]
if {[llength $quads] != 4 || $hierarchical != 4} {
  stop link "[llength $quads] $partition instances, $hierarchical of them linked to its netlist: $quad_names"
}
verdict link 1 "$top linked with [llength [get_cells -hierarchical *]] cells, partitions $quad_names"

# PARASITICS
# The top's nets end at the partition pins and each partition's nets start
# there, so every instance takes the partition's parasitics under its own path.
set spef_reads [list [list read_spef $top_spef]]
foreach quad $quad_names {
  lappend spef_reads [list read_spef -path $quad $partition_spef]
}
set spef_log ""
foreach spef_read $spef_reads {
  if {[with_output_to_variable read_log [list catch $spef_read ::spef_error]]} {
    stop parasitics "[lindex $spef_read end] stops with: $::spef_error"
  }
  append spef_log $read_log
}
set spef_faults [regexp -all -inline -line {^.*(?:not found|Error).*$} $spef_log]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set partial_start [string first "partially unannotated" $annotation]
if {![regexp {Found \d+ unannotated drivers} $annotation] || $partial_start < 0} {
  stop parasitics "no annotation summary from the timer"
}

# A driver that reaches no load, such as a tie cell that scan left unused or
# a dummy load of the tree, has nothing to annotate and is passed over.
proc loads_of {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net in {"" NULL}} {
    return 0
  }
  set loads 0
  set pins [[lindex $net 0] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $pins finish
  return $loads
}
set unannotated {}
foreach line [regexp -all -inline -line {^ \S+$} [string range $annotation 0 $partial_start]] {
  if {[loads_of [string trim $line]] > 0} {
    lappend unannotated [string trim $line]
  }
}
set partial [lmap line [regexp -all -inline -line {^ \S+$} [string range $annotation $partial_start end]] {string trim $line}]
verdict parasitics [expr {[llength $spef_faults] == 0 && [llength $unannotated] == 0 && [llength $partial] == 0}] \
  "[llength $unannotated] loaded drivers without parasitics[examples $unannotated],\
  [llength $partial] partly annotated[examples $partial], [llength $spef_faults] SPEF names not in the\
  design[examples $spef_faults]"

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, which here
# takes in the partitions' registers as well as the top's. An SDC line that
# matches nothing only warns, and would leave its paths untimed.
set clock_tree_built 1
set sdc_failed [with_output_to_variable sdc_log [list catch [list read_sdc $sdc] ::sdc_error]]
if {$sdc_failed} {
  stop constraints "$sdc stops with: $sdc_error"
}
set sdc_faults [regexp -all -inline -line {^.*(?:STA-0|Warning |Error )(?:349|351|353|354|361|363|366)\M.*$} $sdc_log]
if {[llength $sdc_faults] > 0} {
  stop constraints "$sdc names objects that are not in the design[examples $sdc_faults]"
}
set_propagated_clock [all_clocks]

# The top's constraints derate only its own memories. The partitions' skew
# buffer memories also have a typical view only, so they get the 10% that
# their own level's constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# A load that the SDC sets after the parasitics is timed wrongly until they
# are read again, so the top's SPEF, which holds the port nets, is read twice.
read_spef $top_spef

# CLOCKS
set missing_clocks {}
foreach clock {clk_core clk_axi} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend missing_clocks $clock
  }
}
with_output_to_variable setup_log {check_setup -verbose -no_clock -generated_clocks}
set setup_faults [regexp -all -inline -line {^\S.*$} $setup_log]
verdict clocks [expr {[llength $missing_clocks] == 0 && [llength $setup_faults] == 0}] \
  "[lmap clock [all_clocks] {get_name $clock}] propagated, [llength $missing_clocks] missing[examples $missing_clocks],\
  [llength $setup_faults] faults from check_setup[examples $setup_faults]"
