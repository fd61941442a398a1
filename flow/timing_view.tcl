# Timing view of margay_pqe at one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)
read_libraries $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Copy the functional constraints into one file without the driving cells,
# because the view would count the clock driver into every arc
set lines {}
proc copy_constraints {path} {
  global lines
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^source (constraints/\S+)} $line -> included]} {
      copy_constraints $included
    } elseif {![string match set_driving_cell* $line]} {
      lappend lines $line
    }
  }
  close $handle
}
copy_constraints constraints/margay_pqe_func.sdc
file mkdir $out_dir/work
set sdc $out_dir/work/margay_pqe_func_$corner.sdc
set handle [open $sdc w]
puts $handle [join $lines "\n"]
close $handle
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extract and write the view
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name margay_pqe_$corner -cell_name $design $out_dir/${design}_$corner.lib

# Write the parasitics and the abstract once, from the slow session. The
# kit has one set of extraction rules, so one file serves every corner.
if {$corner eq "SS"} {
  write_spef $out_dir/$design.spef
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
