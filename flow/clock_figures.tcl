# Clock figures of a routed margay_pqe

source flow/settings.tcl
source flow/spare_settings.tcl
read_corners
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Take a register's clock and its arrival, midway between early and late
proc midway_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "Clock figures: no rising arrival at [get_full_name $pin]"
  }
  list $clock [expr {($early + $late) / 2}]
}

# Find the registers on port paths, whose arrival the top level balances
# against, leaving out the scan ports
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# List each register's clock net and clock, its arrival at SS and FF, its
# worst setup and hold slack through D and QN, and whether it is on a port
# path
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set name [get_full_name [get_cells [$inst getName]]]
  set data [get_pins $name/D]
  set output [get_pins $name/QN]
  set setup [expr {min([get_property $data slack_max], [get_property $output slack_max])}]
  set hold [expr {min([get_property $data slack_min], [get_property $output slack_min])}]
  lassign [midway_arrival [get_pins $name/CLK] SS] clock slow
  lassign [midway_arrival [get_pins $name/CLK] FF] - fast
  lappend rows [list $name [[[$inst findITerm CLK] getNet] getName] $clock $slow $fast $setup $hold \
    [dict exists $port_registers $name]]
}
set handle [open $::env(CLOCK_OUT).registers w]
foreach row $rows {
  puts $handle [format "%s %s %s %.3f %.3f %.3f %.3f %d" {*}$row]
}
close $handle

# List the worst slacks and, for each clock, the mean arrival at its
# registers, the spread from the earliest to the latest register, spare
# flops included, and the largest offset of a port register from the mean,
# at SS and FF
set figures {}
foreach corner {SS FF} column {3 4} {
  dict set figures "$corner setup" [worst_slack -max -corner $corner]
  dict set figures "$corner hold" [worst_slack -min -corner $corner]
  foreach clock {clk axi_clk} {
    set arrivals {}
    set ports {}
    foreach row $rows {
      if {[lindex $row 2] ne $clock} continue
      lappend arrivals [lindex $row $column]
      if {[lindex $row 7]} {
        lappend ports [lindex $row $column]
      }
    }
    set mean [mean_clock_arrival $clock $corner]
    set offset 0.0
    foreach arrival $ports {
      set offset [expr {max($offset, abs($arrival - $mean))}]
    }
    dict set figures "$corner $clock mean" $mean
    dict set figures "$corner $clock spread skew" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    dict set figures "$corner $clock port skew" $offset
  }
}
set handle [open $::env(CLOCK_OUT) w]
dict for {name value} $figures {
  puts $handle [format "%s %.2f" $name $value]
}
close $handle

# Compare with the figures of the start, when given
if {[info exists ::env(CLOCK_BEFORE)]} {
  set before {}
  set handle [open $::env(CLOCK_BEFORE)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(.*) (-?[0-9.]+)$} $line -> name value]} {
      dict set before $name $value
    }
  }
  close $handle
  set over 0
  dict for {name value} $figures {
    if {![dict exists $before $name]} {
      error "Clock figures: no '$name' in $::env(CLOCK_BEFORE)"
    }
    set change [expr {$value - [dict get $before $name]}]
    set note ""
    if {[regexp {mean|skew} $name] && abs($change) > $spare_clock_tolerance} {
      set note " over $spare_clock_tolerance ps"
      incr over
    }
    puts [format "Clock figures: %-22s %8.2f -> %8.2f ps (%+.2f)%s" $name [dict get $before $name] $value $change $note]
  }
  puts "Clock figures: $over means or skews moved more than $spare_clock_tolerance ps"

  # Compare each function register's arrival with the start
  set now {}
  foreach row $rows {
    dict set now [lindex $row 0] [lrange $row 3 4]
  }
  set handle [open $::env(CLOCK_BEFORE).registers]
  set largest {SS 0.0 FF 0.0}
  set moved {SS 0 FF 0}
  set compared 0
  foreach line [split [read $handle] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] != 8} continue
    lassign $fields name - - slow fast
    if {![dict exists $now $name]} {
      error "Clock figures: register $name of the start is gone"
    }
    incr compared
    foreach corner {SS FF} was [list $slow $fast] is [dict get $now $name] {
      set change [expr {abs($is - $was)}]
      if {$change > [dict get $largest $corner]} {
        dict set largest $corner $change
      }
      if {$change > $spare_clock_tolerance} {
        dict incr moved $corner
      }
    }
  }
  close $handle
  foreach corner {SS FF} {
    puts [format "Clock figures: %s largest change of a register's arrival %.2f ps, %d of %d registers moved more than %.1f ps" \
      $corner [dict get $largest $corner] [dict get $moved $corner] $compared $spare_clock_tolerance]
  }
} else {
  dict for {name value} $figures {
    puts [format "Clock figures: %-22s %8.2f ps" $name $value]
  }
}
