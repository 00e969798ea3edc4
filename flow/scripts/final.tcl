set stage_input $::env(BUILD)/7_eco.odb
set closing 1
set clock_tree_built 1
source flow/scripts/load.tcl
set reports $build_dir/reports

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
set cells_on_rows 1
source flow/scripts/supply_check.tcl

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/8_final.odb
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v

# STREAM
# The DEF for the stream leaves out the routing obstructions, such as the
# keep-out's, which the layer map would turn into shapes. The database keeps
# them. Cells stay instances of the kit's layouts and the partition's, and
# memories, which have no layout, stay empty cells.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/final.def
set stream_lefs [concat $tech_lef $cell_lefs [lmap master $memory_masters {string cat $lef_dir/$master.lef}] \
  [lmap hardened $hardened_blocks {file normalize $::env(PARTITION_VIEW_DIR)/$hardened.lef}]]
set stream_layouts [concat $cell_layouts [lmap hardened $hardened_blocks {file normalize build/$hardened/final.gds}]]
exec klayout -zz -r flow/scripts/stream.py -rd design=$design -rd def_file=$build_dir/final.def \
  -rd tech_file=$layer_map_tech -rd lef_files=[join $stream_lefs] -rd layout_files=[join $stream_layouts] \
  -rd empty_cells=[join $memory_masters] -rd gds_file=$build_dir/final.gds > $build_dir/logs/8_stream.log 2>@1

# PARASITICS
# The kit has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/final.spef
}

# REPORTS
set report_stage 8_final
source flow/scripts/stage_report.tcl

# The drop is an estimate at the slow corner with a flat input activity of
# 0.2. Sign-off takes the workload's activity at the typical corner.
set_power_activity -input -activity 0.2
tee -quiet -file $reports/8_final_power.rpt [list report_power -scene [lindex $timing_corners 0]]
foreach net {VDD VSS} {
  tee -quiet -append -file $reports/8_final_power.rpt \
    [list analyze_power_grid -net $net -corner [lindex $timing_corners 0]]
}
