set stage_input $::env(BUILD)/4_gpl.odb
source flow/scripts/load.tcl

# PORT BUFFERS
if {$port_buffers} {
  buffer_ports
}

# ELECTRICAL REPAIR
# The function constraints hold scan_en at 0, which hides its fanout from
# repair. The case is lifted while repair buffers the net for shift, and set
# again after.
# Where repair_buffer_limit is set, the strong buffers are barred while the
# repair runs. The resizer otherwise builds the scan enable's tree of BUFx16f,
# which took 2.6% of the partition's area for a net that shifts at 100 MHz.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
if {[info exists repair_buffer_limit]} {
  set_dont_use $repair_buffer_limit
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
if {[info exists repair_buffer_limit]} {
  unset_dont_use $repair_buffer_limit
}
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent
detailed_placement
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
set cells_on_rows 1
source flow/scripts/supply_check.tcl

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
tee -quiet -file $reports/5_place_area.rpt report_design_area
report_worst_slack -max > $reports/5_place_timing.rpt
report_tns >> $reports/5_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $reports/5_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt

set flavour_counts {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  regexp {_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavour_counts $flavour
  incr cell_count
}
set report [open $reports/5_place_cells.rpt w]
puts $report [format "cells without taps and macros  %d" $cell_count]
dict for {flavour count} $flavour_counts {
  puts $report [format "  %-4s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}
close $report

# The drop is an estimate at the slow corner with a flat input activity of
# 0.2. Sign-off takes the workload's activity at the typical corner.
set_power_activity -input -activity 0.2
tee -quiet -file $reports/5_place_power.rpt report_power
foreach net {VDD VSS} {
  tee -quiet -append -file $reports/5_place_power.rpt \
    [list analyze_power_grid -net $net -corner [lindex $timing_corners 0]]
}

write_db $build_dir/5_place.odb
