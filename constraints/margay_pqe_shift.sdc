# Margay-PQE scan shift mode

# Both clocks run at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/margay_pqe_ports.sdc
