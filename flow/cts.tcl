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

# Find each memory's clock gate, place it beside the memory's clock pin,
# and drive the pin through a buffer of its own. On its own, the gate
# would drive the large macro pin with a slew far past the clock limit.
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "Clock tree: [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  if {[[[$gate findITerm CLK] getNet] getName] ne "clk"} {
    error "Clock tree: the gate [$gate getName] of [$inst getName] is clocked by [[[$gate findITerm CLK] getNet] getName], not clk"
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list [$inst getName]/clk] \
    -buffer_name ${name}_clk -net_name ${name}_clk -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  lappend memories [list $inst $gate]
}
detailed_placement
puts "Clock tree: [llength $memories] memory clock gates placed beside their memories"

# Take the gates off clk where the tree is not to build their branches
if {$memory_clock_feed eq "root"} {
  foreach pair $memories {
    [[lindex $pair 1] findITerm CLK] disconnect
  }
  puts "Clock tree: memory clock gates taken off clk, to be fed by $memory_clock_feed"
}

# Build both trees from the same buffers, bounded in skew so that the
# builder does not trade skew for slack. The spare flops are sinks of the
# tree like any register.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Check that every spare flop hangs on a leaf of its domain, and keep it
# from every later change
set spare_leaves {}
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [clock_path_of $net] port gate
  set driver [[$net getFirstOutput] getInst]
  if {[llength [$net getBTerms]] > 0 || $gate ne "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "Clock tree: spare flop [$inst getName] is on [$net getName], not on an ungated leaf"
  }
  $inst setDoNotTouch 1
  dict set spare_leaves [$inst getName] [$net getName]
  puts "Clock tree: spare flop [$inst getName] on $port leaf [$net getName]"
}
puts "Clock tree: [dict size $spare_leaves] spare flops on [llength [lsort -unique [dict values $spare_leaves]]] ungated leaves"

# Fill the flops' leaves into the spare list of the placement
set input [open $build_dir/spares_placed.csv]
set output [open $build_dir/spares.csv w]
set lines [split [string trimright [read $input] "\n"] "\n"]
puts $output [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  set fields [split $line ","]
  if {[lindex $fields 1] eq "flop"} {
    lset fields 10 [dict get $spare_leaves [lindex $fields 2]]
  }
  puts $output [join $fields ","]
}
close $input
close $output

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
    lassign [clock_path_of $net] source gate
    if {$source eq $port && $gate eq ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Feed the gates from a branch of their own at the root: a buffer beside
# the register tree's root buffer, on the port's net, with a tree of its
# own to the gates, delayed until each memory arrives just ahead of the
# earliest register that drives its pins
proc memory_clock_leads {memories} {
  set worst_fast -1e9
  set worst_slow -1e9
  foreach pair $memories {
    set inst [lindex $pair 0]
    set name [$inst getName]
    set inputs [get_pins -quiet "$name/ce_in $name/we_in $name/addr_in* $name/wd_in*"]
    set clocks {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell ne "" && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
        lappend clocks [get_pins [get_full_name $cell]/CLK]
      }
    }
    set clocks [lsort -unique $clocks]
    set fast [memory_pin_arrival [get_pins $name/clk] FF]
    set slow [memory_pin_arrival [get_pins $name/clk] SS]
    set earliest [tcl::mathfunc::min {*}[lmap pin $clocks {memory_pin_arrival $pin FF}]]
    set sum 0.0
    foreach pin $clocks {
      set sum [expr {$sum + [memory_pin_arrival $pin SS]}]
    }
    set worst_fast [expr {max($worst_fast, $fast - $earliest)}]
    set worst_slow [expr {max($worst_slow, $slow - $sum / [llength $clocks])}]
  }
  list $worst_fast $worst_slow
}

# Take out a buffer put in front of a pin, joining the pin to the
# buffer's input net again
proc take_out_buffer {name pin} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set inner [[$buffer getFirstOutput] getNet]
  set outer [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $outer
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
}

