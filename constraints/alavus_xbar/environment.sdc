# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sequence memories have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS
# The timing views are written with timing_view set and no driver, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# LOADS
set_load 5 [all_outputs]

# DESIGN RULES
# Slew: 320 ps, the ASAP7 cells' own limit, set over the whole design so that the partitions' input pins and the
# memories' pins, whose Liberty has none, are judged at this level too.
# Fanout: 80, the partition's limit, for the same reasons: it bounds what the slew repair and the clock, reset and
# scan-enable trees leave on a net, and repair buffers any net that grows past it.
set_max_transition 320 [current_design]
set_max_fanout 80 [current_design]
