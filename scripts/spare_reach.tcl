# Spare cell reach at SS

# Kit location, from the Makefile
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder."
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
if {![info exists ::env(REACH_DIR)] || $::env(REACH_DIR) eq ""} {
  error "REACH_DIR is not set. Give the folder for the test netlist and its parasitics."
}
set work_dir $::env(REACH_DIR)
file mkdir $work_dir

# Slack to spend, derate and the cases to time
set slack 47.0
set derate 1.05
set distances {0 2 4 6 8 10 12 14 16 18 20}
set segment 0.5

# The input slew and the rest of the driver's net are the medians of the 20
# worst axi_clk to clk paths of release 2.0 at SS (upper quartile of the
# slew 104 ps).
set driver_slew 50.0
if {[info exists ::env(REACH_SLEW)]} {
  set driver_slew $::env(REACH_SLEW)
}
set driver_load 3.3

# Use M2, the most resistive of the layers a detour takes, whose capacitance
# per um also lies above what the extraction of release 2.0 gave its long
# signal nets.
set layer_resistance 0.0462311
set layer_capacitance 0.184542
if {[info exists ::env(REACH_RC_SCALE)]} {
  set layer_resistance [expr {$layer_resistance * $::env(REACH_RC_SCALE)}]
  set layer_capacitance [expr {$layer_capacitance * $::env(REACH_RC_SCALE)}]
}

# Spare kinds, and the drivers of the tightest axi_clk to clk paths
set spares {
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_R

# Time the LVT masters of the same kinds beside them, for comparison only
set alternatives {
  INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
}
set drivers {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L
  AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_R OR2x2_ASAP7_75t_R
  AND4x2_ASAP7_75t_L OA33x2_ASAP7_75t_R AO32x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
  AO221x1_ASAP7_75t_L
}
set load_cell SDFHx1_ASAP7_75t_R
set load_pin D

# Read the SS views of RVT and LVT
foreach vt {R L} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    if {[string match *DFFHQN* $file] || [string match *250407* $file]} continue
    read_liberty $file
  }
}

proc cell_pins {cell direction} {
  set names {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$cell]] {
    if {[get_property $pin direction] eq $direction} {
      lappend names [get_property $pin name]
    }
  }
  return [lsort $names]
}

proc is_flop {cell} {
  return [expr {[lsearch [cell_pins $cell input] CLK] >= 0}]
}

# Find each driver's input and output
foreach cell [concat $drivers [list $spare_flop]] {
  if {[is_flop $cell]} {
    set driver_input($cell) CLK
    set driver_output($cell) QN
  } else {
    set driver_input($cell) [lindex [cell_pins $cell input] 0]
    set driver_output($cell) [lindex [cell_pins $cell output] 0]
  }
}
puts "Reach: drivers take their input on [join [lmap cell $drivers {format %s/%s $cell $driver_input($cell)}] {, }]"

# Build the test netlist and its parasitics. Each driver has a base case
# that drives the load pin directly. Each fix case routes the same driver
# through a wire of length d to one spare input and back from the spare
# output through a wire of length d to the load pin.
set cases {}
set verilog {}
set spef {}
set wires [dict create]
set index 0

proc add_instance {cell name connections} {
  global verilog wires
  set ports {}
  foreach {pin net} $connections {
    lappend ports ".$pin\($net\)"
    if {$net ni {clk data_in}} {
      dict set wires $net 1
    }
  }
  append verilog "  $cell $name ([join $ports {, }]);\n"
}

proc driver_connections {cell net} {
  global driver_input driver_output
  if {$driver_input($cell) eq "CLK"} {
    return [list CLK clk $driver_output($cell) $net]
  }
  return [list $driver_input($cell) data_in $driver_output($cell) $net]
}