if {$memory_clock_feed eq "root"} {
  set port_net [$block findNet clk]
  set tree_root ""
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tree_root [$iterm getInst]
    }
  }
  if {$tree_root eq ""} {
    error "Clock tree: no root buffer on clk"
  }
  lassign [$tree_root getLocation] rx ry
  set place [list [expr {$rx / 1000.0}] [expr {$ry / 1000.0}]]
  foreach pair $memories {
    [[lindex $pair 1] findITerm CLK] connect $port_net
  }
  set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap pair $memories {list [[lindex $pair 1] getName]/CLK}] \
    -buffer_name memory_clk_root -net_name memory_clk -location $place]
  set root [$block findInst [get_full_name $root]]
  set branch [[$root getFirstOutput] getNet]
  clock_tree_synthesis -clk_nets [list [$branch getName]] -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
  set_propagated_clock [all_clocks]

  # Size up the branch's buffers. The builder drives the gates' clock pins
  # with slews near 90 ps, which the gates pass on to the memories.
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match *memory_clk* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    replace_cell [get_cells [$inst getName]] $memory_branch_buffer
    incr sized
  }
  estimate_parasitics -placement
  lassign [memory_clock_leads $memories] fast slow
  puts [format "Clock tree: memory branch built, %d buffers sized to %s, latest memory %+.1f ps from its earliest driver at FF, %+.1f ps from their mean at SS" \
    $sized $memory_branch_buffer $fast $slow]

  # Delay the branch at its root, a buffer at a time, taking the slowest
  # buffer that keeps every memory ahead of its earliest driver at FF
  set step 0
  while {$step < 12} {
    set kept ""
    foreach cell $memory_delay_buffers {
      set delay [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list [$root getName]/A] \
        -buffer_name memory_clk_delay_[expr {$step + 1}] -net_name memory_clk_delay_[expr {$step + 1}] -location $place]]
      estimate_parasitics -placement
      lassign [memory_clock_leads $memories] next_fast next_slow
      if {$next_fast <= -$memory_clock_margin} {
        set kept $cell
        break
      }
      take_out_buffer $delay [$root findITerm A]
      estimate_parasitics -placement
    }
    if {$kept eq ""} break
    incr step
    set fast $next_fast
    set slow $next_slow
    puts [format "Clock tree: delay buffer %d of the memory branch %s, latest memory %+.1f ps at FF, %+.1f ps at SS" $step $kept $fast $slow]
  }
}

# Name the net that feeds each gate
foreach pair $memories {
  lassign $pair inst gate
  set net [[$gate findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  set sinks [llength [$net getITerms]]
  puts [format "Clock tree: gate %s fed by %s from %s, %d pins on the net" [$gate getName] [$net getName] [$driver getName] $sinks]
}

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Delay the axi_clk tree at its root towards the mean arrival of clk,
# because the synchronous paths between the two clocks need small skew for
# hold. Each step adds one buffer after the port while that brings the
# means closer.
set clk_mean [mean_clock_arrival clk SS]
set axi_mean [mean_clock_arrival axi_clk SS]
puts [format "Clock tree: mean arrival at SS, clk %.1f ps, axi_clk %.1f ps" $clk_mean $axi_mean]
set root_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
for {set step 1} {$step <= 12} {incr step} {
  set delay [get_full_name [insert_buffer -buffer_cell $clock_delay_buffer -net [$root_net getName] \
    -buffer_name axi_clk_delay_$step -net_name axi_clk_delay_$step]]
  estimate_parasitics -placement
  set mean [mean_clock_arrival axi_clk SS]
  if {abs($clk_mean - $mean) >= abs($clk_mean - $axi_mean)} {
    set delay_inst [[ord::get_db_block] findInst $delay]
    set inner [[$delay_inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$inner getITerms] {
      if {[$iterm getInst] ne $delay_inst} {
        lappend loads $iterm
      }
    }
    foreach load $loads {
      $load disconnect
      $load connect $root_net
    }
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $inner
    estimate_parasitics -placement
    break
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
report_clock_groups $build_dir/cts_leaves.txt "Clock tree"
report_memory_clocks $build_dir/cts_memory_clocks_built.txt "Clock tree, built"
report_memory_hold $build_dir/cts_memory_hold.txt "Clock tree, before repair"
# Stop here when only the tree is tried
if {[info exists ::env(CTS_TRIAL)]} {
  exit
}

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
