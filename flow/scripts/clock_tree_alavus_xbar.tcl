# PARTITION CLOCK PINS
# The partitions' clock pins leave clk_core while the tree builder makes the
# trees of the top's own registers, and take the trunk's branches after.
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]
set axi_net [[$block findBTerm clk_axi] getNet]
set partition_clocks {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} {
    lappend partition_clocks $iterm
  }
}
foreach iterm $partition_clocks {
  $iterm disconnect
}

# REGISTER TREES
# Clock gates are sinks of each root tree, and the tree builder gives each
# gated net a tree of its own, balanced against the free branches.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# FLOORPLAN FEATURES
# The band lies between the host row and the target row, and each link's
# partitions share a column, with their clock pins above each other at its
# middle. Memories and their halo hold no clock buffer.
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_bottom [$die yMin]
set band_top [$die yMax]
set memory_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] in $hardened_blocks} {
    if {([$box yMin] + [$box yMax]) / 2 < $die_middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  } elseif {[$master getName] in $memory_masters} {
    lassign $macro_halo halo_x halo_y
    lappend memory_boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set buffer_width [$trunk_master getWidth]

# A buffer that would stand on a memory or its halo moves west of it.
proc clear_of_memories {x y} {
  global memory_boxes buffer_width
  foreach box $memory_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $buffer_width > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
      set x [expr {$x0 - $buffer_width}]
    }
  }
  return $x
}

proc clock_buffer {name x y input} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set columns {}
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $x $iterm
}
if {[dict size $columns] != 2} {
  error "the partitions' clock pins stand in [dict size $columns] columns, not two"
}
lassign [lsort -integer [dict keys $columns]] west_column east_column

# TRUNK
# clk_core enters at the middle of the west edge and runs east to the middle
# of the band between the two columns, with a buffer every trunk_spacing.
# There three buffers side by side drive a branch to each column and the roots
# of the register trees. Each column's branch buffer stands at the band's
# middle, moved west of the column's memory, and drives a leaf buffer beside
# each partition's clock pin, so that all four pins see the same buffers and
# wire. With one middle buffer for both branches, the routed tree reached the
# east column 12 ps after the west one, so each branch has a net of its own.
set branch_offset [expr {$west_column - [clear_of_memories $west_column $band_middle]}]
set west_branch_x [expr {$west_column - $branch_offset}]
set east_branch_x [expr {$east_column - $branch_offset}]
if {[clear_of_memories $east_branch_x $band_middle] != $east_branch_x} {
  error "the east column's memory does not stand where the west column's does"
}
set middle_x [expr {($west_branch_x + $east_branch_x) / 2}]

lassign [$core_port getFirstPinLocation] found port_x port_y
set port_x [expr {max($port_x, [[$block getCoreArea] xMin])}]
set register_roots [$core_net getITerms]
set segments [expr {int(ceil(($middle_x - $port_x) / ($trunk_spacing * $dbu)))}]
set net $core_net
for {set index 0} {$index < $segments} {incr index} {
  set x [expr {$port_x + $index * ($middle_x - $port_x) / $segments}]
  set y [expr {$port_y + $index * ($band_middle - $port_y) / $segments}]
  set net [clock_buffer clk_core_trunk_$index [clear_of_memories $x $y] $y $net]
}
set middle_nets {}
foreach side {west registers east} offset {-1 0 1} {
  dict set middle_nets $side [clock_buffer clk_core_middle_$side [expr {$middle_x + $offset * $buffer_width}] \
    $band_middle $net]
}

