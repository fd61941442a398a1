# Margay-PQE scan mode

# Both clocks run at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]

# scan_en has no case analysis here. A test switches it between shift and
# capture at the shift clock, so its paths into the scan flops and the
# clock gates' test enables are timed in this mode against its port budget,
# together with the shift paths and the capture paths.

source constraints/margay_pqe_ports.sdc