# Split a wire into equal pieces, each with half its capacitance at either
# end, and put the rest of the driver's net on the driver pin
proc add_wire {net from to length lumped} {
  global spef segment layer_resistance layer_capacitance
  set count [expr {max(1, round($length / $segment))}]
  set piece [expr {double($length) / $count}]
  set resistance [expr {$piece * $layer_resistance}]
  set capacitance [expr {$piece * $layer_capacitance}]
  set nodes [list $from]
  for {set i 1} {$i < $count} {incr i} {
    lappend nodes $net:$i
  }
  lappend nodes $to
  set caps [lrepeat [llength $nodes] 0.0]
  for {set i 0} {$i < $count} {incr i} {
    foreach j [list $i [expr {$i + 1}]] {
      lset caps $j [expr {[lindex $caps $j] + $capacitance / 2.0}]
    }
  }
  lset caps 0 [expr {[lindex $caps 0] + $lumped}]
  set total [expr {$lumped + $length * $layer_capacitance}]
  append spef "*D_NET $net [format %.5f $total]\n*CONN\n*I $from O\n*I $to I\n*CAP\n"
  set number 0
  foreach node $nodes cap $caps {
    append spef "[incr number] $node [format %.6f $cap]\n"
  }
  append spef "*RES\n"
  set number 0
  for {set i 0} {$i < $count} {incr i} {
    append spef "[incr number] [lindex $nodes $i] [lindex $nodes [expr {$i + 1}]] [format %.6f $resistance]\n"
  }
  append spef "*END\n\n"
}

# Add the base cases
foreach driver $drivers {
  set name base_[incr index]
  add_instance $driver ${name}_driver [driver_connections $driver ${name}_net]
  add_instance $load_cell ${name}_load [list CLK clk $load_pin ${name}_net]
  add_wire ${name}_net ${name}_driver:$driver_output($driver) ${name}_load:$load_pin 0 $driver_load
  set base($driver) ${name}_load/$load_pin
}

# Add the fix cases, one for each driver, spare input and distance
foreach driver $drivers {
  foreach spare [concat $spares $alternatives [list $spare_flop]] {
    if {$spare eq $spare_flop} {
      set inputs CLK
      set output QN
    } else {
      set inputs [cell_pins $spare input]
      set output [lindex [cell_pins $spare output] 0]
    }
    foreach input $inputs {
      # A spare flop is timed from its own clock, so one driver serves it
      if {$spare eq $spare_flop && $driver ne [lindex $drivers 0]} continue
      foreach distance $distances {
        set name fix_[incr index]
        if {$spare eq $spare_flop} {
          add_instance $spare ${name}_spare [list CLK clk $output ${name}_back]
        } else {
          add_instance $driver ${name}_driver [driver_connections $driver ${name}_out]
          add_instance $spare ${name}_spare [list $input ${name}_out $output ${name}_back]
          add_wire ${name}_out ${name}_driver:$driver_output($driver) ${name}_spare:$input $distance $driver_load
        }
        add_instance $load_cell ${name}_load [list CLK clk $load_pin ${name}_back]
        add_wire ${name}_back ${name}_spare:$output ${name}_load:$load_pin $distance 0
        if {$spare eq $spare_flop} {
          lappend cases [list {} $spare $input $distance $name]
        } else {
          lappend cases [list $driver $spare $input $distance $name]
        }
      }
    }
  }
}

# Write and read the test design
set verilog_file $work_dir/spare_reach.v
set handle [open $verilog_file w]
puts $handle "module spare_reach (clk, data_in);\n  input clk;\n  input data_in;\n"
foreach net [dict keys $wires] {
  puts $handle "  wire $net;"
}
puts $handle "\n$verilog\nendmodule"
close $handle
set spef_file $work_dir/spare_reach.spef
set handle [open $spef_file w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
puts $handle $spef
close $handle
puts "Reach: [llength $cases] fix cases and [llength $drivers] base cases written to $work_dir"

read_verilog $verilog_file
link_design spare_reach
read_spef $spef_file

# Time the cases at SS with the late derate
create_clock -name clk -period 2000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_input_transition $driver_slew [get_ports data_in]
set_clock_transition 25 [get_clocks clk]
set_timing_derate -late $derate -cell_delay
set_timing_derate -late $derate -net_delay

# Update the timing before reading arrivals, which can crash otherwise
report_wns

proc arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property [get_pins $pin] arrival_max_$edge]
    if {$value eq "" || ![string is double $value]} {
      error "no arrival at $pin"
    }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

