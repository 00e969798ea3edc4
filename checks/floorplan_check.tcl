set design $::env(DESIGN)
set database $::env(CHECK_DB)
source flow/settings/platform.tcl
source flow/settings/$design.tcl

# TARGETS
set targets {
  lane_quad {
    utilization {51.0 55.0}
    top_layer M6
    supply_layer M6
    chains {clk_core {0 1 2 3}}
  }
  alavus_xbar {
    utilization {0.0 100.0}
    top_layer M7
    supply_layer M7
    chains {clk_core {16 17 18} clk_axi {19}}
    keep_out 25.0
    channel 12.0
    eco_moved_quad u_quad_b_target
    eco_cell_prefix eco_phy_
  }
}
if {![dict exists $targets $design]} {
  error "no floorplan targets for $design"
}
set target [dict get $targets $design]

# The ECO revision (CHECK_REVISION=eco) keeps the targets of its base, except
# for the PHY pins of the quad that it moves and for its own cells.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
if {$revision ni {"" eco} || ($revision eq "eco" && ![dict exists $target eco_moved_quad])} {
  error "no floorplan targets for revision '$revision' of $design"
}

# DATABASE
if {![file readable $database]} {
  error "$database is missing"
}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $memory_masters {
    read_lef $lef_dir/$master.lef
  }
  # A test case can bring its own partition abstract.
  if {[info exists ::env(CHECK_BLOCK_LEFS)]} {
    set block_lefs $::env(CHECK_BLOCK_LEFS)
  } else {
    set block_lefs [lmap hardened $hardened_blocks {string cat build/$hardened/views/$hardened.lef}]
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [[lindex $pins 0] getBBox]
}

proc pin_edge {bterm} {
  global die
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc port_names {pattern} {
  set block [ord::get_db_block]
  lsort -dictionary [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]
}

proc is_filler {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

# UTILIZATION
# The band is a placement target. A routed or finished database also holds
# clock tree and hold cells, and decap and fill (one LEF class, left out
# here), so its figure is printed without a verdict. check-utilization judges
# the finished partition against the hand-off's limit.
set used 0.0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
lassign [dict get $target utilization] low high
if {$spacers == 0} {
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f %% of the core, target %.0f to %.0f %%" $utilization $low $high]
} else {
  puts [format "utilization: %.1f %% of the core without %d decap and fill cells, not judged past placement\
    (placement target %.0f to %.0f %%)" $utilization $spacers $low $high]
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
verdict routing_layer [expr {$top_routing_layer eq $top_layer}] \
  "the flow routes up to $top_routing_layer, target $top_layer"
set block_layer [$block getMaxRoutingLayer]
set block_layer_name [expr {$block_layer > 0 ? [[$tech findRoutingLayer $block_layer] getName] : "none"}]
verdict routing_layer_database [expr {$block_layer_name eq $top_layer}] \
  "the database routes up to $block_layer_name"
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] ports above $top_layer [lrange $high_pins 0 4]"
set supply_layer [dict get $target supply_layer]
verdict supply_pin_layer [expr {$supply_pin_layer eq $supply_layer}] \
  "supply pins on $supply_pin_layer, target $supply_layer"

# MACRO LEGALITY
set site_master [lindex [lmap lib [[ord::get_db] getLibs] {
  expr {[$lib findSite $site] ne "NULL" ? [$lib findSite $site] : [continue]}
}] 0]
set site_step [$site_master getWidth]
set row_step [$site_master getHeight]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set faults {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_step != 0 || ([$box yMin] - [$core yMin]) % $row_step != 0} {
    lappend faults "off the site grid"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  verdict macro_legal [expr {[llength $faults] == 0}] \
    "$name at ([microns [$box xMin]], [microns [$box yMin]]) [$macro getOrient] [join $faults {, }]"
}

# SCAN CHAINS
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Buffers and inverters that repair puts on a chain are walked through.
proc next_scan_input {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$port in [$current getBTerms]} {
      return 1
    }
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return 0
}

set chained {}
set chain_targets [dict get $target chains]
verdict chain_settings [expr {$scan_chains eq $chain_targets}] \
  "the flow stitches {$scan_chains}, target {$chain_targets}"
dict for {clock indexes} $chain_targets {
  foreach index $indexes {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      verdict chain_$index 0 "no scan_in\[$index\] or scan_out\[$index\] port"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set fault ""
    while {1} {
      set inputs [next_scan_input $net]
      if {[llength $inputs] == 0} {
        break
      }
      if {[llength $inputs] > 1} {
        set fault "a fork after $length flops"
        break
      }
      set flop [[lindex $inputs 0] getInst]
      if {[dict exists $chained [$flop getName]]} {
        set fault "a loop at [$flop getName]"
        break
      }
      dict set chained [$flop getName] $index
      dict set clocks [clock_source [$flop findITerm CLK]] 1
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set fault "[$flop getName] drives nothing"
        break
      }
    }
    if {$fault eq "" && ![reaches_port $net $scan_out]} {
      set fault "it does not end at scan_out\[$index\]"
    }
    if {$fault eq "" && [dict keys $clocks] ne [list $clock]} {
      set fault "clocks [dict keys $clocks]"
    }
    if {$fault eq "" && $length == 0} {
      set fault "no flops"
    }
    verdict chain_$index [expr {$fault eq ""}] "$length flops on $clock $fault"
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
verdict chain_coverage [expr {[llength $loose] == 0}] \
  "[dict size $chained] scan flops on chains, [llength $loose] off them [lrange $loose 0 4]"
set unswapped [lmap inst [$block getInsts] {
  expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
verdict scan_swap [expr {[llength $unswapped] == 0}] \
  "[llength $unswapped] flops without scan [lrange $unswapped 0 4]"

# DESIGN RULES
source checks/floorplan_check_$design.tcl

if {$failures > 0} {
  error "$failures floorplan and scan checks failed"
}
