# FANOUT OF A DATABASE
# Writes, for the run records, the largest fanout on each kind of net of the
# database in $FANOUT_DB: clock nets (loads on clock pins), the scan-enable
# tree (loads on SE pins) and every other signal net, with the five largest
# nets of that last kind and their drivers. A load is an input pin of a cell,
# a memory or a partition, or an output port. It is a figure for the
# specification's design rules; sign-off judges the limit itself.
#   FANOUT_DB=build/lane_quad/8_final.odb openroad -exit -no_init runs/scripts/fanout.tcl
if {![info exists ::env(FANOUT_DB)] || ![file exists $::env(FANOUT_DB)]} {
  error "FANOUT_DB names no database"
}
read_db $::env(FANOUT_DB)
set block [ord::get_db_block]
set largest [dict create clock {0 {}} scan_enable {0 {}} other {0 {}}]
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set loads 0
  set pins [dict create]
  set driver "port"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      dict incr pins [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set kind other
  if {[dict exists $pins CLK] || [dict exists $pins clk]} {
    set kind clock
  } elseif {[dict exists $pins SE]} {
    set kind scan_enable
  }
  if {$loads > [lindex [dict get $largest $kind] 0]} {
    dict set largest $kind [list $loads [$net getName]]
  }
  if {$kind eq "other"} {
    lappend others [list $loads [$net getName] $driver]
  }
}
puts "database $::env(FANOUT_DB)"
dict for {kind entry} $largest {
  puts [format "%-12s largest fanout %4d  %s" $kind {*}$entry]
}
puts "largest other nets:"
foreach entry [lrange [lsort -integer -decreasing -index 0 $others] 0 4] {
  puts [format "  %4d  %-60s driven by %s" {*}$entry]
}
