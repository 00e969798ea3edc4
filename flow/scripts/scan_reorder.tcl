# Chains are stitched by location before the tree exists, so neighbours in a
# chain often sit on different leaves, and each such link needed hold cells
# for the skew between the two leaves. Once the tree is built, each chain keeps
# its flops, its first and its last flop, and takes its leaves one after the
# other, in the order in which the placement stitching reached them.
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# The flop whose scan input a net reaches, directly or through buffers that
# placement repair put on the link (at the top, a link can cross a die). Only
# buffers are followed, at most four deep (none for the port's own net), and
# a link that reaches two scan inputs is an error.
proc scan_successor {net {depth_limit 4}} {
  set frontier [list $net]
  for {set depth 0} {$depth <= $depth_limit} {incr depth} {
    set found {}
    set next {}
    foreach each $frontier {
      foreach iterm [$each getITerms] {
        if {[$iterm getMTerm] eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
          lappend ::link_buffers $inst
        }
      }
    }
    if {[llength $found] > 1} {
      error "[$net getName] reaches [llength $found] scan inputs"
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    set frontier [lsearch -all -inline -not -exact $next NULL]
  }
  return ""
}

set ::link_buffers {}
set report [open $build_dir/reports/6_cts_scan.rpt w]
set leaf_report [open $build_dir/reports/6_cts_scan_leaves.rpt w]
dict for {clock chain_ports} $scan_chains {
  foreach index $chain_ports {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # CHAIN AS STITCHED
    # At the top, scan_in reaches its first flop through a port buffer.
    set head [$scan_in getNet]
    while {[scan_successor $head 0] eq ""} {
      set buffers [lmap iterm [$head getITerms] {
        expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
      }]
      if {[llength $buffers] != 1} {
        error "scan_in\[$index\] reaches no scan input"
      }
      set head [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
    }
    set chain {}
    set inst [scan_successor $head 0]
    while {$inst ne ""} {
      lappend chain $inst
      set inst [scan_successor [[$inst findITerm QN] getNet]]
    }
    set count [llength $chain]
    if {$count < 2} {
      error "scan_in\[$index\] reaches $count flops"
    }
    set last_net [[[lindex $chain end] findITerm QN] getNet]

    # LEAVES IN STITCHING ORDER
    # A leaf's place is the mean position of its flops in the stitched chain.
    # The first flop's leaf comes first and the last flop's leaf last, and the
    # last flop itself ends the chain, even where it shares the first leaf.
    set last_flop [lindex $chain end]
    set members [dict create]
    set position_sum [dict create]
    set position 0
    foreach inst [lrange $chain 0 end-1] {
      set leaf [[leaf_net $inst] getName]
      dict lappend members $leaf $inst
      dict incr position_sum $leaf $position
      incr position
    }
    set first_leaf [[leaf_net [lindex $chain 0]] getName]
    set last_leaf [[leaf_net $last_flop] getName]
    set keyed {}
    dict for {leaf flops} $members {
      set key [expr {double([dict get $position_sum $leaf]) / [llength $flops]}]
      if {$leaf eq $first_leaf} {
        set key -1
      } elseif {$leaf eq $last_leaf} {
        set key $count
      }
      lappend keyed [list $leaf $key]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $keyed] {
      lappend ordered {*}[dict get $members [lindex $entry 0]]
    }
    lappend ordered $last_flop

    # STITCH AGAIN
    set changes_before 0
    set changes_after 0
    for {set i 1} {$i < $count} {incr i} {
      if {[leaf_net [lindex $chain $i]] ne [leaf_net [lindex $chain [expr {$i - 1}]]]} {
        incr changes_before
      }
      if {[leaf_net [lindex $ordered $i]] ne [leaf_net [lindex $ordered [expr {$i - 1}]]]} {
        incr changes_after
      }
    }
    set previous $head
    foreach inst $ordered {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The last flop stays, so the chain's end, a port or a buffer, keeps its net.
    if {$previous ne $last_net} {
      error "chain $index no longer ends on [[lindex $chain end] getName]"
    }
    puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $index $clock $count \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    puts $leaf_report [format "chain %2d  %5d leaves  leaf changes %5d as stitched, %5d reordered" $index \
      [dict size $members] $changes_before $changes_after]
  }
}

# A buffer that only carried a link that the new order no longer has drives
# nothing: remove it, and any buffer that then drives nothing in turn. Its
# pins are disconnected first, and its output net goes once it is empty.
set removed 0
set candidates [lsort -unique [lmap inst $::link_buffers {$inst getName}]]
while {[llength $candidates]} {
  set again {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    puts $leaf_report "removed $name, which drove no load after stitching"
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
          lappend again [$driver getName]
        }
      }
    }
  }
  set candidates [lsort -unique $again]
}
puts $leaf_report "buffers removed from links: $removed"
close $report
close $leaf_report
