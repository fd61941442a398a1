# Endpoint slack of margay_pqe by clock pair

source flow/settings.tcl
set stage $::env(ENDPOINT_STAGE)
load_stage $stage
if {[info exists ::env(ENDPOINT_SPEF)]} {
  read_spef $::env(ENDPOINT_SPEF)
} elseif {$stage in {floorplan pdn scan_swap global_place scan_stitch placed}} {
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Group the paths by where they start and end. Port paths come first, so
# that a register-to-register group holds no port.
group_path -name in_ports -from [all_inputs -no_clocks]
group_path -name out_ports -to [all_outputs]
foreach launch {clk axi_clk} {
  foreach capture {clk axi_clk} {
    group_path -name ${launch}_to_${capture} -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Write every endpoint's worst setup slack
set out $::env(ENDPOINT_FILE)
set handle [open $out w]
foreach group {in_ports out_ports clk_to_clk axi_clk_to_clk clk_to_axi_clk axi_clk_to_axi_clk} {
  utl::redirectStringBegin
  report_checks -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin required arrival slack]} {
      puts $handle "$group $pin $slack"
    }
  }
}
close $handle
puts "Endpoints: written to $out"
