# Metal-only ECO of margay_pqe: rewire spare cells of release 2.1's routed
# layout as eco/patch.csv lists, route the changed nets globally and time
# the patch before the detailed route

source flow/settings.tcl
set spare_dir $::env(SPARE_DIR)
set eco_dir $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH)
file mkdir $eco_dir

read_corners
read_db $spare_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
set block [ord::get_db_block]

# Patch list
proc read_patch {path} {
  set rows {}
  set fh [open $path]
  set header ""
  while {[gets $fh line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      if {$header ne {function instance pin net leaves}} {
        error "ECO: $path has the header '$line', not function,instance,pin,net,leaves"
      }
      continue
    }
    if {[llength $fields] != 5} {
      error "ECO: cannot read this line of $path: $line"
    }
    lappend rows $fields
  }
  close $fh
  if {[llength $rows] == 0} {
    error "ECO: $path lists no connection"
  }
  return $rows
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set name [string trimleft $name \\]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

set rows [read_patch $patch_file]

# Check every row against the start: the pin exists and sits on the net
# that the row says it leaves
set spares_used {}
set pins_listed {}
foreach row $rows {
  lassign $row function name pin net leaves
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set now [$iterm getNet]
  set now_name [expr {$now eq "NULL" ? "open" : [$now getName]}]
  if {$now_name ne $leaves} {
    error "ECO: [$inst getName]/$pin is on $now_name, not on $leaves as the patch list says"
  }
  if {[string match spare_g* [$inst getName]]} {
    dict set spares_used [$inst getName] $inst
  } elseif {$pin ne "SI" && ![$iterm isInputSignal]} {
    error "ECO: the patch may move only inputs of function cells, not [$inst getName]/$pin"
  }
  dict set pins_listed "[$inst getName]/$pin" 1
}

# A used spare keeps no input on its tie
foreach name [dict keys $spares_used] {
  set inst [dict get $spares_used $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin [$mterm getName]
    if {$pin eq "CLK"} continue
    if {![dict exists $pins_listed "$name/$pin"]} {
      error "ECO: $name/$pin is not in the patch list, so a used spare would keep a tied input or an open output"
    }
  }
}
puts "ECO: [llength $rows] connections on [dict size $spares_used] spare cells"

# Time the nets that the patch changes, at SS late and FF early, with the
# sign-off's derates and parasitics estimated from the global route, first
# as release 2.1 has them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
proc worst {net corner kind} {
  # Through the driver, so that every load counts
  set through {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output"} {
      set through $pin
    }
  }
  if {$through eq ""} {
    error "ECO: net $net has no driving pin"
  }
  set worst_path ""
  foreach path [find_timing_paths -through $through -corner $corner -path_delay $kind -group_path_count 1] {
    if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  if {$worst_path eq ""} {
    return [list - - -]
  }
  set start [get_full_name [get_property $worst_path startpoint]]
  set end [get_full_name [get_property $worst_path endpoint]]
  return [list [format %.1f [get_property $worst_path slack]] $start $end]
}
estimate_parasitics -global_routing
set before {}
foreach row $rows {
  foreach net_name [lrange $row 3 4] {
    if {$net_name eq "open" || [string match spare_g*_lo $net_name] || [string match spare_g*_hi $net_name]} continue
    if {[dict exists $before $net_name] || [$block findNet $net_name] eq "NULL"} continue
    dict set before $net_name [list [lindex [worst $net_name SS max] 0] [lindex [worst $net_name FF min] 0]]
  }
}
set before_setup [format %.1f [worst_slack -corner SS -max]]
set before_hold [format %.1f [worst_slack -corner FF -min]]

# Start from the routed wires and rewire
global_route -start_incremental
set new_nets {}
set changed {}
foreach row $rows {
  lassign $row function name pin net_name leaves
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set new_nets $net_name 1
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
  dict set changed $net_name 1
  if {$leaves ne "open"} {
    dict set changed $leaves 1
  }
}
global_route -end_incremental
puts "ECO: [dict size $new_nets] new nets, [dict size $changed] nets changed"

# Every new net has one driver and a load
foreach net_name [dict keys $new_nets] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "ECO: new net $net_name has $drivers drivers and $loads loads"
  }
}

# Again after the patch
estimate_parasitics -global_routing
set report [open $eco_dir/trial_timing.txt w]
puts $report "# Trial timing of the patch after the incremental global route, in ps"
puts $report "# (parasitics estimated from the global route, derates 0.95 early and 1.05 late)"
puts $report "# before: the same figure in release 2.1, where the net was there"
puts $report "net,ss_setup_slack,ss_setup_before,ss_setup_path,ff_hold_slack,ff_hold_before,ff_hold_path"
foreach net_name [lsort [dict keys $changed]] {
  if {[string match spare_g*_lo $net_name] || [string match spare_g*_hi $net_name]} continue
  lassign [worst $net_name SS max] setup setup_from setup_to
  lassign [worst $net_name FF min] hold hold_from hold_to
  lassign [expr {[dict exists $before $net_name] ? [dict get $before $net_name] : {- -}}] setup_before hold_before
  puts $report "$net_name,$setup,$setup_before,$setup_from -> $setup_to,$hold,$hold_before,$hold_from -> $hold_to"
}
puts $report "# design: worst setup slack [format %.1f [worst_slack -corner SS -max]] at SS ($before_setup before), worst hold slack [format %.1f [worst_slack -corner FF -min]] at FF ($before_hold before)"
close $report
puts "ECO: trial timing in $eco_dir/trial_timing.txt"
write_db $eco_dir/eco_groute.odb
