# Detailed placement of margay_pqe

source flow/settings.tcl
load_stage scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout, which gives scan_en
# its tree
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set handle [open $build_dir/place_report.txt w]
report_clock_slack $handle Placement max

# Count what is placed
set counts [dict create macro 0 tap 0 cell 0 flop 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts tap
  } else {
    dict incr counts cell
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      dict incr counts flop
    }
  }
}
dict for {kind count} $counts {
  puts $handle "$kind $count"
}
puts $handle [format "cell_area %.1f" $cell_area]
puts "Placement: [dict get $counts cell] cells ([dict get $counts flop] flops), [dict get $counts tap] taps, [dict get $counts macro] macros"
report_design_area
close $handle

# Keep the worst paths for the run record
report_checks -path_group clk -group_path_count 20 -format end > $build_dir/place_ends.txt
report_checks -path_group axi_clk -group_path_count 5 -format end >> $build_dir/place_ends.txt
report_checks -path_group clk -group_path_count 3 -fields {fanout capacitance slew} > $build_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/place_hold.txt

save_stage placed
