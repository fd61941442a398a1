# Port timing of margay_pqe, flat or through its timing view

set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set out_path $::env(VIEW_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the kit's cells for the corner, as the flow does
foreach vt {L SL R} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    if {[string match *DFFHQN* $file] || [string match *250407* $file]} continue
    read_liberty $file
  }
}

# Load the block flat with parasitics, or its view inside a wrapper
if {$side ne "model"} {
  foreach master {fakeram7_256x32 fakeram_256x64 fakeram_32x46} {
    read_liberty $lib_dir/$master.lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design margay_pqe
  if {$side eq "flat"} { set ::clock_tree_built 1 }

  # Read the parasitics before the constraints, so that a mean clock
  # arrival that places the port budgets is taken on the extracted clock
  # tree, and again after, for the loads they set
  read_spef $::env(VIEW_SPEF)
  if {[info exists ::env(VIEW_SDC_UNITS)]} {
    # The sign-off writes its constraints as read in ns and fF
    set_cmd_units -time $::env(VIEW_SDC_UNITS) -capacitance fF
    read_sdc $::env(VIEW_SDC)
    set_cmd_units -time ps -capacitance fF
    source /opt/signoff/sdc.tcl
  } else {
    read_sdc $::env(VIEW_SDC)
  }
  read_spef $::env(VIEW_SPEF)
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design margay_pqe_wrapper
  source $::env(VIEW_SDC)
}
puts "view timing: $side at $corner loaded"

# Write the worst slacks and the mean clock arrival at the registers
set out [open $out_path w]
puts $out "worst\tsetup\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "worst\thold\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
if {$side eq "flat"} {
  foreach clock {clk axi_clk} {
    puts $out "arrival\t$clock\t[format %.2f [mean_clock_arrival $clock]]"
  }
}

# Write the clock arrival at each reference pin that the constraints name,
# midway between early and late
if {$side eq "sdc"} {
  set handle [open $::env(VIEW_SDC)]
  set text [read $handle]
  close $handle
  set pairs [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
  set references {}
  foreach {- clock pin} $pairs {
    dict set references $pin $clock
  }
  if {![dict size $references]} {
    error "the constraints name no reference pin"
  }
  dict for {pin clock} $references {
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $pin]
    set report [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      puts $out "reference\t$clock\t$pin\t[format %.2f [expr {($early + $late) / 2}]]"
    } else {
      puts $out "reference\t$clock\t$pin\t-"
    }
  }
}

# Take the worst path of one side of a port, or a dash where none is timed
proc port_path {direction port delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {- -} }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set at [expr {$direction eq "input" ? 0 : "end"}]
  set arrival [get_property [lindex $points $at] arrival]
  list [format %.2f [get_property $end slack]] [format %.2f $arrival]
}

# Write each port's setup and hold slack, and an output's arrival
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk axi_clk}} continue
  lassign [port_path $direction $port max] setup late
  lassign [port_path $direction $port min] hold early
  puts $out "port\t$name\t$direction\t$setup\t$hold\t$late\t$early"
  incr count
}
close $out
puts "view timing: $count ports written to $out_path"
