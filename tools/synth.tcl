# Synthesis of margay_pqe
# Words: output folder, polynomial argument width (empty keeps the RTL's
# default), thread count, then the RTL files in reading order.

set out_dir [lindex $argv 0]
set poly_width [lindex $argv 1]
set threads [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

# Kit location, from the Makefile
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder."
}
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

# Read the slow corner, macros last for their units. RVT is read for the
# instantiated clock gates and barred elsewhere until the leakage recovery.
foreach vt {L SL R} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_32x46} {
  read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Keep to cells that the scan swap and the router can use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $threads

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
if {$poly_width ne ""} {
  read_rtl -top margay_pqe -parameter POLY_ARG_WIDTH=$poly_width $rtl_files
} else {
  read_rtl -top margay_pqe $rtl_files
}
read_sdc -read_dir /opt/signoff constraints/margay_pqe_func.sdc

# Give the clocks the layout's mean register arrival at SS. The port budgets
# count from that arrival once the tree is built, whereas the estimate of an
# unbuilt tree counts them from the clock's source, which takes the tree's
# depth off every output path and adds it to every input path.
set_clock_latency 230 [get_clocks clk]
set_clock_latency 245 [get_clocks axi_clk]

# Build against a late derate 5% above the layout's, so that the placed
# netlist keeps room for the repair margin, the sign-off extraction and
# the Vt recovery
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Build, keeping the stages for the equivalence check
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/margay_pqe.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
