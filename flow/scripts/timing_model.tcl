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

# INPUT SLEW LIMIT
# write_timing_model writes no max_transition, so a top that reads the view
# would judge no slew at the partition's inputs. Each input pin gets the limit
# that the level's constraints set over the whole design, so that a top's
# sign-off holds its nets into the partition to it without constraints of its own.
set limits {}
foreach sdc [glob [file dirname $::env(SDC)]/*.sdc] {
  set channel [open $sdc]
  foreach {line value} [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} [read $channel]] {
    lappend limits $value
  }
  close $channel
}
set limits [lsort -unique $limits]
if {[llength $limits] != 1} {
  error "the constraints set [llength $limits] design-wide slew limits ($limits); the view takes exactly one"
}
set view_file $::env(VIEW_DIR)/${design}_$corner.lib
set channel [open $view_file]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "$view_file is not in ps, the constraints' unit"
}
set count [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $limits;" text]
if {$count == 0} {
  error "$view_file has no input pin"
}
set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
puts "max_transition $limits ps on $count input pins and buses of $view_file"
