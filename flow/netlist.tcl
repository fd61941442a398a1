# Netlists of the placed margay_pqe

source flow/settings.tcl
read_libraries SS
read_db $build_dir/placed.odb
set block [ord::get_db_block]

write_verilog $build_dir/placed.v

# Write a copy without the scan outputs, which the RTL ties low and the
# stitch drives, for the equivalence check against the RTL
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir $build_dir/equivalence/in
write_verilog -remove_cells $tap_master $build_dir/equivalence/in/placed.v
