set design $::env(DESIGN)
set build_dir $::env(BUILD)
source flow/settings/platform.tcl
source flow/settings/$design.tcl
if {[info exists ::env(VIEW_CORNER)]} {
  # A timing view is written with one corner alone in its session.
  set timing_corners [list $::env(VIEW_CORNER)]
} elseif {[info exists closing] && $closing} {
  set timing_corners $closing_corners
}
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# TIMING LIBRARIES
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach master $memory_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  foreach hardened $hardened_blocks {
    read_liberty -corner $corner $::env(PARTITION_VIEW_DIR)/${hardened}_$corner.lib
  }
}

# DESIGN
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $memory_masters {
    read_lef $lef_dir/$master.lef
  }
  foreach hardened $hardened_blocks {
    read_lef $::env(PARTITION_VIEW_DIR)/$hardened.lef
  }
  read_verilog $stage_input
  link_design $design
} else {
  read_db $stage_input
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SITE
set site_master [lindex [lmap lib [[ord::get_db] getLibs] {
  expr {[$lib findSite $site] ne "NULL" ? [$lib findSite $site] : [continue]}
}] 0]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# CONSTRAINTS
# An SDC line that matches no object only warns in OpenSTA. Stop on it, since
# such a constraint leaves its paths untimed without a word in the reports.
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  if {[regexp {STA-0(349|351|353|354|361|363|366)} $sdc_log]} {
    error "$::env(SDC) names objects that are not in the design"
  }
}
read_constraints

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl

# ROUTING LAYERS
# A netlist has no tracks yet, so the floorplan sets its layers after making them.
if {[file extension $stage_input] ne ".v"} {
  set_routing_layers -signal $signal_bottom_layer-$top_routing_layer \
    -clock $clock_bottom_layer-$top_routing_layer
}
