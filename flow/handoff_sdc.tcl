# Hand-off constraints of margay_pqe for one mode

source flow/settings.tcl
set mode $::env(REPORT_MODE)
set out_dir $::env(HANDOFF_DIR)
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_libraries $corner $corner
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Extract ahead of the constraints, so that the port budgets count from a
# register whose clock arrival lies nearest the mean with wires, at all
# three corners at once. One reference then serves every corner.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/margay_pqe_$mode.sdc

# Write the constraints as the timer holds them
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc

# Drop the library names from the driving cells, which the several corners
# bring in, so that the file serves a session of any one corner
set path $out_dir/${design}_$mode.sdc
set handle [open $path]
set text [read $handle]
close $handle
regsub -all -- {-library \S+ } $text {} text
set handle [open $path w]
puts -nonewline $handle $text
close $handle
