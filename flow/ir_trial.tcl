# Static IR drop of a floorplan trial

source flow/settings.tcl
read_libraries TT
read_db $::env(IR_DB)
set block [ord::get_db_block]
set supply 0.7

# The kit gives M8 and M9 no resistance: take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0

# Read a sign-off run's power of each instance. Instances of that layout
# that this one lacks (clock tree, repair and hold buffers) give their
# power to this layout's cells by area, so that the total stays.
set power {}
set handle [open $::env(IR_POWER)]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master internal switching leakage total
  dict set power $name $total
}
close $handle
set memory_mw {}
foreach {master value} $::env(IR_MEMORY_MW) {
  dict set memory_mw $master $value
}

set matched 0.0
set cell_area 0.0
set missing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $power $name]} {
    set value [dict get $power $name]
    if {[dict exists $memory_mw [$master getName]]} {
      set value [expr {$value + [dict get $memory_mw [$master getName]] * 1e-3}]
    }
    set matched [expr {$matched + [dict get $power $name]}]
    set_pdnsim_inst_power -inst $name -power $value
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    lappend missing $inst
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set total 0.0
dict for {name value} $power {
  set total [expr {$total + $value}]
}
set left [expr {$total - $matched}]
foreach inst $missing {
  set master [$inst getMaster]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$left * [$master getWidth] * [$master getHeight] / $cell_area}]
}
puts [format "IR trial: %.2f mW of the run matched by name, %.2f mW spread over %d other cells by area" \
  [expr {$matched * 1e3}] [expr {$left * 1e3}] [llength $missing]]

# Write each rail's feed points as sources and solve it
set text [read [open $::env(FEED_POINTS)]]
set results {}
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\n" $text -> list]} {
    error "IR trial: no sources of $net in $::env(FEED_POINTS)"
  }
  set file $::env(IR_OUT)/$net.vsrc
  set out [open $file w]
  set count 0
  foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    puts $out "$x, $y, 0.5, [expr {$net eq "VDD" ? $supply : 0.0}]"
    incr count
  }
  close $out
  if {$count == 0} {
    error "IR trial: no M9 source of $net"
  }
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_OUT)/$net.voltage.csv
  puts "IR trial: $net from $count sources"
}