set leaf_gap [expr {round($trunk_leaf_gap * $dbu)}]
foreach {side column} [list west $west_column east $east_column] {
  set branch_net [clock_buffer clk_core_branch_$side [expr {$column - $branch_offset}] $band_middle \
    [dict get $middle_nets $side]]
  foreach iterm [dict get $columns $column] {
    set partition [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    set leaf_y [expr {$y < $band_middle ? $band_bottom + $leaf_gap : $band_top - $leaf_gap}]
    $iterm connect [clock_buffer clk_core_leaf_$partition [expr {$x - $buffer_width / 2}] $leaf_y $branch_net]
  }
}

# The roots of the register trees move from the west edge to their middle
# buffer, beside it.
set trunk_net $net
set register_net [dict get $middle_nets registers]
foreach iterm $register_roots {
  set root [$iterm getInst]
  $iterm disconnect
  $iterm connect $register_net
  $root setLocation [expr {round($middle_x + 2 * $buffer_width)}] [expr {round($band_middle)}]
}

# BALANCE
# The top's registers are balanced to the partitions' registers: the clock
# pin's arrival plus the partition's internal latency, midway between the
# earliest and latest register in its slow timing view. Delay buffers go
# ahead of whichever side is early, one at a time, until the gap is under half
# a buffer. clk_axi is then balanced to the mean core arrival at the top's
# registers.
#
# Routed, the partitions' registers come later against the top's than this
# estimate gives, so the gap is taken with balance_offset added.
proc view_latency {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "$path gives no time unit"
  }
  set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
  set values {}
  foreach {match kind value} [regexp -all -inline \
    {timing_type\s*:\s*(min|max)_clock_tree_path\s*;[^\}]*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text] {
    dict lappend values $kind [expr {$value * $scale}]
  }
  if {![dict exists $values min] || ![dict exists $values max]} {
    error "$path gives no clock tree path"
  }
  expr {([tcl::mathfunc::min {*}[dict get $values min]] + [tcl::mathfunc::max {*}[dict get $values max]]) / 2}
}

proc pin_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $corner *" [$path tag]]} {
        lappend arrivals [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $arrivals] == 0} {
    error "no clock reaches [$iterm getInst]/[[$iterm getMTerm] getName] at $corner"
  }
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

