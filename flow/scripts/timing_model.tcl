# The constraints leave out every driving cell when timing_view is set, because
# write_timing_model would add the driver's delay to every arc, and the top
# times its own drivers up to the pins.
set timing_view 1
set clock_tree_built 1
set stage_input $::env(BUILD)/$::env(VIEW_SOURCE).odb
source flow/scripts/load.tcl

# MODEL
set corner [lindex $timing_corners 0]
# The final views read the extracted parasitics; early views of the clock tree
# stage estimate them from placement.
if {$::env(VIEW_SOURCE) eq "8_final"} {
  read_spef -corner $corner $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
