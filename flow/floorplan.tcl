# Floorplan of margay_pqe

source flow/settings.tcl

read_physical
read_libraries SS
read_verilog $build_dir/synth/margay_pqe.v
link_design $design
bar_cells
read_constraints

# Measure the netlist, counting every flop as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_delta [expr {([$scan_master getWidth] - [$flop_master getWidth]) * [$scan_master getHeight] / 1e6}]
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]

# The outline is fixed by the processor's floorplan. Starting utilization
# is a result, reported against the 53% target.
set core_width $die_width
set core_height $die_height
set rows [expr {$core_height / $row_height}]
set taps [expr {$rows * ($core_width / (2 * $tap_distance) + 2) + 42.0 / $row_height * 8}]
set total [expr {$cell_area + $flops * $scan_delta + $taps * $tap_area + $macro_area}]
puts [format "Floorplan: cells %.1f um2, %d flops (+%.1f um2 as scan), about %.0f taps, macros %.1f um2" \
  $cell_area $flops [expr {$flops * $scan_delta}] $taps $macro_area]
puts [format "Floorplan: core %.3f x %.3f um at %.1f%%, against the %.0f%% target" \
  $core_width $core_height [expr {100.0 * $total / ($core_width * $core_height)}] [expr {100.0 * $target_utilization}]]

# Make the die, with the core at its edge
initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set map_banks [macros_of fakeram7_256x32]
set curve_banks [macros_of fakeram_256x64]
set pq_tables [macros_of fakeram_32x46]
if {[llength $map_banks] != 4 || [llength $curve_banks] != 2 || [llength $pq_tables] != 3} {
  error "Floorplan: expected 4 map banks, 2 curve banks and 3 PQ tables"
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / 1000.0}
}
proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / 1000.0}
}

# Place one macro, with its pins to the east (MY) or west (R0). The M4 pins
# sit on tracks when the macro's y is a multiple of the M4 pitch, so a macro
# on the north edge may stand up to one pitch below it.
proc put_macro {inst x y pins} {
  global m4_pitch
  set orientation [expr {$pins eq "east" ? "MY" : "R0"}]
  set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

set channel [expr {$channel_rows + 2 * $macro_halo}]
set map_channel [expr {$map_channel_rows + 2 * $macro_halo}]
set m4_pitch 0.048

# Every macro stands on the north edge, west to east in the order of the
# data flow. With the core less than twice a macro's height, macros on both
# edges would leave no band clear from west to east, so the south band is
# kept free for the datapath. Facing pairs share a pin channel, and backs
# abut. A map channel serves about 150 pins and the curve channel 278, so
# only the map channels are narrower than the curve channel.
set x [expr {$channel_rows + $macro_halo}]

# Map banks, two facing pairs
foreach {left right} $map_banks {
  put_macro $left $x [expr {$core_height - [height_of $left]}] east
  set x [expr {$x + [width_of $left] + $map_channel}]
  put_macro $right $x [expr {$core_height - [height_of $right]}] west
  set x [expr {$x + [width_of $right]}]
}

# Curve banks, one facing pair
lassign $curve_banks left right
put_macro $left $x [expr {$core_height - [height_of $left]}] east
set x [expr {$x + [width_of $left] + $channel}]
put_macro $right $x [expr {$core_height - [height_of $right]}] west
set x [expr {$x + [width_of $right]}]

# PQ tables stacked against the back of the odd curve bank, pins east,
# with a small gap because their edge supply shapes on M4 break the
# spacing rule when they abut
set y [expr {$core_height + $macro_stack_gap}]
foreach table $pq_tables {
  set y [expr {floor(($y - $macro_stack_gap - [height_of $table]) / $m4_pitch + 1e-6) * $m4_pitch}]
  put_macro $table $x $y east
}
set pq_x1 [expr {$x + [width_of [lindex $pq_tables 0]]}]
if {$pq_x1 > $core_width - $channel_rows - $macro_halo} {
  error "Floorplan: PQ tables end at $pq_x1 um, too close to the east edge"
}

# Cut rows under the halos and add the taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
