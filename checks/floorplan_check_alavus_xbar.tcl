set partition_master [[ord::get_db] findMaster $hardened_blocks]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master && [regexp {quad_(a|b)_(host|target)} [$inst getName] -> link side]} {
    dict set partitions $link$side $inst
  }
}
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set row_step [$site_master getHeight]

# KEEP-OUT
set keep [expr {round([dict get $target keep_out] * $dbu)}]
set keep_box [list [expr {[$die xMax] - $keep}] [expr {[$die yMax] - $keep}] [$die xMax] [$die yMax]]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keep_box]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keep_box]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape {*}$keep_box]} {
        lappend intruders "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box {*}$keep_box]} {
        lappend intruders "[$bterm getName] pin"
      }
    }
  }
}
verdict keep_out_empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells, rows, supply shapes or pins in the keep-out [lrange $intruders 0 4]"

lassign $keep_box keep_x0 keep_y0 keep_x1 keep_y1
proc covers {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $box {*}$keep_box]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
verdict keep_out_routing [expr {[llength $open_layers] == 0}] \
  "routing layers without an obstruction over the keep-out: [llength $open_layers] $open_layers"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] {*}$keep_box] && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
verdict keep_out_placement $placement_blocked "a hard placement blockage over the keep-out"

# PARTITIONS
set faults {}
if {[dict size $partitions] != 4} {
  lappend faults "[dict size $partitions] partitions"
} else {
  foreach link {a b} {
    set host [dict get $partitions ${link}host]
    set target_quad [dict get $partitions ${link}target]
    if {[$host getOrient] ne "R0"} {
      lappend faults "[$host getName] in [$host getOrient]"
    }
    if {[$target_quad getOrient] ne "MX"} {
      lappend faults "[$target_quad getName] in [$target_quad getOrient]"
    }
    if {[[$host getBBox] yMax] >= [[$target_quad getBBox] yMin]} {
      lappend faults "[$host getName] is not south of [$target_quad getName]"
    }
    set middle [expr {([[$host getBBox] xMin] + [[$host getBBox] xMax]) / 2.0}]
    if {($link eq "a") != ($middle < $die_middle_x)} {
      lappend faults "[$host getName] in the wrong half"
    }
  }
  foreach side {host target} {
    set channel [expr {[[[dict get $partitions b$side] getBBox] xMin] - [[[dict get $partitions a$side] getBBox] xMax]}]
    if {$channel < 0 || $channel > round([dict get $target channel] * $dbu)} {
      lappend faults "$side channel of [microns $channel] um"
    }
  }
}
verdict partitions [expr {[llength $faults] == 0}] \
  "host quads south in R0, target quads north in MX, channels at most [dict get $target channel] um [join $faults {, }]"

# ROUTES OVER PARTITIONS
# The partition's abstract blocks every layer below the top's highest, so the
# top crosses a partition on that layer alone.
set open_layers {}
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level == 0 || $level >= $top_level} {
    continue
  }
  set covered 0
  foreach box [$partition_master getObstructions] {
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $core_margin * $dbu && [$box xMax] >= [$partition_master getWidth] - $core_margin * $dbu \
        && [$box yMin] <= $core_margin * $dbu && [$box yMax] >= [$partition_master getHeight] - $core_margin * $dbu} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
verdict partition_crossing [expr {[llength $open_layers] == 0}] \
  "layers below $top_routing_layer open over the partition: [llength $open_layers] $open_layers"

# SEQUENCE MEMORIES
set host_top [[[dict get $partitions ahost] getBBox] yMax]
set target_bottom [[[dict get $partitions atarget] getBBox] yMin]
foreach macro $macros {
  if {[$macro getMaster] eq $partition_master} {
    continue
  }
  set box [$macro getBBox]
  set passed [regexp {sequencer_(a|b)} [$macro getName] -> link]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set passed [expr {$passed && ($link eq "a") == ($middle < $die_middle_x)}]
  set passed [expr {$passed && [$box yMin] >= $host_top && [$box yMax] <= $target_bottom}]
  verdict sequence_memory $passed "[$macro getName] in the band, in its link's half"
}

