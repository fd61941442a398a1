# Delays of the spare kinds at SS and FF

# Kit location, from the Makefile
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder."
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_path $::env(SPARE_TIMING)

# Time each spare from a 20 ps input slew into 2 fF, the load of a short
# fix, through every arc to its output
set cells {
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
}
set slew 20.0
set load 2.0

# Read both corners
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {R L} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
      if {[string match *DFFHQN* $file] || [string match *250407* $file]} continue
      read_liberty -corner $corner $file
    }
  }
}

# Write a netlist with one instance of each spare, every input on a port
set netlist $out_path.v
set handle [open $netlist w]
set ports {clk}
set body {}
foreach cell $cells {
  set name [string tolower [regsub {_ASAP7_75t_.*} $cell ""]]
  set pins {}
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$cell] 0]] {
    set pin_name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$pin_name eq "CLK"} {
      lappend pins ".CLK(clk)"
    } elseif {$direction eq "input"} {
      lappend ports ${name}_$pin_name
      lappend pins ".$pin_name\(${name}_$pin_name\)"
    } elseif {$direction eq "output"} {
      lappend ports ${name}_out
      lappend pins ".$pin_name\(${name}_out\)"
    }
  }
  lappend body "  $cell u_$name ([join $pins {, }]);"
}
puts $handle "module spares ([join $ports {, }]);"
foreach port $ports {
  puts $handle "  [expr {[string match *_out $port] ? {output} : {input}}] $port;"
}
puts $handle [join $body "\n"]
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design spares

# Constrain and time
set period 1000.0
create_clock -name clk -period $period [get_ports clk]
set_input_transition $slew [all_inputs]
set_load $load [get_ports *_out]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [get_ports *_out]
set handle [open $out_path w]
puts $handle "cell\tSS_ps\tFF_ps"
foreach cell $cells {
  set name [string tolower [regsub {_ASAP7_75t_.*} $cell ""]]
  set delays {}
  foreach corner {SS FF} {
    # The output is required at the period, so the arrival is the period
    # less the slack
    set worst 0.0
    foreach path [find_timing_paths -corner $corner -to [get_ports ${name}_out] -path_delay max -group_path_count 20 -unique_paths_to_endpoint] {
      set worst [expr {max($worst, $period - [get_property $path slack])}]
    }
    if {$worst <= 0} {
      error "spare timing: no path through $cell at $corner"
    }
    lappend delays [format %.1f $worst]
  }
  puts $handle "$cell\t[join $delays \t]"
  puts "spare timing: $cell [join $delays { ps at SS, }] ps at FF"
}
close $handle
