# Spare groups of margay_pqe

source flow/settings.tcl
source flow/spare_settings.tcl
set spare_dir $::env(SPARE_DIR)
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]

# Find the clock port above a clock net, through buffers and clock gates.
# Returns the port and whether a gate lies on the way.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take off the fill
remove_fillers

# Read the busiest tiles of the placement's congestion map
set busy {}
set handle [open $build_dir/busy_tiles.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> x0 y0 x1 y1 share]} {
    lappend busy [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
}
close $handle
puts "Spares: [llength $busy] busy tiles over [expr {round($spare_busy_limit * 100)}]% of their tracks"

# Find the places where no group may go: memories with their halos and busy
# tiles, each with room for half a group around it
set core [$block getCoreArea]
set margin [expr {round(3.0 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo - $margin}] [expr {[$box yMin] - $halo - $margin}] \
    [expr {[$box xMax] + $halo + $margin}] [expr {[$box yMax] + $halo + $margin}]]
}
foreach tile $busy {
  lassign $tile x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc blocked_at {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Find the nearest free place to a blocked point, within one pitch
set pitch [expr {round($spare_pitch * $dbu)}]
set step [expr {round(0.5 * $dbu)}]
proc free_place {x y} {
  global pitch step core margin
  for {set radius $step} {$radius <= $pitch} {incr radius $step} {
    foreach {dx dy} [list $radius 0 -$radius 0 0 $radius 0 -$radius $radius $radius -$radius $radius $radius -$radius -$radius -$radius] {
      set nx [expr {$x + $dx}]
      set ny [expr {$y + $dy}]
      if {$nx < [$core xMin] + $margin || $nx > [$core xMax] - $margin || $ny < [$core yMin] + $margin || $ny > [$core yMax] - $margin} continue
      if {![blocked_at $nx $ny]} {
        return [list 1 $nx $ny]
      }
    }
  }
  return [list 0 $x $y]
}

set targets {}
set moved 0
set dropped 0
if {$spare_places ne ""} {
  # Take the groups' places from an earlier release's spare list, moving a
  # place that now falls in a blocked spot to the nearest free one
  set handle [open $spare_places]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line group px py
    set x [expr {round($px * $dbu)}]
    set y [expr {round($py * $dbu)}]
    if {[blocked_at $x $y]} {
      lassign [free_place $x $y] found nx ny
      if {!$found} {
        error "Spares: place of group $group at ($px, $py) has no free spot within a pitch"
      }
      puts [format "Spares: place of group %d moved from (%.2f, %.2f) to (%.2f, %.2f)" $group $px $py \
        [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}]]
      set x $nx
      set y $ny
      incr moved
    }
    lappend targets [list $x $y]
  }
  close $handle
  puts "Spares: [llength $targets] groups at the places of $spare_places, $moved moved off memories or busy tiles"
} else {
  # Lay the grid over the core, one point in the middle of each tile of at
  # most one pitch square, and move each point that falls in a blocked
  # place to the nearest free one. A moved point that lands near another
  # is dropped.
  set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $pitch))}]
  set rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $pitch))}]
  set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
  set pitch_y [expr {double([$core yMax] - [$core yMin]) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
      if {[blocked_at $x $y]} {
        lassign [free_place $x $y] found x y
        if {!$found} {
          incr dropped
          continue
        }
        set near 0
        foreach target $targets {
          lassign $target tx ty
          if {abs($tx - $x) + abs($ty - $y) < $pitch / 2} {
            set near 1
          }
        }
        if {$near} {
          incr dropped
          continue
        }
        incr moved
      }
      lappend targets [list $x $y]
    }
  }
  puts "Spares: grid of $columns x $rows at [format "%.2f x %.2f" [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]] um, [llength $targets] groups, $moved moved off memories or busy tiles, $dropped dropped"
}

# Find each register's clock domain and the ungated leaf nets of each clock
set registers {}
set leaves {clk {} axi_clk {}}
set sources {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $sources $name]} {
    dict set sources $name [clock_source $net]
    lassign [dict get $sources $name] port gated
    set driver [[[$net getFirstOutput] getInst] getMaster]
    if {!$gated && $port in {clk axi_clk} && [string match BUF* [$driver getName]]} {
      dict lappend leaves $port $net
    }
  }
  lassign [dict get $sources $name] port gated
  if {$port ni {clk axi_clk}} {
    error "Spares: register [$inst getName] is clocked from '$port'"
  }
  lassign [center_of $inst] x y
  lappend registers [list $x $y $port]
}
puts "Spares: [llength $registers] registers, [llength [dict get $leaves clk]] ungated leaf nets of clk, [llength [dict get $leaves axi_clk]] of axi_clk"

