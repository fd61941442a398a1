# Timing reports of margay_pqe for one corner and mode

source flow/settings.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set out_dir $::env(HANDOFF_DIR)

# Read the kit's views of the corner
foreach vt $library_vts {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    if {[string match *DFFHQN* $file] || [string match *250407* $file]} continue
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
# Time the hand-off netlist on the hand-off parasitics. The router's own
# timer, given scan_en by case analysis, put 53 ps more on the full-adder
# chains of the curve stage than OpenSTA and sign-off, so the reports come
# from OpenSTA.
read_verilog $out_dir/$design.v
link_design $design
set ::clock_tree_built 1
read_sdc constraints/margay_pqe_$mode.sdc
read_spef $out_dir/$design.spef

# Report both checks, the worst paths in full and every clock's tree
set prefix $out_dir/reports/timing_${mode}_$corner
foreach side {max min} name {setup hold} {
  sta::redirect_file_begin ${prefix}_$name.txt
  puts "$design, mode $mode, corner $corner, $name, hand-off netlist and parasitics"
  report_worst_slack -$side
  report_tns -$side
  report_checks -path_delay $side -group_path_count 50 -format end
  report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout}
  sta::redirect_file_end
}
sta::redirect_file_begin ${prefix}_clocks.txt
report_clock_latency
report_clock_skew
sta::redirect_file_end

# Report the switching of scan_en into the scan flops and clock gates
if {$mode eq "shift"} {
  if {[llength [find_timing_paths -from [get_ports scan_en] -path_delay min_max]] == 0} {
    error "no timed path from scan_en in shift mode"
  }
  sta::redirect_file_begin ${prefix}_scan_en.txt
  puts "$design, mode $mode, corner $corner, paths from scan_en, hand-off netlist and parasitics"
  foreach side {max min} {
    report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 5 -format end
    report_checks -from [get_ports scan_en] -path_delay $side
  }
  sta::redirect_file_end
}
