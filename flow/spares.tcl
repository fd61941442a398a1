# Spare groups of margay_pqe

source flow/settings.tcl
source flow/spare_settings.tcl
load_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the row segments by height, and what already holds their sites
set segments {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
}
set row_heights [lsort -integer [dict keys $segments]]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the first free run of sites at or right of x in the row at height
# y, returning its start and the row's orientation, or nothing
proc free_run {y x width} {
  global segments taken site_width
  set best {}
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1 orient
    set start [expr {max($x, $x0)}]
    set start [expr {$x0 + int(ceil(double($start - $x0) / $site_width)) * $site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span s0 s1
          if {$start < $s1 && $start + $width > $s0} {
            set start [expr {$x0 + int(ceil(double($s1 - $x0) / $site_width)) * $site_width}]
            set moved 1
          }
        }
      }
    }
    if {$start + $width <= $x1} {
      if {$best eq "" || $start < [lindex $best 0]} {
        set best [list $start $orient]
      }
    }
  }
  return $best
}

# Place a cell at or right of x in the row at height y, and hold its sites
proc place_cell {inst y x} {
  global taken
  set width [[$inst getMaster] getWidth]
  set run [free_run $y $x $width]
  if {$run eq ""} {
    return 0
  }
  lassign $run start orient
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus LOCKED
  dict lappend taken $y [list $start [expr {$start + $width}]]
  return 1
}

# Read the committed places and domains
set places {}
set handle [open $spare_places]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4 || [lindex $line 3] ni {clk axi_clk}} {
    error "Spares: '$line' in $spare_places is not 'group x_um y_um domain'"
  }
  lappend places $line
}
close $handle
puts "Spares: [llength $places] groups at the places of $spare_places"

# Create each group: its gates and ties in the row of its place, centred
# on it, and its flop in the row above, or below where there is none
set spares {}
set counts {clk 0 axi_clk 0}
foreach place $places {
  lassign $place group px py domain
  set prefix [format "spare_g%03d" $group]
  if {$group != [llength $spares] / 15} {
    error "Spares: group $group of $spare_places is out of order"
  }
  set x [expr {round($px * $dbu)}]
  set y [expr {round($py * $dbu)}]
  set row_index [lsearch -integer -bisect $row_heights $y]
  if {$row_index < 0} {
    error "Spares: group $group at ($px, $py) lies below every row"
  }
  set row_y [lindex $row_heights $row_index]

  # Make the cells and their tie nets
  set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi]
  set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set members [list $high tiehi $low tielo]
  set flop ""
  foreach {kind master count level} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          $iterm connect [expr {$level eq "hi" ? $high_net : $low_net}]
        }
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect [$block findNet $domain]
        set flop $inst
      } else {
        lappend members $inst $kind
      }
    }
  }

  # Pack the gates and ties centred on the place
  set width 0
  foreach {inst kind} $members {
    incr width [[$inst getMaster] getWidth]
  }
  set cursor [expr {$x - $width / 2}]
  foreach {inst kind} $members {
    if {![place_cell $inst $row_y $cursor]} {
      error "Spares: no room for [$inst getName] in the row at [expr {double($row_y) / $dbu}] um"
    }
    set cursor [expr {[[$inst getBBox] xMax]}]
  }

  # Put the flop above the gates, or below them
  set flop_x [expr {$x - [[$flop getMaster] getWidth] / 2}]
  set placed 0
  foreach step {1 -1 2 -2} {
    if {$row_index + $step < 0} continue
    set other [lindex $row_heights [expr {$row_index + $step}]]
    if {$other eq ""} continue
    if {[place_cell $flop $other $flop_x]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "Spares: no room for [$flop getName] near group $group"
  }
  lappend members $flop flop

  foreach {inst kind} $members {
    lappend spares [list $group $kind $inst $domain]
  }
  dict incr counts $domain
}
puts "Spares: [llength $spares] cells in [llength $places] groups, [dict get $counts clk] on clk and [dict get $counts axi_clk] on axi_clk"

# Keep the gates, ties and tie nets from every later change. The flops stay
# free of dont_touch until the clock tree is built, because the tree
# builder reconnects their clock pins.
foreach spare $spares {
  lassign $spare group kind inst
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

# Report how far each group's middle lies from its place
set largest 0.0
foreach place $places {
  lassign $place group px py
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach spare $spares {
    lassign $spare member kind inst
    if {$member != $group || $kind eq "flop"} continue
    lassign [$inst getLocation] lx ly
    set sum_x [expr {$sum_x + $lx}]
    set sum_y [expr {$sum_y + $ly}]
    incr count
  }
  set offset [expr {abs($sum_x / $count / $dbu - $px) + abs($sum_y / $count / $dbu - $py)}]
  set largest [expr {max($largest, $offset)}]
}
puts [format "Spares: group middles at most %.2f um from their places" $largest]

# Write the spare list, with orientations as DEF names them. The flops'
# clock nets are filled in once the tree is built.
set orients {R0 N MX FS R180 S MY FN}
set handle [open $build_dir/spares_placed.csv w]
puts $handle "group,kind,instance,master,domain,x,y,orient,tie_hi,tie_lo,clock_net"
foreach spare $spares {
  lassign $spare group kind inst domain
  lassign [$inst getLocation] x y
  set prefix [format "spare_g%03d" $group]
  puts $handle [format "%d,%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s," $group $kind [$inst getName] [[$inst getMaster] getName] $domain \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $orients [$inst getOrient]] ${prefix}_tiehi ${prefix}_tielo]
}
close $handle

save_stage spares
