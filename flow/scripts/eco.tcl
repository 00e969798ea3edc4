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

# Extraction rewrites the routed wires, and a database written after it
# streamed with 15 M2 shapes missing from the partition's GDS. So the routed
# database itself is passed on, and a repaired one is written before the
# extraction that reports it.
if {$hold_before >= $eco_hold_margin} {
  puts $report "no hold repair: the worst hold slack is at or above the ECO margin of $eco_hold_margin ps"
  close $report
  # The copy keeps the routed database's date, so make would run the stage
  # again each time; it gets the present one.
  file copy -force $stage_input $build_dir/7_eco.odb
  file mtime $build_dir/7_eco.odb [clock seconds]
  exit
}

# HOLD REPAIR
# Routed cells are locked while the new buffers are legalized, so that only
# those move. Global route keeps the guides of every net whose pins stay.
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

# repair_timing estimates the wires again as it works, so on the extracted
# top it ended at +3.0 ps where the routed result read -12.6 ps. Each endpoint
# below the margin therefore gets one delay cell ahead of its pin a pass,
# while its setup slack at SS covers the cell, until none is left. The new
# nets have no parasitics until the wires are extracted again.
set hold_master [lindex [get_lib_cells */$eco_hold_cell] 0]
set inserted 0
set skipped {}
for {set pass 0} {$pass < $eco_hold_passes} {incr pass} {
  # Paths go stale once a cell is inserted, so the endpoints are taken first.
  set pins [lmap end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {get_property $end endpoint}]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_margin + $eco_cell_delay} {
      dict set skipped $name 1
      continue
    }
    insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name eco_hold_$inserted \
      -net_name eco_hold_net_$inserted
    incr inserted
  }
}
puts $report "delay cells inserted  $inserted in $pass passes"
puts $report "endpoints left for want of setup slack  [dict size $skipped]"
detailed_placement
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
check_placement -verbose
global_connect

# DETAILED ROUTE
# With the wires of unchanged nets kept, the detailed router counted 680,000
# violations halfway through its first pass on the top. Every signal wire is
# therefore removed, and the router follows the guides, which differ only on
# the changed nets.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations 0
if {[file exists $reports/7_eco_drc.rpt]} {
  set drc [open $reports/7_eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $drc]]
  close $drc
}
puts $report "nets with changed pins  $changed"
puts $report "nets routed again  $rerouted"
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

write_db $build_dir/7_eco.odb

# REPORTS
read_extracted $build_dir/7_eco.spef
puts $report [format "after   setup %8.2f ps  hold %8.2f ps" [worst_slack -max] [worst_slack -min]]
close $report
set_case_analysis 0 [get_ports scan_en]
set report_stage 7_eco
source flow/scripts/stage_report.tcl
