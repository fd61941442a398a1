# Routing of margay_pqe

source flow/settings.tcl
read_corners
read_db $build_dir/cts.odb
bar_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Route globally and repair on the routed estimate
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route again around the moved cells, then in detail
global_route -congestion_iterations 50
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 0

# Fill the gaps and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the routed database before extraction, which drops the router's
# patches
save_stage closed
write_verilog $build_dir/closed.v

# Time on the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Report slack by clock and corner, and what was placed
set handle [open $build_dir/route_report.txt w]
report_clock_slack $handle Routing max
report_clock_slack $handle Routing min
close $handle
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/route_hold.txt
report_design_area
report_cell_usage > $build_dir/route_cells.txt
