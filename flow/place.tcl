# Global placement of margay_pqe

source flow/settings.tcl
load_stage scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put every signal pin where release 1.1 has it, so that the top level
# routes to the same places
source flow/pins.tcl

# Place timing-driven, with the pins fixed
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place
