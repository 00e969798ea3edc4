set stage_input $::env(BUILD)/7_route.odb
set closing 1
set clock_tree_built 1
source flow/scripts/load.tcl
set reports $build_dir/reports

# EXTRACTED PARASITICS
# Each corner reads the extracted wires on its own, since a single read leaves
# the fast corner's hold a few ps off sign-off's. The routed wires come from
# the extraction session before this one (extract.tcl); this session extracts
# only once its own route is written.
define_process_corner -ext_model_index 0 X
proc read_spef_corners {spef} {
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef_corners $spef
}
read_spef_corners $build_dir/7_route.spef
set report_stage 7_eco_before
source flow/scripts/stage_report.tcl

# The scan paths are judged and repaired with scan_en free, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
set report [open $reports/7_eco.rpt w]
puts $report [format "before  setup %8.2f ps  hold %8.2f ps" $setup_before $hold_before]

# ELECTRICAL CHECK
# The constraints hold every pin to the cells' 320 ps. The flow repairs slew on
# estimated wires; on the routed top, grant wires of 90 um from an INVx1 read
# 327 ps, and partition inputs up to 392 ps, so the extracted design is held to
# a slew limit below the cells' own. Resizing mends slew and capacitance, not
# fanout: repair before routing buffers every net over the constraints'
# fanout limit, and a net still over it here stops the stage.
set_max_transition $eco_slew_limit [current_design]
proc check_lines {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed electrical report line: $line"
    }
  }
  return [lsort -unique $pins]
}
proc electrical_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  return [check_lines $text]
}
proc fanout_violators {} {
  tee -quiet -variable text {report_check_types -max_fanout -violators}
  return [check_lines $text]
}
set fanout_before [fanout_violators]
puts $report "fanout violators  [llength $fanout_before]"
if {[llength $fanout_before] > 0} {
  close $report
  error "[llength $fanout_before] drivers are over the fanout limit after routing: [lrange $fanout_before 0 9]"
}
set violators_before [electrical_violators]
puts $report "electrical violators  [llength $violators_before]"

# Extraction rewrites the routed wires, and a database written after it
# streamed with 15 M2 shapes missing from the partition's GDS. So the routed
# database itself is passed on, and a repaired one is written before the
# extraction that reports it.
if {$hold_before >= $eco_hold_margin && [llength $violators_before] == 0} {
  puts $report "no repair: the worst hold slack is at or above the ECO margin of $eco_hold_margin ps,\
    and no pin is over the electrical limits"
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
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# ELECTRICAL REPAIR
# The driver of each net over a limit takes the next larger cell of its
# function and flavour, since its wire is already routed. Resized cells are
# legalized with the delay cells below.
proc stronger_cell {cell} {
  if {![regexp {^(\w+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [get_name $cell] -> base flavour]} {
    return ""
  }
  set area [get_property $cell area]
  set best ""
  foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set candidate_area [get_property $candidate area]
    if {![get_property $candidate dont_use] && $candidate_area > $area
        && ($best eq "" || $candidate_area < [get_property $best area])} {
      set best $candidate
    }
  }
  return $best
}
set resized {}
set unresolved {}
set violators $violators_before
for {set pass 0} {$pass < $eco_electrical_passes && [llength $violators] > 0} {incr pass} {
  set drivers [dict create]
  foreach name $violators {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  dict for {name driver} $drivers {
    set inst [get_cells -of_objects $driver]
    set larger [stronger_cell [get_lib_cells -of_objects $inst]]
    if {$larger eq ""} {
      dict set unresolved $name 1
      continue
    }
    replace_cell $inst $larger
    dict set resized [get_full_name $inst] [get_name $larger]
    [sta::sta_to_db_inst $inst] setPlacementStatus PLACED
  }
  set violators [electrical_violators]
}
puts $report "cells resized  [dict size $resized] in $pass passes"
puts $report "pins still over the ECO slew limit  [llength $violators]"
foreach name $violators {
  puts $report "  $name"
}
dict for {name master} $resized {
  puts $report "  resized $name to $master"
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

# NETS TO ROUTE AGAIN
# A net is routed again where its pins changed, or where a cell on it is new,
# resized or moved. Every other net keeps its wires and guides, as in the ECO
# revision's rounds on the extracted wires: on the partition, routing every
# net again for one delay cell took as long as the detailed route itself.
set edited_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set edited_cells $name $inst
  }
}
set route_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set route_nets $name $net
  }
}
set changed [dict size $route_nets]
dict for {name inst} $edited_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set route_nets [$net getName] $net
    }
  }
}
# The signal nets of every cell beside a new, resized or moved one, within
# eco_neighbour_reach in x and a row in y, are routed again too, so that the
# new wires find room near their pins. Clock nets keep their wires. On the
# partition, widening this to the cells beside every pin of every net routed
# again (the scan enable nets of a resized flop among them) did not spare the
# router's stop at a pin without access (run records, Release 1.1 work).
set reach [expr {round($eco_neighbour_reach * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set windows [lmap {name inst} $edited_cells {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_step}] [expr {[$box xMax] + $reach}] \
    [expr {[$box yMax] + $row_step}]
}]
set neighbour_cells 0
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $edited_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr neighbour_cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
            && ![dict exists $route_nets [$net getName]]} {
          dict set route_nets [$net getName] $net
          incr neighbour_nets
        }
      }
      break
    }
  }
}

