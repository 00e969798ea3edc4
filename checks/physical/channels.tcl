source checks/physical/layout_load.tcl
set channel_limit 12.0
set partition lane_quad

# PARTITIONS
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend quads $inst
  }
}
if {[llength $quads] != 4} {
  stop partitions "[llength $quads] $partition instances in [$block getName]"
}
say "partitions (um):"
foreach quad $quads {
  set box [$quad getBBox]
  say [format "  %-18s %-3s %8.2f %8.2f to %8.2f %8.2f" [$quad getName] [$quad getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# CHANNELS
# Two partitions side by side, with no third between them, face each other
# across a plain channel. Stacked ones face each other across the band, which
# holds the top's logic and memories and is reported, not judged.
proc between {quads first second axis} {
  foreach other $quads {
    if {$other eq $first || $other eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set c [$other getBBox]
    if {$axis eq "x" && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] \
        && [$c yMin] < min([$a yMax], [$b yMax]) && [$c yMax] > max([$a yMin], [$b yMin])} {
      return 1
    }
    if {$axis eq "y" && [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] \
        && [$c xMin] < min([$a xMax], [$b xMax]) && [$c xMax] > max([$a xMin], [$b xMin])} {
      return 1
    }
  }
  return 0
}

set channels 0
foreach first $quads {
  foreach second $quads {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set beside [expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    set above [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}]
    set names "[$first getName] to [$second getName]"
    if {$beside && $above} {
      if {[string compare [$first getName] [$second getName]] < 0} {
        verdict channel 0 "$names overlap"
      }
    } elseif {$beside && [$a xMax] <= [$b xMin] && ![between $quads $first $second x]} {
      set width [microns [expr {[$b xMin] - [$a xMax]}]]
      incr channels
      verdict channel [expr {$width <= $channel_limit}] \
        [format "%.2f um from %s, limit %.0f um" $width $names $channel_limit]
    } elseif {$above && [$a yMax] <= [$b yMin] && ![between $quads $first $second y]} {
      say [format "band %.2f um high from %s" [microns [expr {[$b yMin] - [$a yMax]}]] $names]
    }
  }
}
if {$channels == 0} {
  verdict channel 0 "no two partitions side by side"
}

finish "$channels plain channels between partitions in the $::env(PHYSICAL_STAGE) [$block getName]"
