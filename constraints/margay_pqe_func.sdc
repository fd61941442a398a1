# Margay-PQE functional mode

# Core and control clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name axi_clk -period 1600 -waveform {0 800} [get_ports axi_clk]

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

source constraints/margay_pqe_ports.sdc
