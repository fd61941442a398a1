# Scan chain stitch for margay_pqe

source flow/settings.tcl
load_stage spares
set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock. The spare flops stay out of the chains,
# with their scan pins tied.
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "Scan stitch: [$inst getName] is clocked from '$root', not clk or axi_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
puts "Scan stitch: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops axi_clk]] on axi_clk"

# Order a group in bands of falling y, running east and west by turns, so
# that each link is short and the chain ends near its scan_out pin on the
# south edge
proc serpentine {group band} {
  set rows {}
  foreach flop $group {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$east} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set east [expr {!$east}]
  }
  return [lreverse $order]
}

# Take the tie cell off a scan output, which the RTL ties low, and give
# the port to the chain's last flop
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        error "Scan stitch: $port also drives [$inst getName]"
      }
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# Cut each clock's flops into chains of near equal length by x, then link
# them from scan_in to scan_out, and list the order for the shift test
set chain 0
set listing [open $build_dir/scan_chains.txt w]
foreach {clock count} [list clk $core_chains axi_clk $axi_chains] {
  set group [lsort -real -index 1 [dict get $flops $clock]]
  set total [llength $group]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set order [serpentine [lrange $group $first $last] 5.0]
    set previous [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      error "Scan stitch: scan_in\[$chain\] has no net"
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [ord::get_db_block] "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_port "scan_out\[$chain\]" $previous
    puts "Scan stitch: chain $chain on $clock, [llength $order] flops"
    puts $listing "chain $chain $clock [llength $order] [lmap flop $order {[lindex $flop 0] getName}]"
    incr chain
  }
}
close $listing

# Check that every scan input is wired
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "Scan stitch: [$inst getName] has no scan input"
  }
}

save_stage scan_stitch