# Give each group the domain of most registers around it
set group_domains {}
foreach target $targets {
  lassign $target x y
  set ranked {}
  foreach register $registers {
    lassign $register rx ry port
    lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $port]
  }
  set votes {clk 0 axi_clk 0}
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$spare_domain_neighbours - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  lappend group_domains [expr {[dict get $votes axi_clk] > [dict get $votes clk] ? "axi_clk" : "clk"}]
}

# Place each group's flop beside a register of an ungated leaf of its
# domain, the one nearest the group, with few spare flops on any leaf. Only
# a short wire then joins the leaf, which keeps the leaf's arrival. A flop
# far out on a leaf moved the arrival of the leaf's registers by 8 ps.
set leaf_sinks {}
dict for {port nets} $leaves {
  foreach net $nets {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [center_of [$iterm getInst]]
      }
    }
    dict set leaf_sinks [$net getName] $points
  }
}

# Give each leaf room for spare flops. Each spare flop on a leaf delayed
# the leaf's registers by up to 1.4 ps at SS, and the top level balances
# against the block's clock skew (the largest spread of any clock's
# registers) and port skew (the largest offset of a port register from its
# clock's mean). A leaf takes as many flops as keep both a margin inside
# their figures of release 2.0 at SS and FF, and at most three. It takes
# none when one of its registers lacks hold slack or is among the earliest
# of its clock, and no more than keep each register's setup slack above
# the floor, at a setup cost for each flop.
set leaf_rows {}
set bounds {}
set sums {}
set handle [open $spare_dir/clock_before.txt.registers]
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  if {[llength $fields] != 8} continue
  lassign $fields - net clock slow fast
  dict lappend leaf_rows $net $fields
  foreach corner {SS FF} arrival [list $slow $fast] {
    if {![dict exists $bounds $clock $corner]} {
      dict set bounds $clock $corner [list $arrival $arrival]
      dict set sums $clock $corner {0.0 0}
    }
    lassign [dict get $bounds $clock $corner] earliest latest
    dict set bounds $clock $corner [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    lassign [dict get $sums $clock $corner] total count
    dict set sums $clock $corner [list [expr {$total + $arrival}] [expr {$count + 1}]]
  }
}
close $handle
set clock_skew {SS 0.0 FF 0.0}
set port_skew {SS 0.0 FF 0.0}
dict for {net rows} $leaf_rows {
  foreach fields $rows {
    lassign $fields - - clock slow fast - - on_port
    foreach corner {SS FF} arrival [list $slow $fast] {
      lassign [dict get $bounds $clock $corner] earliest latest
      lassign [dict get $sums $clock $corner] total count
      dict set clock_skew $corner [expr {max([dict get $clock_skew $corner], $latest - $earliest)}]
      if {$on_port} {
        dict set port_skew $corner [expr {max([dict get $port_skew $corner], abs($arrival - $total / $count))}]
      }
    }
  }
}
set room {}
dict for {port nets} $leaves {
  foreach net $nets {
    set free $spare_flops_per_leaf
    foreach fields [dict get $leaf_rows [$net getName]] {
      lassign $fields - - clock slow fast setup hold on_port
      if {$hold < $spare_leaf_hold_slack} {
        set free 0
      }
      set free [expr {min($free, int(floor(($setup - $spare_leaf_setup_slack) / $spare_flop_setup_step)))}]
      foreach corner {SS FF} arrival [list $slow $fast] {
        lassign [dict get $bounds $clock $corner] earliest latest
        lassign [dict get $sums $clock $corner] total count
        if {$arrival < $earliest + $spare_leaf_arrival_margin} {
          set free 0
        }
        set headroom [expr {$earliest + [dict get $clock_skew $corner] - $spare_leaf_arrival_margin - $arrival}]
        if {$on_port} {
          set headroom [expr {min($headroom, $total / $count + [dict get $port_skew $corner] - $spare_leaf_arrival_margin - $arrival)}]
        }
        set free [expr {min($free, int(floor($headroom / $spare_flop_arrival_step)))}]
      }
    }
    dict set room [$net getName] [expr {max($free, 0)}]
  }
}
puts [format "Spares: clock skew %.2f and %.2f ps, port skew %.2f and %.2f ps at SS and FF on the flow's extraction" \
  [dict get $clock_skew SS] [dict get $clock_skew FF] [dict get $port_skew SS] [dict get $port_skew FF]]