# PINS WITHOUT ACCESS
# The detailed router can stop at a pin that it finds no access to (DRT-1231),
# also on a net that the stage did not touch. A second detailed_route in the
# same session is no fresh route: the router keeps its own copy of the design
# between routes (the second starts at pin access, without reading the
# design). On the top of 30bd8d9 the second route gave the same violation
# counts after its 0th and 1st iterations (1,195 and 408) whether or not every
# net of the route lost its wires first, and the third left 382 violations
# unchanged from its 8th iteration to its 64th, as the partition's third left
# 1,403 in the release build of 6888b23. So a stopped route ends its session:
# the stage writes the pin to 7_eco_access_pins and a marker, and the Makefile
# runs the stage again in a new session, which repeats the same repairs and
# also routes again every signal net with a pin within eco_access_reach of each
# listed pin's cell in x and two rows in y, and the pin's own net.
set access_file $build_dir/7_eco_access_pins
set access_pins {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_pins [lsearch -all -inline -not [split [read $channel] \n] ""]
  close $channel
}
set access_nets 0
foreach pin_name $access_pins {
  set slash [string last / $pin_name]
  set pin_inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$pin_inst eq "NULL"} {
    close $report
    error "7_eco_access_pins names $pin_name, whose cell is not in the design"
  }
  set iterm [$pin_inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set near_nets {}
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend near_nets [$iterm getNet]
  }
  set box [$pin_inst getBBox]
  set access_reach [expr {round($eco_access_reach * $dbu)}]
  set x0 [expr {[$box xMin] - $access_reach}]
  set x1 [expr {[$box xMax] + $access_reach}]
  set y0 [expr {[$box yMin] - 2 * $row_step}]
  set y1 [expr {[$box yMax] + 2 * $row_step}]
  foreach inst [$block getInsts] {
    set near [$inst getBBox]
    if {[$near xMax] <= $x0 || [$near xMin] >= $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1
        || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend near_nets $net
      }
    }
  }
  foreach net $near_nets {
    if {![dict exists $route_nets [$net getName]]} {
      dict set route_nets [$net getName] $net
      incr access_nets
    }
  }
}

# A session after a stop with a pin list that has reached eco_access_retries,
# or after a route among kept wires that left violations, routes every signal
# wire (ECO_FULL_ROUTE=1), as does a level whose eco_keep_wires is 0.
set full_route [expr {!$eco_keep_wires || ([info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1")}]
foreach marker {7_eco_retry 7_eco_full_route} {
  file delete $build_dir/$marker
}
dict for {name net} $route_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [dict size $route_nets]
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
check_placement -verbose
global_connect
if {$full_route} {
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}

# DETAILED ROUTE
# Among kept wires the route runs at most eco_kept_route_iterations
# iterations; one that leaves violations there gives way to the route of
# every wire in a new session.
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set drc [open $file]
  set count [regexp -all {violation type:} [read $drc]]
  close $drc
  return $count
}
set drc_file $reports/7_eco_drc.rpt
file delete $drc_file
puts $report "pins without access in earlier sessions  [llength $access_pins]"
foreach pin_name $access_pins {
  puts $report "  $pin_name"
}
puts $report "nets near them  $access_nets"
puts $report "route  [expr {$full_route ? {every signal wire, on its guides} : {among kept wires}}]"
flush $report
set iterations [expr {$full_route ? $route_iterations : $eco_kept_route_iterations}]
set route_log ""
if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_file -droute_end_iter $iterations \
    -verbose 1]} message]} {
  if {$full_route} {
    close $report
    error "the route of every signal wire stopped ($message)"
  }
  if {![regexp {Pin (\S+) does not have access point} "$route_log\n$message" -> pin_name]} {
    close $report
    error "the detailed route stopped ($message), at no pin that its output names"
  }
  if {[llength $access_pins] < $eco_access_retries} {
    set channel [open $access_file a]
    puts $channel $pin_name
    close $channel
    set marker 7_eco_retry
    puts $report "the detailed route stopped at $pin_name without access; the stage runs again in a new session"
  } else {
    set marker 7_eco_full_route
    puts $report "the detailed route stopped at $pin_name without access, after [llength $access_pins] such\
      stops; the stage runs again in a new session and routes every signal wire"
  }
  close $report
  close [open $build_dir/$marker w]
  error "the detailed route stopped at $pin_name without access; the Makefile runs the stage again ($marker)"
}
set violations [route_violations $drc_file]
if {!$full_route && ($violations > 0 || ![design_is_routed])} {
  if {[file exists $drc_file]} {
    file rename -force $drc_file $reports/7_eco_kept_wires_drc.rpt
  }
  puts $report "the route among kept wires left $violations violations after $iterations iterations\
    ([expr {[design_is_routed] ? {all nets routed} : {nets unrouted}}]); the stage runs again in a new session\
    and routes every signal wire"
  close $report
  close [open $build_dir/7_eco_full_route w]
  error "the route among kept wires left $violations violations; the Makefile runs the stage again (7_eco_full_route)"
}
puts $report "nets with changed pins  $changed"
puts $report "cells new, resized or moved  [dict size $edited_cells]"
puts $report "cells beside them  $neighbour_cells, whose nets add  $neighbour_nets"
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
