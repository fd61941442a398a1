# Spare routing of margay_pqe

source flow/settings.tcl
source flow/spare_settings.tcl
set spare_dir $::env(SPARE_DIR)
read_corners
read_db $spare_dir/spare_place.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
set block [ord::get_db_block]

# Start from the routed wires
global_route -start_incremental

# Connect every spare pin again, so that the router takes its nets as
# changed
set touched {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch 1
}
puts "Spares: [dict size $touched] nets to route"

# Route the changed nets, then in detail
global_route -end_incremental
detailed_route -output_drc $spare_dir/route_drc.rpt -droute_end_iter 64 -verbose 0

# Fill the gaps again and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the final database before extraction, which drops the router's
# patches
write_db $spare_dir/final.odb
write_def $spare_dir/final.def
write_verilog $spare_dir/final.v
