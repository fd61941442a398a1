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

# Build both trees from the same buffers, bounded in skew so that the
# builder does not trade skew for slack
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the trees before repair
foreach clock {clk axi_clk} {
  report_clock_latency -clock $clock > $build_dir/cts_latency_$clock.txt
}
report_clock_skew > $build_dir/cts_skew.txt

# Repair setup at SS, then hold at both corners
repair_design
repair_timing -setup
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
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/cts_hold.txt
save_stage cts
