yosys -import

set design $::env(DESIGN)
set build_dir $::env(BUILD)
source flow/settings/platform.tcl
source flow/settings/$design.tcl

# LIBERTY
set slow_libs [dict get $corner_libs slow]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach master $memory_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$master.lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# slang hands the instances of a black box the generate variables of its RTL
# as parameters. The blocks take no parameter, so these are dropped.
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $parameter t:$module
  }
}
hierarchy -check -top $design

setattr -set keep 1 t:ICG*

# GENERIC SYNTHESIS
# Nothing is flattened, so that every cell keeps its module's name. There is no
# adder map and no generic ABC pass: the Liberty mapping below sets the logic depth.
synth -top $design -noabc
opt -purge

# FLOPS
# Each flop is named after the register bit that it holds, so that sign-off
# pairs it with the RTL by name.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$feedthrough_buffer

# CHECKS AND REPORTS
file mkdir $build_dir/reports
tee -o $build_dir/reports/synth_check.rpt check -mapped
set stat_args {}
foreach lib [concat $slow_libs [lmap master $memory_masters {string cat $lib_dir/$master.lib}]] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.rpt stat -top $design {*}$stat_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
