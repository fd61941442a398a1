# Margay-PQE clock margins, ports and exceptions

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The top may deliver axi_clk up to 20 ps off clk at the pins, in either
# direction, so paths between the two clocks carry that on top of their own
# uncertainty.
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup 48 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 28 -from [get_clocks $launch] -to [get_clocks $capture]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they get twice the cell derate,
# on their checks too
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# Port groups
set clocks [get_ports {clk axi_clk}]
set resets [get_ports {rst_n axi_rst_n}]
set pixel_in [get_ports pix_in_*]
set pixel_out [get_ports pix_out_*]
set map_in [get_ports {map_valid map_last map_data[*]}]
set map_out [get_ports map_ready]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_axi_in [get_ports scan_in[8]]
set scan_axi_out [get_ports scan_out[8]]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_clk]

# Pixel streams
set_input_delay {*}$outside -max 425 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 375 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out

# Map stream
set_input_delay {*}$outside -max 470 $map_in
set_input_delay {*}$outside -min 0 $map_in
set_output_delay {*}$outside -max 470 $map_out
set_output_delay {*}$outside -min 0 $map_out

# Control bus
set_input_delay {*}$outside_axi -max 940 $axi_in
set_input_delay {*}$outside_axi -min 0 $axi_in
set_output_delay {*}$outside_axi -max 940 $axi_out
set_output_delay {*}$outside_axi -min 0 $axi_out

# Scan ports
set_input_delay {*}$outside -max 470 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 470 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out
set_input_delay {*}$outside_axi -max 470 $scan_axi_in
set_input_delay {*}$outside_axi -min 0 $scan_axi_in
set_output_delay {*}$outside_axi -max 470 $scan_axi_out
set_output_delay {*}$outside_axi -min 0 $scan_axi_out

# The resets are asynchronous and each feeds only the first stage of its
# two-flop synchronizer. The bound keeps that flop near its pin, and hold is
# not checked because the synchronizer absorbs any arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 300 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
