# Clock figures of a routed margay_pqe

source flow/settings.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_libraries $corner $corner
}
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

# List each register's clock net and clock, its arrival at SS, TT and FF,
# its worst setup and hold slack through D and QN, and whether it is on a
# port path
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set name [get_full_name [get_cells [$inst getName]]]
  set data [get_pins $name/D]
  set output [get_pins $name/QN]
  set setup [expr {min([get_property $data slack_max], [get_property $output slack_max])}]
  set hold [expr {min([get_property $data slack_min], [get_property $output slack_min])}]
  lassign [midway_arrival [get_pins $name/CLK] SS] clock slow
  lassign [midway_arrival [get_pins $name/CLK] TT] - typical
  lassign [midway_arrival [get_pins $name/CLK] FF] - fast
  lappend rows [list $name [[[$inst findITerm CLK] getNet] getName] $clock $slow $typical $fast $setup $hold \
    [dict exists $port_registers $name]]
}
set handle [open $::env(CLOCK_OUT).registers w]
foreach row $rows {
  puts $handle [format "%s %s %s %.3f %.3f %.3f %.3f %.3f %d" {*}$row]
}
close $handle

# List the worst slacks and, for each clock, the mean arrival at its
# registers, the spread from the earliest to the latest register, spare
# flops included, and the largest offset of a port register from the mean,
# at each corner
set figures {}
foreach corner {SS TT FF} column {3 4 5} {
  dict set figures "$corner setup" [worst_slack -max -corner $corner]
  dict set figures "$corner hold" [worst_slack -min -corner $corner]
  foreach clock {clk axi_clk} {
    set arrivals {}
    set ports {}
    foreach row $rows {
      if {[lindex $row 2] ne $clock} continue
      lappend arrivals [lindex $row $column]
      if {[lindex $row 8]} {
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

dict for {name value} $figures {
  puts [format "Clock figures: %-22s %8.2f ps" $name $value]
}
