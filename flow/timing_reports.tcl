# Timing reports of margay_pqe for one corner and mode

source flow/settings.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set out_dir $::env(HANDOFF_DIR)
read_libraries $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1

# Extract ahead of the constraints, so that the port budgets count from the
# mean clock arrival with wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/margay_pqe_$mode.sdc
set_propagated_clock [all_clocks]

# Report both checks, the worst paths in full and every clock's tree
set prefix $out_dir/reports/timing_${mode}_$corner
foreach side {max min} name {setup hold} {
  set handle [open ${prefix}_$name.txt w]
  puts $handle "$design, mode $mode, corner $corner, $name, extracted parasitics"
  close $handle
  report_worst_slack -$side >> ${prefix}_$name.txt
  report_tns -$side >> ${prefix}_$name.txt
  report_checks -path_delay $side -group_path_count 50 -format end >> ${prefix}_$name.txt
  report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} >> ${prefix}_$name.txt
}
report_clock_latency > ${prefix}_clocks.txt
report_clock_skew >> ${prefix}_clocks.txt
