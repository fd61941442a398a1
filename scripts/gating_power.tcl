# Power of the clock gating windows at the typical corner

# Kit location, from the Makefile
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder."
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read every flavour at TT and the memories' typical views
foreach lib [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
foreach memory {fakeram7_256x32 fakeram_256x64 fakeram_32x46} {
  read_liberty $lib_dir/$memory.lib
}
read_verilog $::env(NETLIST)
link_design margay_pqe
read_spef $::env(SPEF)

# Clocks at the period the bench ran
create_clock -name clk -period 800 [get_ports clk]
create_clock -name axi_clk -period 1600 [get_ports axi_clk]
set_propagated_clock [all_clocks]

# Report each window in turn
# Each read_vcd replaces the activity of every pin in its file, and both
# files dump the same pins, so no activity of the first window is left over.
foreach {label vcd} $::env(WINDOWS) {
  puts "window $label $vcd"
  read_vcd -scope $::env(SCOPE) $vcd
  report_activity_annotation
  report_power -digits 6
}