# Collect the added delay of each case, worst over the spare's inputs
foreach case $cases {
  lassign $case driver spare input distance name
  if {$spare eq $spare_flop} {
    set added [arrival ${name}_load/$load_pin]
  } else {
    set added [expr {[arrival ${name}_load/$load_pin] - [arrival $base($driver)]}]
  }
  set key [list $driver $spare $distance]
  if {![info exists worst($key)] || $added > [lindex $worst($key) 0]} {
    set worst($key) [list $added $input $name]
  }
}

# Rank the drivers by the slowest spare at the longest distance
set longest [lindex $distances end]
set driver_rows {}
foreach driver $drivers {
  set slowest 0
  foreach spare $spares {
    set slowest [expr {max($slowest, [lindex $worst([list $driver $spare $longest]) 0])}]
  }
  lappend driver_rows [list $driver $slowest]
}
set driver_rows [lsort -real -decreasing -index 1 $driver_rows]
puts "Reach: added delay at $longest um with the slowest spare, by original driver"
foreach row $driver_rows {
  puts [format "  %-22s %6.1f ps" {*}$row]
}

# Take the slowest gate as the original driver. A flop drives only the
# first net of a path, and its delay does not depend on the input slew.
foreach row $driver_rows {
  set driver [lindex $row 0]
  if {![is_flop $driver]} break
}
puts "Reach: original driver $driver, input slew $driver_slew ps, rest of its net $driver_load fF"

# Find the reach of each kind by linear steps between distances. A kind
# that spends the slack with no wire at all has no reach.
proc reach_of {driver spare} {
  global worst distances slack
  set previous_distance ""
  foreach distance $distances {
    set added [lindex $worst([list $driver $spare $distance]) 0]
    if {$added > $slack} {
      if {$previous_distance eq ""} {
        return none
      }
      set step [expr {($slack - $previous_added) / ($added - $previous_added)}]
      return [expr {$previous_distance + $step * ($distance - $previous_distance)}]
    }
    set previous_distance $distance
    set previous_added $added
  }
  return "> [lindex $distances end]"
}

# Write the table of added delay
set table_file $work_dir/spare_reach.csv
set handle [open $table_file w]
puts $handle "kind,worst_input,[join [lmap distance $distances {format d%s $distance}] ,],reach_um"
puts "Reach: added delay (ps) through each spare kind, original driver $driver"
puts [format "  %-20s %-5s%s   reach (um)" kind input [join [lmap distance $distances {format %6s ${distance}um}] ""]]
set ranking {}
foreach spare [concat $spares $alternatives [list $spare_flop]] {
  if {$spare eq $spare_flop} {
    set values [lmap distance $distances {lindex $worst([list {} $spare $distance]) 0}]
    set input CLK
    set reach -
  } else {
    set values [lmap distance $distances {lindex $worst([list $driver $spare $distance]) 0}]
    set input [lindex $worst([list $driver $spare $longest]) 1]
    set reach [reach_of $driver $spare]
    if {[string is double $reach]} {
      set reach [format %.1f $reach]
    }
    if {$spare in $spares} {
      lappend ranking [list $spare [expr {[string is double $reach] ? $reach : -1}] [lindex $values 0]]
    }
  }
  puts [format "  %-20s %-5s%s   %s" $spare $input [join [lmap value $values {format %6.1f $value}] ""] $reach]
  puts $handle "$spare,$input,[join [lmap value $values {format %.2f $value}] ,],$reach"
}
close $handle
puts "Reach: the flop's row is its clock-to-output delay into the wire and pin, not an added delay"
puts "Reach: table written to $table_file"

# Name the slowest kind of the plan: the shortest reach, then the largest
# delay with no wire
set ranking [lsort -real -decreasing -index 2 $ranking]
set ranking [lsort -real -increasing -index 1 $ranking]
lassign [lindex $ranking 0] slowest reach
if {$reach < 0} {
  puts [format "Reach: slowest kind %s, no reach: it adds %.1f ps with no wire, over the %.0f ps of slack" $slowest [lindex $ranking 0 2] $slack]
} else {
  puts [format "Reach: slowest kind %s, reach %.1f um at %.0f ps of slack" $slowest $reach $slack]
}
foreach row $ranking {
  lassign $row kind distance
  if {$distance >= 0} {
    puts [format "Reach: %s reaches %.1f um" $kind $distance]
  }
}