set usable {clk {} axi_clk {}}
dict for {port nets} $leaves {
  set total 0
  foreach net $nets {
    if {[dict get $room [$net getName]] > 0} {
      dict lappend usable $port $net
      incr total [dict get $room [$net getName]]
    }
  }
  puts "Spares: [llength [dict get $usable $port]] leaves of $port with room for $total spare flops"
}

set choices {}
set group 0
foreach target $targets domain $group_domains {
  lassign $target x y
  set ranked {}
  foreach net [dict get $usable $domain] {
    foreach point [dict get $leaf_sinks [$net getName]] {
      lassign $point px py
      lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] [$net getName] $px $py]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  lappend choices [list [lindex $ranked 0 0] $group $ranked]
  incr group
}
set flop_places {}
set taken {}
foreach choice [lsort -real -index 0 $choices] {
  lassign $choice - group ranked
  foreach entry $ranked {
    lassign $entry distance name px py
    if {[dict exists $taken $name] && [dict get $taken $name] >= [dict get $room $name]} continue
    dict incr taken $name
    dict set flop_places $group [list $name $px $py $distance]
    break
  }
  if {![dict exists $flop_places $group]} {
    error "Spares: no leaf left for group $group"
  }
}

# Hold every placed cell, so that legalization moves only the spares
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Create the groups at their targets, with their tie cells and tie nets
set spares {}
set clock_nets {}
set group 0
foreach target $targets domain $group_domains {
  lassign $target x y
  set prefix [format "spare_g%03d" $group]
  set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi]
  set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set members [list $high tiehi $low tielo]
  foreach {kind master count level} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          $iterm connect [expr {$level eq "hi" ? $high_net : $low_net}]
        }
      }
      lappend members $inst $kind
    }
  }
  lassign [dict get $flop_places $group] clock_net flop_x flop_y distance
  foreach {inst kind} $members {
    if {$kind eq "flop"} {
      $inst setLocation $flop_x $flop_y
      [$inst findITerm CLK] connect [$block findNet $clock_net]
      dict set clock_nets [$inst getName] $clock_net
      puts [format "Spares: %s on %s, beside a register %.1f um from its group" [$inst getName] $clock_net \
        [expr {double($distance) / $dbu}]]
    } else {
      $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
    lappend spares [list $group $kind $inst $domain]
  }
  incr group
}
puts "Spares: [llength $spares] cells created in $group groups"

# Legalize the spares into the free sites next to their targets
detailed_placement
check_placement -verbose

# Give every cell back its placement status and fix the spares
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach spare $spares {
  [lindex $spare 2] setPlacementStatus LOCKED
}

# Keep the spares from later repair
foreach spare $spares {
  [lindex $spare 2] setDoNotTouch 1
}
global_connect

# Count spare cells that landed on a busy tile
set on_busy 0
foreach spare $spares {
  lassign [center_of [lindex $spare 2]] x y
  foreach tile $busy {
    lassign $tile x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr on_busy
    }
  }
}
puts "Spares: $on_busy spare cells on busy tiles"

# Write the spare list, with orientations as DEF names them
set orients {R0 N MX FS R180 S MY FN}
set handle [open $spare_dir/spares.csv w]
puts $handle "group,kind,instance,master,domain,x,y,orient,tie_hi,tie_lo,clock_net"
foreach spare $spares {
  lassign $spare group kind inst domain
  lassign [$inst getLocation] x y
  set prefix [format "spare_g%03d" $group]
  set clock_net [expr {$kind eq "flop" ? [dict get $clock_nets [$inst getName]] : ""}]
  puts $handle [format "%d,%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $group $kind [$inst getName] [[$inst getMaster] getName] $domain \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $orients [$inst getOrient]] ${prefix}_tiehi ${prefix}_tielo $clock_net]
}
close $handle

# Save the placed groups
write_db $spare_dir/spare_place.odb
write_def $spare_dir/spare_place.def
