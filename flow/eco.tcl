# Timing ECO of margay_pqe

source flow/settings.tcl
read_corners
read_db $build_dir/recovered.odb
bar_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the sign-off parasitics of this layout when a folder is given, and
# extract otherwise. Every net must be annotated, because a file of
# another layout would leave new nets out.
proc read_parasitics {} {
  global platform
  set folder [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
  if {$folder eq ""} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    return "extracted"
  }
  foreach corner {SS FF} {
    if {![file exists $folder/$corner.spef]} {
      error "ECO: no $folder/$corner.spef"
    }
    read_spef -corner $corner $folder/$corner.spef
  }
  utl::redirectStringBegin
  report_parasitic_annotation
  set text [utl::redirectStringEnd]
  if {![regexp {Found 0 unannotated drivers} $text]} {
    puts $text
    error "ECO: the parasitics in $folder do not cover this layout"
  }
  return "read from $folder"
}

# Count what the ECO must mend
proc count_violations {} {
  list [worst_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

set source [read_parasitics]
lassign [count_violations] setup hold slews loads fanouts
puts [format "ECO: parasitics %s, setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $source $setup $hold $slews $loads $fanouts]
set before [list $setup $hold $slews $loads $fanouts]

# Remember every cell's master, so that the report can name the changes
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair only what fails, so that met paths keep their Vt
global_route -start_incremental
set actions {}
if {$slews + $loads + $fanouts > 0} {
  repair_design
  lappend actions "slew and load repair"
}
if {$setup < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
  lappend actions "setup repair"
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  lappend actions "hold repair"
}
detailed_placement
check_placement -verbose

# Count the cells that were added, removed or changed
set added 0
set changed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "ECO: [expr {[llength $actions] ? [join $actions {, }] : {nothing to repair}}], $added cells added, $removed removed, $changed changed"

# Route the touched nets again, then fill the gaps
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 0
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the final database before extraction, which drops the router's
# patches
save_stage final
write_verilog $build_dir/final.v

# Time the result on fresh parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [count_violations] setup hold slews loads fanouts
puts [format "ECO: after, setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $setup $hold $slews $loads $fanouts]
set handle [open $build_dir/eco_report.txt w]
puts $handle "parasitics $source"
puts $handle "before setup [lindex $before 0] hold [lindex $before 1] slew [lindex $before 2] capacitance [lindex $before 3] fanout [lindex $before 4]"
puts $handle "actions [expr {[llength $actions] ? [join $actions {, }] : {none}}]"
puts $handle "cells added $added removed $removed changed $changed"
puts $handle "after setup $setup hold $hold slew $slews capacitance $loads fanout $fanouts"
report_clock_slack $handle ECO max
report_clock_slack $handle ECO min
close $handle
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/final_hold.txt
if {$setup < 0 || $hold < 0 || $slews + $loads + $fanouts > 0} {
  puts "ECO: violations remain"
}
