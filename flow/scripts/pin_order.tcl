read_db $::env(BUILD)/8_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY EDGE
# Each pin goes to the edge that its shape touches, and the pins of an edge are
# listed counterclockwise from the lower left corner.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
      lappend pins [list south $x $layer $x $y [$bterm getName]]
    } elseif {[$box xMax] >= [$die xMax]} {
      lappend pins [list east $y $layer $x $y [$bterm getName]]
    } elseif {[$box yMax] >= [$die yMax]} {
      lappend pins [list north [expr {-$x}] $layer $x $y [$bterm getName]]
    } elseif {[$box xMin] <= [$die xMin]} {
      lappend pins [list west [expr {-$y}] $layer $x $y [$bterm getName]]
    } else {
      error "pin [$bterm getName] does not touch an edge of the die"
    }
  }
}

set out [open $::env(PIN_ORDER) w]
puts $out [format "# %-6s %-6s %10s %10s  %s" edge layer x_um y_um pin]
foreach edge {south east north west} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge key layer x y name
    puts $out [format "%-8s %-6s %10.3f %10.3f  %s" $edge $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
  }
}
close $out
