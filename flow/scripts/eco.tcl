set stage_input $::env(BUILD)/7_route.odb
set closing 1
set clock_tree_built 1
source flow/scripts/load.tcl
set reports $build_dir/reports

# EXTRACTED PARASITICS
# Each corner reads the extracted wires on its own, since a single read leaves
# the fast corner's hold a few ps off sign-off's.
define_process_corner -ext_model_index 0 X
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}
read_extracted $build_dir/7_eco.spef
set report_stage 7_eco_before
source flow/scripts/stage_report.tcl

# The scan paths are judged and repaired with scan_en free, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
set report [open $reports/7_eco.rpt w]
puts $report [format "before  setup %8.2f ps  hold %8.2f ps" $setup_before $hold_before]

if {$hold_before >= $eco_hold_margin} {
  puts $report "no hold repair: the worst hold slack is within the ECO margin of $eco_hold_margin ps"
  close $report
  set_case_analysis 0 [get_ports scan_en]
  write_db $build_dir/7_eco.odb
  return
}

# HOLD REPAIR
# Routed cells are locked while the new buffers are legalized, so that only
# those move. A net whose pins change loses its wires and is routed again.
global_route -start_incremental
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend routed_cells $inst
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
detailed_placement
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations 0
if {[file exists $reports/7_eco_drc.rpt]} {
  set drc [open $reports/7_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $drc]]
  close $drc
}
puts $report "nets rerouted  $rerouted"
puts $report "detailed route violations  $violations"
if {$violations > 0} {
  close $report
  error "the ECO route leaves $violations violations; $reports/7_eco_drc.rpt lists them"
}
if {![design_is_routed]} {
  close $report
  error "the ECO route leaves nets unrouted"
}
set cells_on_rows 1
source flow/scripts/supply_check.tcl

# REPORTS
read_extracted $build_dir/7_eco.spef
puts $report [format "after   setup %8.2f ps  hold %8.2f ps" [worst_slack -max] [worst_slack -min]]
close $report
set_case_analysis 0 [get_ports scan_en]
set report_stage 7_eco
source flow/scripts/stage_report.tcl

write_db $build_dir/7_eco.odb