# Show the spread of reach over the drivers
foreach spare $spares {
  set values {}
  foreach candidate $drivers {
    set value [reach_of $candidate $spare]
    lappend values [expr {[string is double $value] ? [format %.1f $value] : $value}]
  }
  puts "Reach: $spare by driver: [join [lmap candidate $drivers value $values {format %s=%s $candidate $value}] {, }]"
}

# Show the worst path through the slowest kind at 10 um, and its base case
set name [lindex $worst([list $driver $slowest 10]) 2]
puts "Reach: worst path through $slowest at 10 um, then its base case"
report_checks -to [get_pins ${name}_load/$load_pin] -format full -fields {slew cap} -digits 2
report_checks -to [get_pins $base($driver)] -format full -fields {slew cap} -digits 2

# Measure the rows of the layout and the size of a group
if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
  error "LAYOUT_DEF is not set or missing. Give the final DEF of the layout that takes the spares."
}
set row_height 0.270
set site_width 0.054
set row_area 0.0
set rows 0
set die_area 0.0
set handle [open $::env(LAYOUT_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_area [expr {($x1 - $x0) * ($y1 - $y0) / 1e6}]
  } elseif {[regexp {^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+)} $line -> across up]} {
    set row_area [expr {$row_area + $across * $up * $site_width * $row_height}]
    incr rows
  } elseif {[string match COMPONENTS* $line]} {
    break
  }
}
close $handle
if {$rows == 0 || $die_area == 0.0} {
  error "no rows or no DIEAREA found in $::env(LAYOUT_DEF)"
}
set group {
  INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1
}
set width [dict create]
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L}_1x_*.lef] {
  set handle [open $lef]
  set macro ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s+SIZE ([0-9.]+) BY} $line -> size] && [dict exists $group $macro]} {
      dict set width $macro $size
    }
  }
  close $handle
}
set group_width 0.0
set group_cells 0
set tie_cells 0
dict for {master count} $group {
  if {![dict exists $width $master]} {
    error "no LEF size for $master"
  }
  set group_width [expr {$group_width + $count * [dict get $width $master]}]
  if {[string match TIE* $master]} {
    incr tie_cells $count
  } else {
    incr group_cells $count
  }
}
set group_area [expr {$group_width * $row_height}]
puts [format "Reach: %d row segments, %.0f um2 of rows; a group is %.2f um of row (%.2f um2), %d spare cells and %d tie cells" $rows $row_area $group_width $group_area $group_cells $tie_cells]

# Work out the groups and the slack that each pitch asks for. The worst
# cell lies the pitch away from the nearest group centre, plus half a group.
set placed_cells 34420
set margin 2.0
puts "Reach: pitch (um), worst distance with a $margin um margin, slack the slowest kind needs, groups, spare and tie cells, share of cells, share of die area"
foreach pitch {4 6 8 10 12} {
  set distance [expr {$pitch + $group_width / 2.0 + $margin}]
  set needed 0.0
  foreach spare $spares {
    set below [lindex $distances 0]
    foreach step $distances {
      if {$step <= $distance} {
        set below $step
      }
    }
    set above [lindex $distances [expr {min([lsearch $distances $below] + 1, [llength $distances] - 1)}]]
    set low [lindex $worst([list $driver $spare $below]) 0]
    set high [lindex $worst([list $driver $spare $above]) 0]
    set value [expr {$above == $below ? $low : $low + ($high - $low) * ($distance - $below) / ($above - $below)}]
    set needed [expr {max($needed, $value)}]
  }
  set groups [expr {int(ceil($row_area / ($pitch * $pitch)))}]
  puts [format "  %4.0f %6.1f %7.1f %6d %6d %5d %6.2f%% %6.2f%%" $pitch $distance $needed $groups [expr {$groups * $group_cells}] [expr {$groups * $tie_cells}] [expr {100.0 * $groups * ($group_cells + $tie_cells) / $placed_cells}] [expr {100.0 * $groups * $group_area / $die_area}]]
}
