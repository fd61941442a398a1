# Clock figures of a routed margay_pqe

source flow/settings.tcl
source flow/spare_settings.tcl
read_corners
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# List the worst slacks, and each clock's mean register arrival, earliest
# and latest sink and skew, at SS and FF
set figures {}
foreach corner {SS FF} {
  dict set figures "$corner setup" [worst_slack -max -corner $corner]
  dict set figures "$corner hold" [worst_slack -min -corner $corner]
  foreach clock {clk axi_clk} {
    utl::redirectStringBegin
    report_clock_latency -clock $clock -scene $corner
    set text [utl::redirectStringEnd]
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $text -> early late skew]} {
      error "Clock figures: no clock latency of $clock at $corner"
    }
    dict set figures "$corner $clock mean" [mean_clock_arrival $clock $corner]
    dict set figures "$corner $clock earliest" $early
    dict set figures "$corner $clock latest" $late
    dict set figures "$corner $clock skew" $skew
  }
}
set handle [open $::env(CLOCK_OUT) w]
dict for {name value} $figures {
  puts $handle [format "%s %.2f" $name $value]
}
close $handle

# List each register's clock net, its clock arrival at SS and FF (midway
# between early and late) and its worst setup and hold slack through D and
# QN
proc midway_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "Clock figures: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
set arrivals {}
set handle [open $::env(CLOCK_OUT).registers w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock_pin [get_pins $name/CLK]
  set data [get_pins $name/D]
  set output [get_pins $name/QN]
  set setup [expr {min([get_property $data slack_max], [get_property $output slack_max])}]
  set hold [expr {min([get_property $data slack_min], [get_property $output slack_min])}]
  set slow [midway_arrival $clock_pin SS]
  set fast [midway_arrival $clock_pin FF]
  dict set arrivals $name [list $slow $fast]
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $name [[[$inst findITerm CLK] getNet] getName] $slow $fast $setup $hold]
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
  set handle [open $::env(CLOCK_BEFORE).registers]
  set largest {SS 0.0 FF 0.0}
  set moved {SS 0 FF 0}
  set compared 0
  foreach line [split [read $handle] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] != 6} continue
    lassign $fields name - slow fast
    if {![dict exists $arrivals $name]} {
      error "Clock figures: register $name of the start is gone"
    }
    incr compared
    foreach corner {SS FF} was [list $slow $fast] now [dict get $arrivals $name] {
      set change [expr {abs($now - $was)}]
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