# PINS
proc partition_pin_x {net} {
  global partition_master
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $partition_master} {
        set box [$iterm getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $current} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return ""
}
set moved_quad [expr {$revision eq "eco" ? [dict get $target eco_moved_quad] : ""}]
set moved {}
set misplaced {}
set phy_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^phy_(a|b)_(host|target)_} [$bterm getName] -> link side]} {
    continue
  }
  if {"u_quad_${link}_$side" eq $moved_quad} {
    lappend moved $bterm
    continue
  }
  incr phy_count
  set box [pin_box $bterm]
  set partition_x [partition_pin_x [$bterm getNet]]
  set edge [expr {$side eq "host" ? "south" : "north"}]
  if {[pin_edge $bterm] ne $edge || $partition_x eq "" || abs(([$box xMin] + [$box xMax]) / 2.0 - $partition_x) > $dbu} {
    lappend misplaced [$bterm getName]
  }
}
verdict pins_phy [expr {[llength $misplaced] == 0 && $phy_count > 0}] \
  "$phy_count PHY pins, [llength $misplaced] not on their edge within 1 um of their partition's pin [lrange $misplaced 0 4]"

# MOVED PINS
# The ECO revision's ports of the moved quad reach their partition pins
# through stage flops, so they are matched to those pins by name. Each stands
# on the east edge south of the keep-out, and they keep the base's order:
# south to north as their partition pins run west to east.
if {$revision eq "eco"} {
  set quad [$block findInst $moved_quad]
  set misplaced {}
  set order {}
  foreach bterm $moved {
    set name [$bterm getName]
    set box [pin_box $bterm]
    set partition_pin [expr {$quad eq "NULL" ? "NULL" : [$quad findITerm [regsub {^phy_[ab]_(host|target)_} $name phy_]]}]
    if {[pin_edge $bterm] ne "east" || [$box yMax] > $keep_y0 || $partition_pin eq "NULL"} {
      lappend misplaced $name
      continue
    }
    set partition_box [$partition_pin getBBox]
    lappend order [list [expr {[$partition_box xMin] + [$partition_box xMax]}] [expr {[$box yMin] + [$box yMax]}] $name]
  }
  set unordered {}
  set previous ""
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry partition_x y name
    if {$previous ne "" && $y <= $previous} {
      lappend unordered $name
    }
    set previous $y
  }
  verdict pins_moved [expr {[llength $moved] > 0 && [llength $misplaced] == 0 && [llength $unordered] == 0}] \
    "[llength $moved] PHY pins of $moved_quad, [llength $misplaced] not on the east edge south of the keep-out\
    [lrange $misplaced 0 4], [llength $unordered] out of their partition pins' order [lrange $unordered 0 4]"
}
set misplaced {}
set west_ports [concat [port_names s_axi_*] [port_names status_*] [port_names scan_*] clk_core clk_axi rst_core_n rst_axi_n]
foreach name $west_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [pin_edge $bterm] ne "west"} {
    lappend misplaced $name
  }
}
verdict pins_west [expr {[llength $misplaced] == 0}] \
  "[llength $west_ports] AXI4-Lite, status, clock, reset and scan pins, [llength $misplaced] not on the west edge [lrange $misplaced 0 4]"

# NORTH GAP AND ECO CHANNEL
set target_top [[[dict get $partitions atarget] getBBox] yMax]
set partition_east [[[dict get $partitions btarget] getBBox] xMax]
set port_rows_bottom [expr {[$core yMax] - $port_buffer_rows * $row_step}]
set gap_cells {}
set channel_cells {}
set revision_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps $box [$die xMin] $target_top $partition_east $port_rows_bottom]} {
    lappend gap_cells [$inst getName]
  }
  if {[overlaps $box $partition_east [$die yMin] [$die xMax] $keep_y0]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops [string match SDF* [$master getName]]
    } elseif {$revision eq "eco" && [string match [dict get $target eco_cell_prefix]* [$inst getName]]} {
      incr revision_cells
    } else {
      lappend channel_cells [$inst getName]
    }
  }
}
verdict north_gap [expr {[llength $gap_cells] == 0}] \
  "[llength $gap_cells] cells in the north gap below the port buffer rows [lrange $gap_cells 0 4]"
# The ECO revision's own cells (repeaters, delay and port cells) may join
# the channel's region, which is kept for such changes.
verdict eco_channel [expr {[llength $channel_cells] == 0 && $spare_flops > 0}] \
  "$spare_flops spare flops east of the partitions,[expr {$revision eq "eco" ? " $revision_cells cells of the revision," : ""}]\
  [llength $channel_cells] other cells [lrange $channel_cells 0 4]"
