# Netlist of the patched margay_pqe before detailed routing, without the
# scan outputs, which the RTL ties low and the stitch drives, for the
# equivalence proof against the patched RTL

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
read_libraries SS
read_db $eco_dir/eco_groute.odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir $eco_dir/equivalence/in
write_verilog -remove_cells [concat $tap_master $fill_cells] $eco_dir/equivalence/in/patched.v