# A delay buffer stands beside the driver of the net that it splits, or
# beside the port.
proc delay_ahead {name net loads} {
  global block trunk_master
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] > 0} {
    lassign [[lindex $drivers 0] getAvgXY] found x y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  }
  set output [clock_buffer $name [expr {$x + [$trunk_master getWidth]}] $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

set balance_corner [lindex $closing_corners 0]
set partition_view $::env(PARTITION_VIEW_DIR)/[lindex $hardened_blocks 0]_$balance_corner.lib
set partition_latency [view_latency $partition_view]
set_propagated_clock [all_clocks]

set report [open $build_dir/reports/6_cts_balance.rpt w]
puts $report [format "partition latency in its %s view  %6.1f ps" $balance_corner [expr {$partition_latency * 1e12}]]
set register_feed $register_net
set partition_feed $trunk_net
for {set step 0} {$step < $balance_steps} {incr step} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pins {}
  foreach iterm $partition_clocks {
    lappend pins [expr {[pin_arrival $iterm $balance_corner] + $partition_latency}]
  }
  set partitions [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set registers [expr {[mean_clock_arrival clk_core $balance_corner] * 1e-12}]
  set gap [expr {($partitions - $registers) * 1e12 + $balance_offset}]
  puts $report [format "step %2d  partition registers %6.1f ps  top registers %6.1f ps  gap with offset %6.1f ps" \
    $step [expr {$partitions * 1e12}] [expr {$registers * 1e12}] $gap]
  flush $report
  if {abs($gap) < $balance_tolerance} {
    break
  }
  if {$gap > 0} {
    set loads [lmap iterm [$register_feed getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set register_feed [delay_ahead clk_core_register_delay_$step $register_feed $loads]
  } else {
    set loads [lmap iterm [$partition_feed getITerms] {
      expr {[[$iterm getInst] getName] in {clk_core_middle_west clk_core_middle_east} ? $iterm : [continue]}
    }]
    set partition_feed [delay_ahead clk_core_partition_delay_$step $partition_feed $loads]
  }
}
if {abs($gap) >= $balance_tolerance} {
  close $report
  error [format "the top's registers stay %.1f ps from the partitions' after %d delay buffers" $gap $balance_steps]
}

# clk_axi starts some 400 ps ahead, so each step adds nine tenths of the
# buffers that the last step's delay per buffer says the gap holds. A long
# chain's buffers come out slower than the first one: on the top of a005f64,
# with the partition's routed views, 18 buffers that the first one's 18.1 ps
# gave for a gap of 370.6 ps added 404.4 ps, and clk_axi came 33.8 ps after
# clk_core. A step that finds clk_axi late takes the last buffers of the
# chain out again, as many as the last step's delay per buffer says the gap
# holds.
set axi_feed $axi_net
set axi_delays {}
set buffer_delay 0
for {set step 0} {$step < $balance_steps} {incr step} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set core [mean_clock_arrival clk_core $balance_corner]
  set axi [mean_clock_arrival clk_axi $balance_corner]
  set gap [expr {$core - $axi}]
  if {$step > 0} {
    set buffer_delay [expr {($axi - $previous_axi) / $added}]
  }
  puts $report [format "step %2d  clk_core registers %6.1f ps  clk_axi registers %6.1f ps  gap %6.1f ps  delay buffers %d" \
    $step $core $axi $gap [llength $axi_delays]]
  flush $report
  if {abs($gap) < $balance_tolerance} {
    break
  }
  if {$gap < 0} {
    if {[llength $axi_delays] == 0 || $buffer_delay <= 0} {
      close $report
      error [format "clk_axi reaches its registers %.1f ps after clk_core" [expr {-$gap}]]
    }
    set count [expr {min([llength $axi_delays], max(1, round(-$gap / $buffer_delay)))}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [lindex $axi_delays end]
      set axi_delays [lrange $axi_delays 0 end-1]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set axi_feed $input
    }
    set added [expr {-$count}]
  } else {
    set count [expr {$buffer_delay > 0 ? max(1, int(0.9 * $gap / $buffer_delay)) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      set loads [lmap iterm [$axi_feed getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      set axi_feed [delay_ahead clk_axi_delay_${step}_$index $axi_feed $loads]
      lappend axi_delays [$block findInst clk_axi_delay_${step}_$index]
    }
    set added $count
  }
  set previous_axi $axi
}
if {abs($gap) >= $balance_tolerance} {
  close $report
  error [format "clk_axi stays %.1f ps from clk_core after %d steps" $gap $balance_steps]
}
close $report

# MEMORY CLOCK PINS
# The clock tree stage hangs each memory on the leaf whose buffer stands
# nearest its clock pin. In the candidate build of faead45 the top's
# u_sequencer_b SRAM shared clknet_leaf_68_clk_core_regs with 9 flops, and
# the leaf's far flop read 71.2 ps of clock slew at TT, over ASAP7's 60 ps
# (run records, Release 1.1 work, Candidate top and ECO revision). Here each
# memory gets a leaf buffer of its own instead, of the nearest leaf's cell,
# beside its clock pin and fed from that leaf's parent net, so that it is
# clocked at a leaf's depth and loads no register's leaf. The clock tree
# stage then finds no memory left to hang.
proc clock_leaves {root} {
  set parents [dict create $root ""]
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          dict set parents $output $net
          lappend nets $output
        }
      } elseif {[string match SDF* $master_name]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return [list $leaves $parents]
}

set memory_report [open $build_dir/reports/6_cts_memory_buffers.rpt w]
set index 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  lassign [clock_leaves $root] leaves parents
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        break
      }
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_driver $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq "" || [dict get $parents $nearest] eq ""} {
    error "no leaf with a parent net for [[$iterm getInst] getName]"
  }
  set master [[$nearest_driver getInst] getMaster]
  set inst [odb::dbInst_create $block $master clkbuf_memory_$index]
  set x [clear_of_memories [expr {$pin_x - [$master getWidth]}] $pin_y]
  $inst setLocation [expr {round($x)}] [expr {round($pin_y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [dict get $parents $nearest]
  set output [odb::dbNet_create $block clknet_memory_$index]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $iterm connect $output
  puts $memory_report [format "%-40s on %-24s %-28s fed from %s, beside %s" [[$iterm getInst] getName] \
    [$output getName] [$master getName] [[dict get $parents $nearest] getName] [$nearest getName]]
  incr index
}
close $memory_report
set memory_clocks {}
