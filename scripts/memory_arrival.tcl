# Memory clock arrival at one corner

source flow/settings.tcl
set corner $::env(ARRIVAL_CORNER)
set spef $::env(ARRIVAL_SPEF)
set slew_limit $::env(ARRIVAL_SLEW_PS)
set mean_window $::env(ARRIVAL_MEAN_WINDOW_PS)

# Load the final netlist flat
read_libraries $corner
read_verilog $::env(ARRIVAL_NETLIST)
link_design $design
set ::clock_tree_built 1

# Read the committed functional constraints rather than the sign-off's
# resolved copy. Their port budgets are placed on this netlist and its
# parasitics as the sign-off places them, and reach the memories only
# through registers, while the resolved copy names reference pins of the
# sign-off's own netlist, which a changed netlist may lack.
read_spef $spef
read_sdc constraints/margay_pqe_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "memory arrival: $corner loaded from $spef"

# Demand parasitics on every driven net. Unused outputs and inputs have
# no net to annotate and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "memory arrival: no annotation count in the timer's report"
}
set bare {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "memory arrival: $spef leaves [llength $bare] driven nets unannotated, such as [lrange $bare 0 4]"
}
if {$partial > 0} {
  error "memory arrival: $spef leaves $partial drivers partly unannotated"
}
puts "memory arrival: every driven net annotated ($unannotated unused drivers)"

# Find the memories
set memories {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend memories [get_full_name $cell]
  }
}
set memories [lsort $memories]
if {![llength $memories]} {
  error "memory arrival: no instance of $macro_masters in the netlist"
}

# Measure each memory against its driving registers
set out [open $::env(ARRIVAL_OUT) w]
puts $out [join {memory gate corner arrival_ps earliest_ps mean_ps after_earliest_ps after_mean_ps slew_ps hold_ps registers earliest_register verdict} "\t"]
foreach memory $memories {
  set clock_pin [get_pins $memory/clk]

  # Walk up the clock net through buffers to the gate
  set gate "-"
  set net [get_nets -of_objects $clock_pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
      break
    }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} break
    set net [get_nets -quiet -of_objects $input]
  }

  # Take the registers at the start of every input path
  set inputs [get_pins -quiet "$memory/ce_in $memory/we_in $memory/addr_in* $memory/wd_in*"]
  if {![llength $inputs]} {
    error "memory arrival: $memory has no ce_in, we_in, addr_in or wd_in pin"
  }
  set registers {}
  set others {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell ne "" && [get_property $cell ref_name] ni $macro_masters && [get_property $start is_register_clock]} {
      lappend registers [get_full_name $start]
    } else {
      lappend others [get_full_name $start]
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    error "memory arrival: no register drives the inputs of $memory"
  }
  if {[llength $others]} {
    puts "memory arrival: $memory also starts from [llength $others] pins that are no register clock, such as [lrange $others 0 2]"
  }

  # Compare the clock pin with the registers, midway between early and late
  set arrival [memory_pin_arrival $clock_pin default]
  set sum 0.0
  set earliest ""
  foreach register $registers {
    set time [memory_pin_arrival [get_pins $register] default]
    set sum [expr {$sum + $time}]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
      set earliest_register $register
    }
  }
  set mean [expr {$sum / [llength $registers]}]
  set after_earliest [expr {$arrival - $earliest}]
  set after_mean [expr {$arrival - $mean}]
  set slew [get_property $clock_pin slew_max]

  # Take the worst hold slack over the input pins
  set hold ""
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
  }
  if {$hold eq ""} {
    error "memory arrival: no hold check at the inputs of $memory"
  }

  # Judge. At FF the earliest register sets the hold margin, so no memory
  # may arrive after it.
  set faults {}
  if {$corner eq "FF" && $after_earliest > 0} {
    lappend faults after_earliest
  }
  if {$corner eq "SS" && $after_mean > $mean_window} {
    lappend faults after_mean
  }
  if {$slew > $slew_limit} {
    lappend faults slew
  }
  set verdict [expr {[llength $faults] ? [join $faults ,] : "pass"}]
  puts $out [join [list $memory $gate $corner [format %.2f $arrival] [format %.2f $earliest] [format %.2f $mean] \
    [format %.2f $after_earliest] [format %.2f $after_mean] [format %.2f $slew] [format %.2f $hold] \
    [llength $registers] $earliest_register $verdict] "\t"]
  puts [format "memory arrival: %s at %s %.1f ps, registers from %.1f ps, mean %.1f ps, slew %.1f ps, hold %.1f ps, %s" \
    $memory $corner $arrival $earliest $mean $slew $hold $verdict]
}
puts $out "done\t[llength $memories]"
close $out
