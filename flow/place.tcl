# Global placement of margay_pqe

source flow/settings.tcl
load_stage scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells once without pins, so that the pins can follow them
global_placement -skip_io -density $place_density

# Find the span of the map banks along the north edge
set map_left 1e9
set map_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set box [$inst getBBox]
    set map_left [expr {min($map_left, [$box xMin] / 1000.0)}]
    set map_right [expr {max($map_right, [$box xMax] / 1000.0)}]
  }
}
set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]

# Pin sides follow the data flow
set_io_pin_constraint -pin_names [get_ports pix_in_*] -region left:*
set_io_pin_constraint -pin_names [get_ports pix_out_*] -region right:*
set_io_pin_constraint -pin_names [get_ports map_*] -region [format "top:%.2f-%.2f" $map_left $map_right]
set_io_pin_constraint -pin_names [get_ports {s_axi_* axi_clk axi_rst_n}] -region [format "top:%.2f-%.2f" $map_right $die_width]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Place timing-driven, with the pins fixed
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place
