# Clock tree of margay_pqe

source flow/settings.tcl
read_corners
read_db $build_dir/placed.odb
bar_cells
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, where the trunks will run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the memories' clock gates off clk before the tree is built. The
# builder would otherwise give each memory a tree of its own, clocked well
# ahead of the registers that it talks to.
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "Clock tree: [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  if {[[$gate_clock getNet] getName] ne "clk"} {
    error "Clock tree: the gate [$gate getName] of [$inst getName] is clocked by [[$gate_clock getNet] getName], not clk"
  }
  lappend memories [list $inst $gate]
  $gate_clock disconnect
}
puts "Clock tree: [llength $memories] memory clock gates taken off clk"

# Build both trees from the same buffers, bounded in skew so that the
# builder does not trade skew for slack
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Find the leaf nets of the ungated tree of a clock port, whose drivers
# reach the port through buffers alone
proc ungated_leaf_nets {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set registers 0
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    set driver $inst
    while {1} {
      set up [[$driver findITerm A] getNet]
      if {[llength [$up getBTerms]] > 0} {
        if {[[lindex [$up getBTerms] 0] getName] eq $port} {
          lappend leaves $net
        }
        break
      }
      set source [$up getFirstOutput]
      if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
      set driver [$source getInst]
    }
  }
  return $leaves
}

# Feed each memory's clock gate from the tree, memory_gate_levels nets
# above the nearest leaf net of the ungated register tree, place the gate
# beside the memory's clock pin, and drive the pin through a buffer of the
# leaf buffer's size. On its own, the gate would drive the large macro pin
# with a slew far past the clock limit. Fed from the net just above the
# leaf, the gate and buffer put the memory 40 to 47 ps behind the registers
# that drive its inputs at SS; one net higher, the memory arrives with them.
set leaves [ungated_leaf_nets clk]
puts "Clock tree: [llength $leaves] ungated leaf nets of clk"
foreach pair $memories {
  lassign $pair inst gate
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  for {set level 1} {$level < $memory_gate_levels} {incr level} {
    set driver [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set feed [[$driver findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $feed
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [list [$inst getName]/clk] \
    -buffer_name ${name}_clk -net_name ${name}_clk
  puts [format "Clock tree: gate %s of %s fed beside %s, %.1f um away" [$gate getName] [$inst getName] \
    [$leaf_driver getName] [expr {$best_distance / 1000.0}]]
}

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Delay the axi_clk tree at its root until its registers' mean arrival
# meets that of clk, because the synchronous paths between the two clocks
# need small skew for hold. Each step adds one buffer after the port.
set clk_mean [mean_clock_arrival clk SS]
set axi_mean [mean_clock_arrival axi_clk SS]
puts [format "Clock tree: mean arrival at SS, clk %.1f ps, axi_clk %.1f ps" $clk_mean $axi_mean]
set root_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
set step_delay $clock_delay_estimate
set step 0
while {$clk_mean - $axi_mean > $step_delay / 2 && $step < 12} {
  incr step
  insert_buffer -buffer_cell $clock_delay_buffer -net [$root_net getName] \
    -buffer_name axi_clk_delay_$step -net_name axi_clk_delay_$step
  estimate_parasitics -placement
  set mean [mean_clock_arrival axi_clk SS]
  set step_delay [expr {$mean - $axi_mean}]
  if {$step_delay <= 0} {
    error "Clock tree: a delay buffer on axi_clk made it no later"
  }
  set axi_mean $mean
  puts [format "Clock tree: %d delay buffers on axi_clk, mean arrival %.1f ps" $step $axi_mean]
}
read_constraints
estimate_parasitics -placement

# Report the trees before repair
foreach clock {clk axi_clk} {
  report_clock_latency -clock $clock > $build_dir/cts_latency_$clock.txt
}
report_clock_skew > $build_dir/cts_skew.txt

# Repair setup at SS, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack by clock and corner
set handle [open $build_dir/cts_report.txt w]
report_clock_slack $handle "Clock tree" max
report_clock_slack $handle "Clock tree" min
close $handle
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/cts_setup.txt
report_memory_clocks $build_dir/cts_memory_clocks.txt "Clock tree"
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/cts_hold.txt
save_stage cts
