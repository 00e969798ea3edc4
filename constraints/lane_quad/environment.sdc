# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The skew buffer macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# DRIVERS
# The top drives every input but the clock from a register or a repeater of BUFx2 or more, and the clock from its
# tree. The timing views are written with timing_view set and no driver, because write_timing_model would add the
# driver's delay to every arc and the top already times its own cells up to the pins.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}

# LOADS
# 5 fF is a repeater's input and about 25 um of wire, since the top takes every output into a register or a
# repeater near the pin.
set_load 5 [all_outputs]

# DESIGN RULES
# Slew: 320 ps, the ASAP7 cells' own limit, set over the whole design so that pins whose Liberty has none (the
# memories' and the ports) are judged too. The timing views carry it on every input pin, and the top's constraints
# set it over the top, which judges these pins in place.
# Fanout: 80. The slew repair leaves at most 68 loads on a net (a BUFx6f before a register bank, and the INVx8 of a
# lane's synchronous reset), and the clock and scan-enable trees' clusters hold at most 20; 80 bounds all of them,
# and repair buffers any net that grows past it.
set_max_transition 320 [current_design]
set_max_fanout 80 [current_design]
