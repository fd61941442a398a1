# Leakage at the typical corner
set netlist $::env(NETLIST)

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
read_verilog $netlist
link_design margay_pqe

# Report power; only its leakage column is read
create_clock -name clk -period 800 [get_ports clk]
report_power -digits 6

# Report the spare cells' own power, when asked
if {[info exists ::env(SPARE_PATTERN)]} {
  set spares [get_cells -quiet $::env(SPARE_PATTERN)]
  puts "spare cells: [llength $spares]"
  if {[llength $spares]} {
    report_power -instances $spares -digits 9
  }
}
