set stage_input $::env(BUILD)/6_cts.odb
set closing 1
set clock_tree_built 1
source flow/scripts/load.tcl
set reports $build_dir/reports

# CAPACITY
# Each layer keeps a share of its tracks for the detailed router's pin access
# and vias; the lower layers, crowded by cell pins, keep the most.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# OVERFLOW
# The router's last congestion table gives the overflow of each layer and the
# total, which must be nothing before detailed routing.
proc route_overflow {log} {
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "global route printed no congestion table"
  }
  return $overflow
}

# GLOBAL ROUTE
pin_access
tee -variable route_log {global_route -congestion_report_file $reports/7_global_route_congestion.rpt -allow_congestion -verbose}
set first_overflow [route_overflow $route_log]

# TIMING REPAIR ON THE ROUTES
# Cells that repair adds or moves are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
if {[info exists repair_buffer_limit]} {
  set_dont_use $repair_buffer_limit
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
if {[info exists repair_buffer_limit]} {
  unset_dont_use $repair_buffer_limit
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
tee -variable route_log {global_route -end_incremental -congestion_report_file $reports/7_global_route_congestion.rpt -verbose}

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns $repair_tns_percent -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
detailed_placement
tee -variable route_log {global_route -end_incremental -congestion_report_file $reports/7_global_route_congestion.rpt -verbose}
set overflow [route_overflow $route_log]
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
set cells_on_rows 1
source flow/scripts/supply_check.tcl

# REPORTS
estimate_parasitics -global_routing
set report_stage 7_global_route
source flow/scripts/stage_report.tcl
set report [open $reports/7_global_route_overflow.rpt w]
puts $report "overflow after the first route   $first_overflow"
puts $report "overflow after repair            $overflow"
close $report

# GATES
# Detailed routing starts only from routes without overflow and from timing
# that it can still close.
if {$overflow > 0} {
  error "global route leaves an overflow of $overflow; $reports/7_global_route_congestion.rpt shows where"
}
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < $route_slack_limit} {
  error [format "setup slack %.1f ps after global route is below the limit of %.1f ps" $setup_slack $route_slack_limit]
}

write_db $build_dir/7_global_route.odb
