set design $::env(DESIGN)
set database $::env(PHYSICAL_DB)
set netlist $::env(PHYSICAL_NETLIST)
set parasitics $::env(PHYSICAL_SPEF)
source flow/settings/platform.tcl
source flow/settings/$design.tcl
sta::set_thread_count 2

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
foreach master $memory_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $database

# NETLIST
# Taps and fill are left out, as in the final netlist.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $netlist

# PARASITIC ESTIMATES
# A stage before extraction gets an estimate from its global route, or from
# its placement with the clock wires on the tree's layer.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -$::env(PHYSICAL_ESTIMATE) -spef_file $parasitics
