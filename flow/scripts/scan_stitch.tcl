proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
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

proc chain_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no scan chains"
  }
  dict lappend scan_flops $clock $inst
}

# ORDER BY LOCATION
# Each clock's flops are cut into as many slices across scan_slice_axis as it
# has chains, of equal counts. A chain leaves its scan_in pin along the long
# side of its slice through one half, snaking across strips of
# scan_strip_height, and comes back through the other half to end near its
# scan_out pin.
set strip [expr {round($scan_strip_height * $dbu)}]
set report [open $build_dir/reports/4_gpl_scan.rpt w]
dict for {clock chain_ports} $scan_chains {
  set slice_index [expr {$scan_slice_axis eq "x" ? 1 : 2}]
  set flops [lsort -integer -index $slice_index [lmap inst [dict get $scan_flops $clock] {
    list $inst {*}[$inst getLocation]
  }]]
  set count [llength $flops]
  set chain_count [llength $chain_ports]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [lindex $chain_ports $chain]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set slice [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    set xs [lsort -integer [lmap entry $slice {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $slice {lindex $entry 2}]]
    set along [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set across [expr {3 - $along}]
    set spans [list {} $xs $ys]
    set pin [[lindex [$scan_in getBPins] 0] getBBox]
    set pin_along [expr {$along == 1 ? ([$pin xMin] + [$pin xMax]) / 2 : ([$pin yMin] + [$pin yMax]) / 2}]
    set span [lindex $spans $along]
    set outward [expr {2 * $pin_along <= [lindex $span 0] + [lindex $span end] ? 1 : -1}]
    set cross_spans [lindex $spans $across]
    set median [lindex $cross_spans [expr {[llength $cross_spans] / 2}]]

    set keyed {}
    foreach entry $slice {
      set distance [expr {$outward * [lindex $entry $along]}]
      set strip_index [expr {($distance - $outward * $pin_along) / $strip}]
      set cross [lindex $entry $across]
      set snake [expr {$strip_index % 2 == 0 ? $cross : -$cross}]
      if {$cross < $median} {
        lappend keyed [list [lindex $entry 0] 0 $strip_index $snake]
      } else {
        lappend keyed [list [lindex $entry 0] 1 [expr {-$strip_index}] [expr {-$snake}]]
      }
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]

    # STITCH
    set previous [$scan_in getNet]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [chain_net [$inst findITerm QN]]
    }

    # PORT BUFFER
    # The last flop also drives logic. Where the flow adds no port buffers, the
    # chain reaches its port through a buffer of its own beside that flop.
    if {[info exists scan_out_buffer]} {
      set last [lindex $ordered end 0]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_$index"]
      [$buffer findITerm Y] connect $previous
    }

    # The port was tied low in the netlist. Its tie is removed once it drives nothing.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {[llength $loads] == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $index $clock [llength $ordered] \
      [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
  }
}
close $report
