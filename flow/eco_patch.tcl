# Functional ECO of margay_pqe

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
source $eco_dir/cones.tcl
read_corners
read_db $build_dir/final.odb
bar_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the release database"
  }
  return $inst
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]] ||
        [string match {ICG*} [$master getName]] || [string match {DHL*} [$master getName]] || [string match {DLL*} [$master getName]]}
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc output_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Remember every cell's master and every net's terminals
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  lsort $names
}
set old_terminals {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_terminals [$net getName] [terminals $net]
}

# Find the release's fan-in cones of the changed registers, up to
# registers, memories and ports
set old_cone {}
set stack {}
foreach entry $eco_registers {
  set register [find_instance [lindex $entry 0]]
  lappend stack [[$register findITerm D] getNet]
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set driver [net_driver $net]
  if {$driver eq "" || [is_sequential $driver]} continue
  if {[dict exists $old_cone [$driver getName]]} continue
  dict set old_cone [$driver getName] $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
}
puts "ECO: the release's cones hold [dict size $old_cone] cells"

# Count the loads that a net gives to the release's cones, buffers of a
# tree that passes through them aside
proc cone_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $::old_cone [$inst getName]] && ![is_buffer $inst]} {
      incr count
    }
  }
  return $count
}

# Map each input of the new cones to a net of the release. A register
# output is taken from the buffer of its tree that fed the release's cones,
# so that the new cells load the same branch.
set input_nets {}
foreach entry $eco_inputs {
  lassign $entry name kind source pin
  if {$kind ne "register"} {
    error "ECO: input $name of the new cones comes from $kind $source, which this ECO does not connect"
  }
  set register [find_instance $source]
  set iterm [$register findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: register $source has no connected pin $pin in the release database"
  }
  set best [$iterm getNet]
  set best_loads [cone_loads $best]
  set queue [list $best]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![is_buffer $inst]} continue
      foreach out [output_iterms $inst] {
        set next [$out getNet]
        if {$next eq "NULL"} continue
        lappend queue $next
        set loads [cone_loads $next]
        if {$loads > $best_loads} {
          set best $next
          set best_loads $loads
        }
      }
    }
  }
  dict set input_nets $name $best
}
puts "ECO: [dict size $input_nets] inputs mapped to the release's nets"

# Take out the fillers, which give way to the new cells
remove_fillers
global_route -start_incremental

# Build the new cones, with their own net and cell names
set new_nets {}
proc eco_net {name} {
  global input_nets new_nets block
  if {[dict exists $input_nets $name]} {
    return [dict get $input_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block eco_net[string trim $name _]]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  dict get $new_nets $name
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_cell[string trim $name _]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
  lappend new_cells $inst
}

# Move each changed register's D pin to its new cone
foreach entry $eco_registers {
  lassign $entry name net
  set iterm [[find_instance $name] findITerm D]
  $iterm disconnect
  $iterm connect [eco_net $net]
}

# Sweep the release's cells that now drive nothing
set removed_cells {}
set removed_nets {}
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $old_cone] {
    set inst [dict get $old_cone $name]
    set live 0
    foreach out [output_iterms $inst] {
      set net [$out getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set live 1
      }
    }
    if {$live} continue
    foreach out [output_iterms $inst] {
      set net [$out getNet]
      if {$net ne "NULL"} {
        lappend removed_nets [$net getName]
        $out disconnect
        odb::dbNet_destroy $net
      }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
    dict unset old_cone $name
    set swept 1
  }
}
puts "ECO: [llength $new_cells] cells added in the new cones, [llength $removed_cells] cells of the release swept"

# Place each new cell at the mean of the cells that it connects, a few
# passes over the cones, then legalize them with every other cell held
foreach inst $new_cells {
  $inst setLocation 0 0
}
proc neighbour_mean {inst placed} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
foreach inst $new_cells {
  dict unset placed [$inst getName]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set mean [neighbour_mean $inst $placed]
    if {$mean ne ""} {
      $inst setLocation {*}$mean
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "ECO: [$inst getName] connects no placed cell"
  }
}
global_connect

# Hold every cell of the release in place while the new ones legalize
proc lock_release {} {
  global block masters
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release_locks {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set held [lock_release]
detailed_placement
release_locks $held

# Repair slew, load and hold on the new cones alone. The release's cells and
# nets are untouchable, except the nets that feed the new cones.
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach net [concat [dict values $new_nets] [dict values $input_nets]] {
  unset_dont_touch [get_nets [$net getName]]
}
set endpoints {}
foreach entry $eco_registers {
  lappend endpoints [get_pins "[[find_instance [lindex $entry 0]] getName]/D"]
}
proc endpoint_slack {side} {
  set worst 1e9
  foreach pin $::endpoints {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc report_endpoints {label} {
  puts [format "ECO: %s, changed registers' worst setup %.1f ps, hold %.1f ps (placement estimate)" \
    $label [endpoint_slack max] [endpoint_slack min]]
}
report_endpoints "new cones placed"
repair_design
if {[endpoint_slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
if {[endpoint_slack max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
report_endpoints "after repair"
set held [lock_release]
detailed_placement
release_locks $held
check_placement -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Count what changed against the release
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $old_terminals $name] || [dict get $old_terminals $name] ne [terminals $net]} {
    lappend touched $net
  }
}

# Route the touched nets again from scratch
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $added] cells added, [llength $removed_cells] removed, [llength $resized] resized, [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -droute_end_iter 64 -verbose 0
write_def $eco_dir/placed.def
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the database, the DEF and the netlist of release 1.1, before
# extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Time the changed registers on fresh parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "ECO: routed, changed registers' worst setup %.1f ps, hold %.1f ps (flow extraction)" \
  [endpoint_slack max] [endpoint_slack min]]
report_checks -path_delay max -to $endpoints -group_path_count 40 -format end > $eco_dir/eco_setup.txt
report_checks -path_delay min -to $endpoints -group_path_count 40 -format end > $eco_dir/eco_hold.txt

# Write the record of the change
set handle [open $eco_dir/eco_changes.txt w]
puts $handle "cells_added [llength $added]"
puts $handle "cells_removed [llength $removed_cells]"
puts $handle "cells_resized [llength $resized]"
puts $handle "nets_removed [llength $removed_nets]"
puts $handle "nets_routed [llength $touched]"
foreach name $added {
  puts $handle "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed_cells {
  puts $handle "removed $name [dict get $masters $name]"
}
foreach name $resized {
  puts $handle "resized $name"
}
foreach net $touched {
  puts $handle "routed [$net getName]"
}
close $handle
