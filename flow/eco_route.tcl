# Detailed routing of the nets that the metal-only ECO changed

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
read_corners
read_db $eco_dir/eco_groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 0

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
