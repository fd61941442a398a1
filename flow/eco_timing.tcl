# Timing of the ECO's registers and outputs

source flow/settings.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set netlist $::env(REPORT_NETLIST)
set parasitics $::env(REPORT_SPEF)
set out_file $::env(REPORT_FILE)

# Read the kit's views of the corner. Shift mode reads copies of the
# sequential views without the clock gate's when condition, as the hand-off
# reports do, so that the gated registers stay timed.
set copy_dir [file rootname $out_file]_views
file mkdir $copy_dir
foreach vt $library_vts {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    if {[string match *DFFHQN* $file] || [string match *250407* $file]} continue
    if {$mode eq "shift" && [string match *_SEQ_* $file]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$count} {
        error "no clock gate condition in $file"
      }
      set file $copy_dir/[file tail $file]
      set handle [open $file w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc constraints/margay_pqe_$mode.sdc
read_spef $parasitics

# Collect the changed registers' data pins and the pixel outputs
set registers {}
set handle [open eco/registers.txt]
foreach line [split [read $handle] "\n"] {
  set pattern [string trim [lindex [split $line "#"] 0]]
  if {$pattern eq ""} continue
  set pattern [string map {\[ \\\[ \] \\\]} $pattern]
  set pins [get_pins -quiet "$pattern*/D"]
  if {[llength $pins] == 0} {
    error "no register matches $pattern in $netlist"
  }
  lappend registers {*}$pins
}
close $handle
set outputs [get_ports pix_out_*]

# Write the worst slack of the design, then the changed registers' and the
# outputs' paths
sta::redirect_file_begin $out_file
puts "$design, mode $mode, corner $corner"
puts "netlist $netlist"
puts "parasitics $parasitics"
puts "\n== design"
report_worst_slack -max
report_worst_slack -min
foreach side {max min} name {setup hold} {
  puts "\n== changed registers, $name"
  report_checks -path_delay $side -to $registers -group_path_count 40 -format end
  report_checks -path_delay $side -to $registers
  puts "\n== pixel outputs, $name"
  report_checks -path_delay $side -to $outputs -group_path_count 40 -format end
  report_checks -path_delay $side -to $outputs
}
sta::redirect_file_end
