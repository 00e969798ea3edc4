# OUTLINE
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * (1 + $placement_growth) + $memory_area}]
set core_area [expr {$placed_area / $target_utilization}]

# The outline is fixed at RTL freeze (die_size). The core lies core_margin
# inside it. The die height that this netlist alone would call for, at
# aspect_ratio with its core at target_utilization, is reported beside it:
# (r h - 2 m) (h - 2 m) = core area, solved for h.
set r $aspect_ratio
set m $core_margin
set exact_height [expr {(2 * $m * ($r + 1) + sqrt(4 * $m ** 2 * ($r + 1) ** 2 - 4 * $r * (4 * $m ** 2 - $core_area))) / (2 * $r)}]
lassign $die_size die_width die_height
if {abs($die_height / (2 * $row_height) - round($die_height / (2 * $row_height))) > 1e-6
    || abs($die_width / $site_width - round($die_width / $site_width)) > 1e-6} {
  error "die_size $die_size is not on two rows in height and on the site in width"
}
set core_box [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_bottom_layer-$top_routing_layer \
  -clock $clock_bottom_layer-$top_routing_layer

set report [open $build_dir/reports/2_floorplan_outline.rpt w]
puts $report [format "standard cells after the scan swap  %10.1f um2" $cell_area]
puts $report [format "placement growth allowance          %10.1f %%" [expr {100 * $placement_growth}]]
puts $report [format "memories                            %10.1f um2" $memory_area]
puts $report [format "placed area estimate                %10.1f um2" $placed_area]
puts $report [format "target utilization                  %10.1f %%" [expr {100 * $target_utilization}]]
puts $report [format "core area needed                    %10.1f um2" $core_area]
puts $report [format "die height that the netlist needs   %10.3f um" $exact_height]
puts $report [format "die, fixed                          %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                                %.3f %.3f %.3f %.3f um" {*}$core_box]
set fixed_core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m)}]
puts $report [format "core area                           %10.1f um2" $fixed_core_area]
puts $report [format "utilization of the placed estimate  %10.1f %%" [expr {100 * $placed_area / $fixed_core_area}]]
close $report

# LANE COLUMNS
# Lane i owns a quarter of the core's width, from west to east, on both edges.
set lanes [llength [bus_bits phy_rx_valid 1 0]]
lassign $core_box core_left core_bottom core_right core_top
set column_width [expr {($core_right - $core_left) / $lanes}]

# PHY EDGE
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  foreach bus {phy_rx_data phy_rx_valid phy_tx_data phy_tx_valid phy_tx_elec_idle} {
    lappend pins {*}[bus_bits $bus $lanes $lane]
  }
  set west [expr {$core_left + $lane * $column_width}]
  place_pin_row $pins $pin_layer south $west [expr {$west + $column_width}]
}

# TOP-FACING EDGE
# The register bus, the clock, the reset and scan share the middle of the edge,
# and each lane's stream pins stand over its column on either side of them.
set lane_buses {
  xbar_rx_word xbar_rx_valid xbar_fill xbar_inject_fill
  xbar_tx_valid xbar_tx_inject xbar_tx_word xbar_tx_cmd
}
set lane_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  foreach bus $lane_buses {
    lappend pins {*}[bus_bits $bus $lanes $lane]
  }
  lappend lane_pins $pins
}
set bterm_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set middle_west_pins [lsearch -all -inline -glob $bterm_names reg_req_*]
set middle_east_pins [concat rst_core_n scan_en \
  [lsearch -all -inline -glob $bterm_names scan_in*] \
  [lsearch -all -inline -glob $bterm_names scan_out*] \
  [lsearch -all -inline -glob $bterm_names reg_rsp_*]]

set north_count [expr {[llength [concat {*}$lane_pins]] + [llength $middle_west_pins] + [llength $middle_east_pins] + 1}]
set spacing [expr {($core_right - $core_left) / $north_count}]
set middle [expr {($core_left + $core_right) / 2}]
set middle_west [expr {$middle - (0.5 + [llength $middle_west_pins]) * $spacing}]
set middle_east [expr {$middle + (0.5 + [llength $middle_east_pins]) * $spacing}]

place_pin_row $middle_west_pins $pin_layer north $middle_west [expr {$middle - 0.5 * $spacing}]
place_pin_row clk_core $pin_layer north [expr {$middle - 0.5 * $spacing}] [expr {$middle + 0.5 * $spacing}]
place_pin_row $middle_east_pins $pin_layer north [expr {$middle + 0.5 * $spacing}] $middle_east

for {set lane 0} {$lane < $lanes} {incr lane} {
  set west [expr {max($core_left + $lane * $column_width, $lane < $lanes / 2 ? $core_left : $middle_east)}]
  set east [expr {min($core_left + ($lane + 1) * $column_width, $lane < $lanes / 2 ? $middle_west : $core_right)}]
  place_pin_row [lindex $lane_pins $lane] $pin_layer north $west $east
}

# SKEW BUFFER MEMORIES
# Each lane's memory stands at the east side of its column in R0, so its pins
# on the west edge face the lane's receive pipeline, which runs through the
# rest of the column from the PHY edge to the top-facing edge. It sits halfway
# up, on a y that is both a row boundary and an M4 track for its pins.
set report [open $build_dir/reports/2_floorplan_macros.rpt w]
set memories [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
if {[llength $memories] != $lanes} {
  error "expected $lanes skew buffer memories, found [llength $memories]"
}
set placed_lanes {}
foreach memory $memories {
  if {![regexp $sram_lane_pattern [$memory getName] -> lane]} {
    error "no lane in the name of [$memory getName]"
  }
  lappend placed_lanes $lane
  set master [$memory getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set column_east [expr {$core_left + ($lane + 1) * $column_width}]
  set x [snap_down [expr {$column_east - [lindex $macro_halo 0] - $width}] $site_width $core_left]
  set y [snap_down [expr {($core_bottom + $core_top - $height) / 2}] $macro_y_grid]
  place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0 -exact
  puts $report [format "%-60s lane %d  (%.3f, %.3f)  R0  pins west" [$memory getName] $lane $x $y]
}
close $report
if {[llength [lsort -unique $placed_lanes]] != $lanes} {
  error "the memories do not name each lane once: $placed_lanes"
}
